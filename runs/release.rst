Release sign-off (R9, S14 and S15)
==================================

``make signoff`` ran on commit 0f50a78 in a fresh worktree whose ``build/``
was an empty folder. It synthesized and laid out both levels (run R9, 16.5
minutes for both levels' flows at six threads), wrote the hand-off views and
pin orders, signed off the slice (S14) and the top (S15) with ``--record``,
and then ran every check of our own with its broken input.

R9 repeats run R8 exactly: the routed DEFs of both levels have the same
SHA-256 as R8's (``83789273...`` for the slice, ``0025a507...`` for the
top), and every hand-off view that is committed under ``views/`` equals the
one R9 built. The flow therefore repeats its result from the committed
files at a fixed thread count.

S14, the slice, 1,678 s::

    PASS  rebuilt      7 of 7 items passed, 8 s
    PASS  slack        45 of 45 items passed
    PASS  mutants      2 of 2 items passed, 1310 s
    PASS  ir           2 of 2 items passed, 1678 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    SIGNOFF PASS b2c_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record

S15, the top, 6,731 s (the routing check's tiles take most of it)::

    PASS  rebuilt      7 of 7 items passed, 7 s
    PASS  electrical   13 of 13 items passed, 1550 s
    PASS  slack        45 of 45 items passed, 1556 s
    PASS  clocks       13 of 13 items passed, 3170 s
    PASS  drc          3 of 3 items passed, 3410 s
    PASS  lvs          7 of 7 items passed, 3986 s
    PASS  routing      5 of 5 items passed, 6731 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS b2c_top: 30 passed; not applicable: frozen, antenna, faults, record

================================  ====================  ====================
Figure                            S14, slice            S15, top
================================  ====================  ====================
setup slack (worst item)          +19.3 ps              +80.0 ps
hold slack (worst item)           +10.1 ps              +9.8 ps
timed endpoints                   52,184                89,076
static IR drop, VDD / VSS         0.43% / 0.39%         0.79% / 0.77%
power, TT, workload run           14.03 mW              408.1 mW
coverage, lines / branches        99.6% / 98.6%         99.2% / 97.6%
mutants, all / control            100% / 80%            86.7% / 85%
same, main bench alone            96.7% / 75%           86.7% / 80%
bench runs, all together          43 s                  43 s
core_clk port skew at SS          --                    32.1 ps (limit 47.1)
worst slew at SS                  --                    233 ps (limit 320)
================================  ====================  ====================

The figures went to ``runs/signoff.csv``. Against S11 and S12 on R7 they
moved by less than 0.4 ps, which is R8's ECO of the ``scan_en`` tree. The
bench note ("the runs took 43 s in all; over 40 s makes gatesim and mutants
slow") is advice, not a bar; both benches stay as they are.

Power
-----

The top's 408.1 mW breaks down, by the per-instance table of the power
check, into 18.1 mW for the top's own cells, 125.7 mW that the SRAMs'
Liberty gives them, 152 mW from the stated SRAM power (``power.macro_mw``)
and 112.3 mW for the eight slices at the 14.03 mW of S14. The 295.2 mW of S8
on R5 lacked the slices: that run's ``levels`` check did not find the
slice's report, and 295.2 + 8 x 14.03 = 407.4 mW. The first whole sign-off
of the top (commit 32fa598, ``runs/first_signoff.rst``) had recorded 407.4
mW, which agrees.

Release runs (S16 and S17)
--------------------------

The release bars need the record of an earlier run, so ``--release`` runs
without ``--record`` (with both, the command stops: "CI and releases compare
figures with the record; write it in a run of your own"). Both ran on commit
690e09c, which holds S14's and S15's record, in the same build folder, each
reporting to a folder of its own beside the recorded runs. The top's
``levels`` check read the slice's release run, S16.

S16, the slice, 1,616 s::

    PASS  rebuilt      7 of 7 items passed, 9 s
    PASS  mutants      2 of 2 items passed, 1348 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS b2c_slice: 30 passed; not applicable: frozen, antenna, levels, faults

S17, the top, 7,291 s::

    PASS  rebuilt      7 of 7 items passed, 5 s
    PASS  slack        45 of 45 items passed, 2257 s
    PASS  drc          3 of 3 items passed, 3789 s
    PASS  lvs          7 of 7 items passed, 5268 s
    PASS  routing      5 of 5 items passed, 7280 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS b2c_top: 31 passed; not applicable: frozen, antenna, faults

At a release, coverage and mutants count the design's own bench alone. For
the slice that is 99.6% of lines, 98.5% of branches, 96.7% (29 of 30) and
75% (15 of 20) of mutants, and for the top 99.2%, 97.5%, 86.7% (26 of 30) and
80% (16 of 20). Every recorded figure equals its record at both levels. The
top's run took about 9 minutes longer than S15 (7,291 against 6,731 s) because the continuous-integration
runs of 690e09c and dc6382c ran on the machine at the same time.
