First whole sign-off of both levels (S1 to S4)
==============================================

These are the first runs of ``signoff run`` without ``--only`` on the routed
levels: S1, S2 and S5 on the slice, S3 and S4 on the top. S1 and S3 were
stopped by hand when a later flow run was about to rewrite their inputs.

S1: slice, first full run (layout of commit 9d0c2b3)
----------------------------------------------------

Every check that was expected to pass passed, and the run failed on the rows
of ``signoff/pending`` that named checks of the unrouted slice (``nothing
fails under the pending row ... remove the row``). Two real findings:

::

    fail latch: 3 latches not listed under [[allow]] what = "latch": scan_lockup_0_0, scan_lockup_3_0, scan_lockup_3_1
    fail slew/func/SS: 52 pins over; worst rebuffer1563/A 0.47 ns (at most 0.32), rebuffer1565/A 0.4699 ns (at most 0.32)

The latches are the scan chains' lockup latches, now listed under
``[[allow]]`` with their reason. The slews lay on nets driven by HB1 delay
cells, which timing repair had taken as ordinary buffers once they were
freed for hold repair, and on the clock gates' test enables, which no repair
had buffered because they are constant under case analysis. The delay cells
are now free for hold repair alone, and scan_en and test_mode get buffer
trees at placement (commit da3ee5d).

S2: slice, run R3 (layout of commit 95f5bd5)
---------------------------------------------

28 checks passed and five had nothing to judge (frozen, antenna, rebuilt,
levels, faults). The verdict was FAIL on one line only, ``fail pending/*:
nothing fails under the pending row b2c_slice:record``, because the record
was written by this very run; the row is removed. Figures (``runs/signoff.csv``
and the report):

=====================================  ============================
Figure                                 S2
=====================================  ============================
setup slack, worst mode and corner     +26.6 ps (functional, SS)
hold slack, worst mode and corner      +9.1 ps (shift, FF)
core_clk latency at SS, mean           360 ps
clock skew / port skew                 76 ps / 55 ps
clock slew at registers                33.6 ps
static IR drop                         0.44% (3.1 mV)
power, workload                        14.0 mW
routing violations / DRC               0 / 0 (12,581 stock markers)
bench                                  34.9 s, 8.00 cycles a vector
coverage                               99.6% lines, 98.5% branches
mutants                                29 of 30, 15 of 20 control
=====================================  ============================

Notes the command left: the equivalence check rests 538 of 38,858 compare
points on 20,000 random cycles; DRC ran on 36 of the die's 180 windows; the
SRAM is a black box taken as its LEF pins; paths through it are estimates from
its typical-only view.

S3: top, first full run (layout of commit 95f5bd5)
--------------------------------------------------

The run was stopped after 49 minutes, once the checks up to ``sdc`` had
reported; routing, DRC, LVS, power and IR drop had not. It found three things:

::

    fail slew/func/SS: 7 pins over; worst u_slice6/scan_in[3] 1.479 ns (at most 0.32), u_slice7/scan_in[3] 1.428 ns (at most 0.32)
    fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_in[1], scan_in[2], scan_in[5], scan_in[6]
    fail hold/func/SS: -0.24113 ns (at least 0), u_slice7/sbuf_wr_data[106] to gen_lane[7].u_symbol_port.write_data[106]$_DFF_P_/D; 2900 of 43953 endpoints miss
    fail output_hold/func/SS: -0.2834 ns (at least 0), u_slice3/cpri_iq[22] to cpri3_iq[22]; 132 of 273 endpoints miss
    fail pulse_width/func/SS: -13.602 ns (at least 0), u_slice3/core_clk; 16 of 14639 endpoints miss
    fail setup/func/SS: -0.17135 ns (at least 0), u_broadcast.gen_edge[3].data[164]$_DFF_P_/QN to u_slice7/bcast_data[164]; 685 of 44013 endpoints miss

The scan inputs of chains 0 to 31 run from the west pins straight to the
slices. Being constant under case analysis in the functional mode, they got
neither port buffers nor repair; they now get both (commit c6f092f). The
timing lines came from stale views: the configuration still named the placed
slice's abstract and models, whose clock-to-output leaves out the slice's
tree (about 380 ps), while the flow had timed the top against the routed
slice's views and met +7.7 ps of setup and +14.8 ps of hold. The configuration
now reads the routed slice's views.

S4: top, run R3 (layout of commit 37d8c82)
------------------------------------------

The whole run took 104 minutes (the router's own check alone about 25, in
tiles, and DRC about 19 on 986 of 4,928 windows). 27 checks passed, among
them slack in both modes at every corner, DRC, LVS, routing, grid, static IR
drop (0.72%), power, clocks, the constraint checks, equivalence, gate-level
simulation, coverage and mutants. Two failed:

::

    fail slew/func/SS: 8 pins over; worst rebuffer11962/A 0.41 ns (at most 0.32), rebuffer21828/A 0.4082 ns (at most 0.32)
    fail b2c_slice: build/signoff/b2c_slice/report.json says FAIL, but changed since: rtl/top/b2c_symbol_port.v

All eight slews lie on nets that a slice output drives (``ring_out_*``,
``scan_out[3]``) toward a buffer 60 to 150 um away. Repair does not buffer a
net that a hardened block drives, and a 20% slew margin in the ECO (a scratch
run) left the same violation, so these nets need buffers placed beside the
slice pins. The second line asks for a slice run after the last RTL change:
the slice's bench runs inside the top, so a change of the top's RTL makes its
report stale.

Notes the command left: the slices are timed by their views, not flat;
crossings inside the slices are not seen from the top; the SRAMs and the
slices' power are estimates from their views and ``power.macro_mw``;
survivors of the mutant draw were not searched for unused differences at this
size.

S5: slice, on the final RTL (commit 37d8c82)
---------------------------------------------

The slice's layout is that of S2; the RTL that its bench reads now has the
symbol port's select copies. The whole run with ``--record`` took 18 minutes
and ended ``SIGNOFF PASS b2c_slice: 28 passed; not applicable: frozen,
antenna, rebuilt, levels, faults, record``. The top was not run again after
it, so the top's ``levels`` check still stands as failed in S4.
