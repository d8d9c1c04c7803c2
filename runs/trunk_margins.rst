Setup from the slices and the latest clock part (R15, R15b, S25)
===============================================================

The top's run S24 on layout R14 missed setup at SS by 5.7 ps on three paths
from ``u_slice3``'s outputs to ``gen_lane[3].u_symbol_port``. We added a
setup margin in the flow for the registers that the slices' outputs reach
first (R15). R15 then missed the ``core_clk`` insertion limit in the flat
check by a rounding step, and an ECO step that takes one buffer out of the
latest clock part mended that (R15b). R15b is the layout that S25 judges.

Setup from the slices
---------------------

Sign-off extracts the trunk's 0.160 um wires at the default width
(``trunk_extraction`` in ``signoff/pending``), so it puts every slice's
``core_clk`` pin later than the flow does. We timed R14's database with the
flow's extraction and with S24's, the same constraints in both, and read
the pins' arrivals and the worst setup from each slice's outputs:

=======  ============  ============  ==================  ==================
Slice    Pin, flow     Pin, S24      Worst slack, flow   Worst slack, S24
=======  ============  ============  ==================  ==================
0        246.6 ps      315.0 ps      +188.3 ps           +158.5 ps
1        243.3 ps      311.1 ps      +58.8 ps            +44.9 ps
3        248.3 ps      313.0 ps      +21.8 ps            -6.3 ps
4        250.3 ps      318.2 ps      +89.2 ps            +35.6 ps
7        248.3 ps      314.6 ps      +25.1 ps            -3.9 ps
=======  ============  ============  ==================  ==================

The pins land 64 to 68 ps later in sign-off, and the paths from a slice lose
14 to 54 ps, less than the pin's shift because the capturing registers'
clock runs on the trunk too. The flow's margins covered hold into the slices
and setup at ``slot_strobe``, but not these paths.

``flow/margins.tcl`` now gives the ``core_clk`` registers that the slices'
outputs reach first 40 ps more setup uncertainty (``slice_setup_margin`` in
``flow/b2c_top/cts_settings.tcl``), in the tree, routing and ECO stages:
3,080 registers and clock gates. In the tree stage ``core_clk`` reaches no
register until its trunks are built, so a first try found only 294 of them
there. A register with no clock yet now counts as one of ``core_clk``'s.

R15 (commit 26c7879) laid the slice out again from its tree stage, which
gave R14's DEF and GDS byte for byte (the sign-off's input digests of S23),
and the top from its tree stage. The worst path from a slice's output reads
+83.8 ps on the flow's extraction with the plain constraints (R14: +21.8
ps). A trial of sign-off's timing on R15 (``signoff run
signoff/b2c_top.toml --only slack --out build/signoff/trial_top_slack``, 28
minutes) passed::

    PASS  slack        45 of 45 items passed, 1665 s
    figures: period_ns=0.94118 setup_slack_ns=0.023221 hold_slack_ns=0.014718

The worst setup path there lies inside the top (``gen_lane[3].u_deskew``),
and the paths from the slices come next at +225.5 ps to ``cpri4_iq[31]`` in
the report's list, so the pending row for S24's miss was removed.

The latest clock part
---------------------

R15's flat check failed one item::

    FAIL core_insertion: 595.0 ps from the port to gen_lane[7].u_deskew.gen_group[10].bits[0]$_DFF_P_/CLK, limit 595

R14 had read 594.5 ps at the same register. The part below
``regmux_core_clk_10`` spans 454 to 814 um in x with the symbol SRAMs of
lanes 5 and 7, its mux stands at the end of a 244 um trunk leg, and it
lands 45 ps later once routed than the tree stage estimated (550.0 against
594.9 ps), where the other parts land 3 to 35 ps later. The ECO stage pads
every part towards the latest one, so that part sets the insertion. Its 159
registers past 587.5 ps all sat below ``clkbuf_2_0_0``, ``clkbuf_3_0_0`` and
``clkbuf_4_0_0`` of its tree, three buffers within 3.4 um of each other, the
first two each driving the next alone.

The ECO stage now takes such a buffer out before it balances the parts
(``trunk_pull_latest`` in ``flow/b2c_top/clock_trunks.tcl``): in a part
whose registers come later than ``insertion_aim`` (588 ps) on the routed
wires, the slowest buffer on the path that all its late registers share,
where that buffer is the only load of another tree buffer within
``pull_chain_span`` (5 um) of it. In R15b (commit e684555)::

    eco: parts past 588.0 ps: regmux_core_clk_10 140 late, clkbuf_4_0_0_regmux_core_clk_10_net out (19.8 ps)
    eco: core_clk parts aimed at 582.4 ps on the routed wires: 0 padding buffers out, 7 in (...)

The tree stage ran again and gave R15's database, so routing was not
redone, and the slice's ECO stage gave R14's slice again.

===================================  ==============  ==============  ==============
Figure                               R14             R15             R15b
===================================  ==============  ==============  ==============
top setup / hold, flow ECO (ps)      +21.8 / +14.5   +20.0 / +15.1   +18.0 / +15.1
worst path from a slice, flow (ps)   +21.8           +83.8           +83.8
core_clk insertion, SS (ps)          594.5           595.0 (fails)   587.5
top's registers, SS (ps)             532.3 to 594.5  533.3 to 595.0  533.3 to 582.5
core_clk skew, SS (ps)               62.2            61.8            54.3
flat setup / hold SS, hold FF (ps)   +22.1 / +31.9,  +20.0 / +31.9,  +18.0 / +31.9,
                                     +11.0           --              +11.0
sign-off setup / hold, top (ps)      -5.7 / +14.2    +23.2 / +14.7   +22.5 / +11.8
===================================  ==============  ==============  ==============

The flow ECO figures of R15 and R15b hold the margins; the flat check times
the plain constraints. R15b's latest ``core_clk`` register is now a slice's
(``u_slice2/u_ifft.u_engine.u_turn_out``), 587.5 ps, and the flat check
passes at SS, TT and FF in both modes (``make flat-timing``).

Sign-off
--------

The top's run S25 (``signoff run signoff/b2c_top.toml --record``, started
at commit e684555, beside the converter's power sessions and a trial of the
continuous integration):

::

    PASS  slack        45 of 45 items passed, 3575 s
    PASS  drc          3 of 3 items passed, 8433 s
    PASS  lvs          7 of 7 items passed, 9064 s
    PASS  ir           2 of 2 items passed, 9956 s
    ERROR clocks       0 of 1 items passed, 7509 s
            error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see .../timing/func/SS/audit.log
    PASS  routing      5 of 5 items passed, 12599 s
    figures: ... power_mw=408.64 period_ns=0.94118 setup_slack_ns=0.02248 hold_slack_ns=0.011838
    SIGNOFF FAIL b2c_top (not signed off): 26 passed; failed: clocks, sdc, constrained, exceptions; not applicable: frozen, antenna, faults, record

S25 is a SIGNOFF FAIL. Its 26 other checks pass, among them ``slack`` with
all 45 items, ``drc``, ``lvs``, ``routing``, ``ir``, ``power``, ``bench``,
``coverage``, ``mutants``, ``gatesim``, ``equiv`` and ``rebuilt``. The four
checks that read the constraint audit (``clocks``, ``sdc``, ``constrained``,
``exceptions``) ended in an error, because the audit of the functional mode
at SS ran from 04:37 to 05:37 and was stopped at the 60 minutes that
sign-off allows at the default patience. It ran beside the converter's two
power sessions (six threads each, until 04:30) and a CI trial, and in S24,
beside the same kind of load, the four checks passed. The top's
configuration now sets ``patience = 6``, and the four checks were started
again alone (S25b, ``signoff run signoff/b2c_top.toml --only
clocks,sdc,constrained,exceptions --out build/signoff/b2c_top.S25b``). The
record that S25 wrote to ``runs/signoff.csv`` lacks the figures of those
checks (exceptions, excepted endpoints, timed endpoints, max delays).
S25 took 211 minutes.

Setup at SS is +22.5 ps, inside ``gen_lane[1].u_deskew``, and the paths
from the slices no longer lead the list. Hold is +11.8 ps at FF in the
functional mode (into a symbol SRAM of lane 5) and +14.7 ps in the shift
mode. Static IR drop is 1.17% at VDD (8.22 mV) and 1.15% at VSS (8.07 mV).
The extraction fault stays: 2,848 against 766 ohm and 23.6 against 41.3 fF
on ``trunk_core_clk_10_net`` (S25's SS parasitics against the flow's
``final.spef``). The slice's run S23 stands for R15b's slice, whose DEF and
GDS have S23's input digests.

Checks of our own on R15b: flat timing at SS, TT and FF in both modes
(above), idle against full-load power of the converter 12.3% (41.26 against
335.82 mW at TT; the top's cells 47.5%, the slices 9.7%; the swapped runs
read 813.8% and fail), SLVT share 0%, utilization 52.3% at the floorplan
and 54.9% routed, the pin order, the floorplan and scan check of the top,
and the cell counts (``cell_counts.rst``). All pass. The scan shift and the
four-state run were not repeated, since R15b keeps R14's placement and RTL.

A trial of the continuous integration (``.ci/run`` in a clean clone of
a6738bd with an empty HOME, whose code equals the final commit's) exited 0
in 69 minutes, beside S25. ``make slice-test`` there reported
``zero_prb_after_truncated`` open and the other five runs passing.

What was not run
----------------

``make signoff`` did not run as one command from an empty build folder, so
R15b was not built from synthesis a second time. ``make release`` was not
run. The slice was not signed off again.
