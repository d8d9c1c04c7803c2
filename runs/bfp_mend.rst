BFP expander mend and layout R16
================================

The fault
---------

A frame cut inside a PRB, followed by a frame with ``numPrbu`` 0 at a narrower
``udIqWidth``, made ``b2c_slice`` send beam words that no frame carried. The
expander's stock of mantissa nibbles was emptied only by ``m_start``, which
comes with a frame's first taken payload block. A frame without PRBs takes no
block but still loads its width at ``pay_start``, and at the narrower width
the nibbles that the cut frame left made at least one pair. The stock and its
count change only with ``m_valid``, while the pair stage reads them in every
lane cycle, so the same pair left again every cycle until the next frame's
first block. The stage's rule that the stock holds fewer than 4W bits after
each cycle held only while the width stayed the same.

The mend (commit 7fc4c11) clears the stock's count at every frame's
``pay_start``, the cycle that loads the frame's width. Pairs then come only
from the frame's own chunks, in a frame with PRBs or without.

Runs of the slice bench (``make slice-test``) on the expander before and
after the mend:

===============================  ======================================  ==========
Run                              Before the mend                         After
===============================  ======================================  ==========
``zero_prb_after_truncated``     BENCH FAIL, 1,236 beam words with tag   BENCH PASS
                                 ``1078`` in each slice
``zero_prb_sweep`` (52 cases)    BENCH FAIL, 20 cases with 105 stray     BENCH PASS
                                 words each (2,100 in all, each slice)
the other five runs              pass                                    pass
===============================  ======================================  ==========

The failing cases of ``zero_prb_sweep`` are exactly those whose cut leaves at
least a pair's worth of nibbles at the narrower width: width 16 cut 4 bytes
into the PRB (width 8), 7 and 47 bytes in (widths 8 to 14), width 12 cut 4
bytes in (width 8) and 35 bytes in (widths 8 to 10), and width 9 cut 4 bytes
in (width 8). The stray count per case is set by the bench's idle gap before
the case's third frame. The sweep has no VLAN-tagged frame and no padding
after a frame without PRBs, and it counts words and frame ends without
checking their contents. ``make test`` (seven runs) and ``make repair-test``
pass on the mended RTL.

Layout R16
----------

Both levels were laid out again from synthesis in an empty build folder
(``make gds-slice views-slice pins-slice gds-top views-top pins-top`` at six
threads, 12.8 minutes in all). The slice's pins are placed by the pin placer
within their edges, so they moved with the new netlist; the top's pins stay
at release 1.0's positions, and its LEF and pin order came out unchanged.

The first ECO of the top (R16a) ended at -22.5 ps of setup, on a deskew
counter path (``gen_lane[3].u_deskew.refused_event`` to ``dropped_count[1]``)
whose capture clock arrived 85 ps before its launch clock. The route stage
had ended at +25.3 ps. In the ECO the routed balance of the ``core_clk``
parts had taken a padding buffer out of two parts that lay only 8.6 and
4.3 ps above its aim, and each buffer (32.5 and 26.8 ps) put its part about
24 ps below the aim::

    eco: core_clk parts aimed at 554.2 ps on the routed wires: 2 padding buffers out, 0 in
        (..., regmux_core_clk_1 562.8->530.3, ..., regmux_core_clk_4 558.5->531.7, ...)

A buffer now comes out only if it brings the part nearer the aim (commit
2f5419e). The tree and route stages of R16 are R16a's, since the tree stage
gave the same database, and the ECO stage left the padding alone:

=====================================  =========  =========
Top, flow's timing after the ECO       R16a       R16
=====================================  =========  =========
setup, SS, functional                  -22.5 ps   +27.6 ps
hold, FF                               +13.7 ps   +14.2 ps
padding buffers taken out              2          0
hold buffers put in at the ECO stage   12,263     11,432
=====================================  =========  =========

The slice's ECO ended at +8.8 ps of setup (SS) and +10.9 ps of hold (FF), and
the top's tree stage put in 10,444 hold buffers.

Flat timing of R16 (``make flat-timing``), both modes, all checks pass:

==============================  ==========  ==========  ==========  ======
Figure                          SS          TT          FF          Limit
==============================  ==========  ==========  ==========  ======
``core_clk`` insertion          587.2 ps    442.7 ps    362.5 ps    595
``core_clk`` skew               83.3 ps     69.0 ps     61.6 ps     100
``cpri_clk`` insertion          528.1 ps    397.1 ps    325.4 ps    595
``cpri_clk`` skew               46.6 ps     39.0 ps     38.2 ps     100
lane skew (worst)               32.8 ps     26.0 ps     22.6 ps     80
lane insertion (worst)          260.4 ps    199.2 ps    165.4 ps    350
setup, functional               +8.8 ps     +179.8 ps   +232.0 ps   0
hold, functional                +30.9 ps    +18.6 ps    +10.9 ps    0
==============================  ==========  ==========  ==========  ======

The worst setup path of the flat check is inside the slices
(``u_ifft.u_engine.u_radix8.diag_q[17]``), as in the slice's own timing. The
``core_clk`` skew grew from R15b's 54.3 ps because the top's earliest
registers (the deskew's event flags, 503.9 ps) now lie further below the
slices' latest.

Sign-off
--------

S26 (slice, ``--record``, 25 minutes): **SIGNOFF PASS**, 29 checks.

=====================================  ==================================
Figure                                 S26
=====================================  ==================================
setup, SS, functional                  +13.0 ps (``u_turn_in`` to
                                       ``u_radix8.diag_q[17]``)
hold, FF                               +9.9 ps
static IR drop, VDD / VSS              0.418% / 0.578% (limit 1%)
power, TT, workload                    14.01 mW
coverage, lines / branches             99.6% / 98.5% (own bench 99.5% /
                                       98.4%)
mutants, all / control                 96.7% (29 of 30) / 85% (17 of 20);
                                       own bench 96.7% / 80%
bench runs                             44 s in all (13 of 13 pass)
=====================================  ==================================

S27 (top, ``--record``, 98.5 minutes): **SIGNOFF PASS**, 30 checks. It ran
alone but for the converter's power check in its last half hour, and the
constraint audit that ran out of time in S25 ended within 56 minutes of the
start.

=====================================  ==================================
Figure                                 S27
=====================================  ==================================
setup, SS, functional                  +37.1 ps (``gen_lane[5].u_deskew``
                                       event flag to its dropped count)
hold, FF, both modes                   +13.8 ps
``core_clk`` port skew, SS             25.3 ps (limit 47.1 ps)
static IR drop, VDD / VSS              1.19% / 1.43% (limit 2%), at the
                                       ``core_clk`` trunk's repeaters
power, TT, workload                    407.86 mW
coverage, lines / branches             99.2% / 97.5% (own bench 99.1% /
                                       97.4%)
mutants, all / control                 90% (27 of 30) / 90% (18 of 20);
                                       own bench 90% / 85%
bench runs                             42 s in all
=====================================  ==================================

The top's draw leaves survivors 2, 28, 29, 92 and 94, the set of S24 and
S25. Survivor 2 (``take_block`` stuck at 1 in ``m_start``) was made by hand
in a copy of the mended RTL, and all seven runs of ``make slice-test``
passed on it (14 s). On the mended expander the stock's count is already
zero when a frame without PRBs raises the mutant's ``m_start``, so the
mutant changes only the tag of a pair-stage cycle that carries no pair. It
is taken as equivalent at the ports, by reasoning, not by proof.

The sign-off command's trunk extraction (``trunk_extraction`` in
``signoff/pending``) was tried again on R16. It still gives the trunk's
0.160 um wires the default width's resistance and capacitance:

=========================================  ==========  ===========
``trunk_core_clk_10_net``                  R           C
=========================================  ==========  ===========
S27's extraction (``parasitics/SS.spef``)  2,860 ohm   23.7 fF
flow's extraction (``final.spef``, R16)    804 ohm     40.6 fF
=========================================  ==========  ===========

Checks of our own on R16
------------------------

All pass: ``check-floorplan`` and ``check-floorplan-top``, ``scan-sim-slice``
(4 chains) and ``scan-sim-top`` (36 chains, 3,931 shift edges, 117,298 scan
flops traced), ``four-state`` (14 controls, four-state and 4 random starts),
``slvt-share`` (0 of 642,745 cells), ``utilization`` (56.4% and 52.3% at the
floorplan), ``pin-order``, and ``make cell-counts`` (``cell_counts.rst``).
The broken cases of the floorplan, scan, four-state, flat-timing, SLVT,
utilization and pin-order checks fail as they must. These ran beside S27's
first minutes.

Idle power
----------

``make idle-power`` on R16 (20 minutes, beside S27's routing check):

=====================  ==========  ==========  =====
Power at TT            Idle        Full load   Share
=====================  ==========  ==========  =====
converter              41.52 mW    342.05 mW   12.1%
top's own cells        10.95 mW    22.91 mW    47.8%
slices                 30.58 mW    319.15 mW   9.6%
=====================  ==========  ==========  =====

The check passes against 15%, and with the runs swapped
(``make idle-power-bad``) it reads 823.7% and fails, as it must. One
register that synthesis kept is missing from the simulation in the top
(``u_release.vector_delay[5]``) and one in each slice
(``u_ifft.u_engine.u_rom_b.angle_q[9]``), so they carry no activity from the
bench. ``make idle-power-slice`` was not run on R16.
