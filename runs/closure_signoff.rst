Closure sign-off (S9 to S13)
============================

``make signoff`` was run on commit 844e9c4 from an empty ``build/``. It built
both levels through their views (run R6) and ran the sign-off of each with
``--record``.

S9, the slice, passed:

::

    SIGNOFF PASS b2c_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... setup_slack_ns=0.019283 hold_slack_ns=0.010108 ... power_mw=14.032 ...

S10, the top, failed one item of its clock check, after 4,137 s:

::

    FAIL  clocks       12 of 13 items passed, 4137 s
            fail port_skew/func/SS/core_clk: 0.064136 ns (at most 0.047059),
            u_slot_timing.strobe_hold[3]$_DFFE_PP_/CLK at 0.696, mean 0.6318;
            6 of 6 port registers over

The registers that a port reaches first must lie within 5% of the period of
the mean clock arrival at the top's registers. slot_strobe's six first
registers sit in the middle of the slot timer on one of the tree's latest
branches. In R5 an extra clock buffer made them later still, and R6 took it
out (``shift_views.rst``), but they stayed 64.1 ps after the mean. Every
other check that S10 reached passed: slack in both modes at SS, TT and FF,
DRC, IR drop, LVS, equivalence, gate-level simulation, coverage, mutants,
power, grid, parasitics, electrical and the constraint checks. The run was
stopped after LVS, before ``routing``, ``levels``, ``goals`` and the record,
since the layout had to change.

The fix (commit 175f43a, run R7) moves each of these registers' clock pins up
its own branch, through buffers only, to the net whose driver comes nearest
the mean plus 15 ps, as the tree stage already does for the SRAMs. On the
routed top of R7, read at SS as the sign-off reads it (midway between early
and late arrival), the six registers sit 32.3 ps after a mean of 615.2 ps,
against 61.2 ps after 616.6 ps on R6 by the same reading. The top's ECO stage
ends at +71.9 ps setup (SS) and +10.5 ps hold (FF). The slice's layout is the
same as R6's.

R7's sign-off was run with ``make signoff`` in the build of the session's
runs, which had been made from empty at the first run and brought up to date
by make stage by stage, so the slice was not built again. S11 is the slice on
commit 175f43a, S12 the top.

S11, the slice on commit 175f43a, passed, now with the second bench in its
coverage and mutant figures (both benches: 99.6% of lines, 98.6% of
branches, mutants 100% and 80%; the main bench alone 99.6%, 98.5%, 96.7% and
75%):

::

    SIGNOFF PASS b2c_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

S12, the top on commit 175f43a, passed the clock check that S10 had failed,
and failed one check of its own:

::

    PASS  clocks       13 of 13 items passed, 3921 s
    FAIL  electrical   11 of 13 items passed, 1808 s
            fail slew/func/SS: 6 pins over; worst fanout91003/A 0.3521 ns (at most 0.32), ...
            fail slew/shift/SS: 6 pins over; ...

Every other check of S12 passed, ``levels``, ``routing`` and the outline
goals among them:

::

    SIGNOFF FAIL b2c_top (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record

Its figures went to ``runs/signoff.csv``: setup +79.7 ps and hold +9.8 ps
over all 45 slack items, IR drop 0.79%, 89,076 timed endpoints. Its power
figure, 408.1 mW at TT on the workload run, is 38% above S8's 295.2 mW on
R5; the check passed, and the cause of the rise was not looked into.

The six pins are the loads of one net in the buffer tree of ``scan_en``,
driven by a chain of more than 30 of the kit's delay cells (HB1xp67) from the
port buffer on. Every mode holds ``scan_en``, ``test_mode`` and the top's
scan inputs constant, so no repair times these trees, and the flow's own slew
report, which leaves constant nets out, showed nothing. The ECO stage now
walks the trees of these inputs and swaps each delay cell for BUFx2 (commit
fee38e0, run R8: 456 cells). Setup and hold after the ECO are unchanged
(+72.5 ps at SS, +10.5 ps at FF), and the routing has no violation.

S13 is a partial sign-off of R8 (``--only electrical,slack,clocks``):

::

    PASS  electrical   13 of 13 items passed, 1132 s
    PASS  slack        45 of 45 items passed, 1134 s
    PASS  clocks       13 of 13 items passed, 2398 s
    SIGNOFF PARTIAL b2c_top (not signed off): 3 passed; not run: ...

The whole sign-off of R8 was not run in this session: it takes about two
hours, and the session had no room for it. The top is therefore not signed
off. The slice is, on S11.

Own checks of R7 (the ones ``make signoff`` runs, each run by hand beside
S12): both floorplan checks, scan shift through all 4 slice and 36 top chains
(117,023 flops), the four-state run and four random starts, the SLVT share
(0 of 659,947 cells), utilization (61.1% and 55.0% final), idle power (9.8%),
the pin orders of both levels, and every broken case failing as it must.
``make flat-timing`` on R7 fails only at core_clk and cpri_clk insertion at SS
(734.5 and 659.0 ps against 595), which ``signoff/pending`` lists.


The whole sign-off of R8's flow came next, from an empty build folder on
commit 0f50a78: layout R9 repeated R8 exactly, and both levels passed (S14
and S15, ``runs/release.rst``).
