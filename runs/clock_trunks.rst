Clock trunks, clock roots and the second whole sign-off (R4, R5, S6 to S8)
=========================================================================

R3 left core_clk 1,006.9 ps and cpri_clk 993.8 ps from their ports at SS, with
core_clk skew across the levels at 145.8 ps (limits 595, 595 and 100 ps), and
the top's sign-off open on slew at slice outputs. These runs replaced the
stock trees at the top by trunks built by hand, moved the clock roots beside
their pins in both levels and fixed the slew. All are at 6 threads; setup is
at SS, hold at FF, and flat figures come from ``make flat-timing``.

Where the time went in R3
-------------------------

A walk up the clock path of the latest top register and of the slice pins, in
the flat view of R3 at SS:

* port to the top's root mux: four buffers and the mux, 167 ps; the mux sat
  beside the band, 415 um from the pin;
* mux to a slice's ``core_clk`` pin: twelve levels of the stock tree, 540 to
  572 ps. The slice pins were sinks of the same tree as the top's 14,400
  registers, and the builder padded both to balance the slices' internal
  latency;
* mux to the latest top register: 26 levels, 1,007 ps;
* inside a slice: the core clock crossed the slice from its north-edge pin to
  the mux at the south edge beside ``scan_clk``'s pin (72 ps before the mux),
  then to the clock gate at the middle of its loads; 356 ps in the slice's
  slow view.

Changes
-------

Slice (commit cab6bf7): each root mux moves beside its functional clock's pin
after global placement; the trees below muxes that a pin feeds alone are
built from ``scan_clk`` in the shift pass, and the mux then hangs behind one
clock buffer at its pin (without it, sign-off's electrical check failed
``port_buffers`` on the four clock ports, trial run S6a). The slice's
internal latency in its slow view, at 40 ps of slew at the pin:

=========  ======  ======
Clock      R3      R4
=========  ======  ======
core_clk   364 ps  331 ps
cpri_clk   339 ps  254 ps
lane_clk   282 ps  252 ps
=========  ======  ======

Top (commits 3088669 and 77608d4): the slices take the functional clocks
straight from the ports and select ``scan_clk`` behind their own muxes. Before
the trees the slice pins of ``core_clk`` and ``cpri_clk`` leave their ports'
nets and each root mux moves to the middle of the slice pins. After both
modes' trees an H-tree of ``BUFx16f`` repeaters, at most 150 um apart and
routed on M6 and M7, runs from each port to the eight pins, and a branch at
the end of its first leg feeds the root mux in place of the builder's five
buffers. The two sides are then padded until the slices' registers come 40 ps
after the top's, and ``slot_strobe``'s first six registers get one more clock
buffer.

Both levels: the SRAMs' clock pins move by the functional arrivals of one
scene. The arrival property of a pin had given the extreme over all scenes,
at the top the shift mode's ``scan_clk`` (1,967 ps where ``core_clk`` gave
733 ps), so the top's SRAMs had kept their leaf nets in R3.

Trials (scratch copies, tree stage, estimated wires)
----------------------------------------------------

==========================================  ==================  ===============
Trial                                       Figure              Outcome
==========================================  ==================  ===============
trunk repeaters 110 um apart, M4 and up     slice pins 427 ps   150 um, M6-M7
trunk repeaters 150 um apart, M6 and M7     slice pins 409 ps   kept
trunk of clock inverters (CKINVDCx20)       slice pins 455 ps,  buffers kept
                                            buffers 406 ps
mux at the trunk's middle, no shift pass    shift hold -110 ps  shift pass
                                            after 4,900 hold    kept
                                            buffers
tree skew limit 60 ps in place of 30        top registers       not taken: port
                                            717 ps, not 806     budgets use 30
slice muxes fed straight from the pins      electrical fails    one buffer at
                                            ``port_buffers``    each pin
==========================================  ==================  ===============

Routed runs
-----------

Each row is a routed top after the ECO, with its flat figures at SS (skew
counts registers only from R4c on; before, it counted the SRAMs' clock pins,
which the tree puts ahead on purpose).

====  ====================================  ========  ========  ======  ======  =======  ======
Run   Change                                setup     hold      core    core    cpri     cpri
                                            (flow)    (flow)    ins.    skew    ins.     skew
====  ====================================  ========  ========  ======  ======  =======  ======
R3    stock trees                           +15.9     +15.4     1,007   146     994      86
R4a   trunks, mux beside the port           +0.9      +0.2      788     139     884      185
R4b   mux at the trunk's middle, both       -23.0     +16.1     797     149     644      96
      sides padded level, new slice
R4c   slices aimed 30 ps after the top      -7.2      +15.0     794     90      633      56
R4d   aim 40 ps, strobe registers fenced    +0.1      -48.7     --      --      --       --
      beside their pin
R4    aim 40 ps, strobe registers clocked   +2.7      +12.3     740     114     657      60
      one buffer later
R5    setup repaired 20 ps past zero,       +39.0     +10.1     743     116     661      62
      kept by hold repair (top only)
====  ====================================  ========  ========  ======  ======  =======  ======

All times in ps. R4a padded the trunk's root together with the mux, which
delayed the slices too; R4b to R4 pad one side only. R4b missed setup on the
vector broadcast into the slices (-23 ps), whose wires fill the cycle; R4c on
that and on ``slot_strobe`` (-5.9 ps); R4d's fence met setup but left the shift
mode's hold at ``slot_strobe``'s registers 49 ps short, which hold buffers
could not mend without breaking setup. In R4 the top register tree came out
at 705 ps before padding, against 764 to 801 ps in R4b to R4d on the same
settings, from a different placement.

R4 is the slice of commit cab6bf7 and the top of commit 77608d4. After the
ECO: slice setup +15.9 ps, hold +10.8 ps; top setup +2.7 ps (SS), hold
+12.3 ps (FF, shift); no slew over the limit at either level (the slice's
ring and scan outputs are now sized for the top's 60 to 95 um of wire); no
routing violation.

Flat timing (R4; R5 differs by at most 4 ps in these figures)
--------------------------------------------------------------

::

    ss func  FAIL setup: worst slack -61.0 ps at u_slot_timing.strobe_hold[0]
             INFO core_clk at the top registers from 625.9 to 739.5 ps
             INFO core_clk at the slices registers from 697.2 to 728.2 ps
             FAIL core_skew: 113.6 ps, limit 100
             FAIL core_insertion: 739.5 ps, limit 595
             PASS cpri_skew: 59.8 ps, limit 100
             FAIL cpri_insertion: 656.5 ps, limit 595
             PASS lane skew at most 16.5 ps, insertion at most 263.3 ps
             PASS all 32 Gray buses
    ff func  PASS (core_clk insertion 465.3 ps, skew 76.4 ps; cpri_clk 437.9 ps, 60.7 ps)
    ss shift FAIL hold: worst slack -882.3 ps at gen_lane[1].u_symbol_port.write_data[139]
    ff shift FAIL hold: worst slack -511.1 ps at gen_lane[1].u_symbol_port.write_data[35]

The flat setup miss is ``slot_strobe``'s port budget, which counts from the
mean clock arrival: the flat view takes that mean over the slices' 79,000
registers as well, 20 to 40 ps later than the top's own mean, which the top's
flow and sign-off use. The shift-mode misses lie on paths from slice outputs
to the top's symbol-port registers: the slice's views carry the functional
mode only, so the top's shift tree balances against slice pins with no
internal latency.

Cause of the insertion figure
-----------------------------

At SS the trunk reaches the slice pins 370 to 400 ps after the port, over 806
um of H-tree (about 45 ps a hop of 150 um), and the slice adds 330 ps inside.
The top's 14,400 registers hang on the stock tree below the root mux, 500 ps
deep from the die's middle, with 60 to 100 ps of spread; the slices are padded
to it. The insertion and skew targets stay open after three attempts (stock
tree R3, larger clusters T4, trunks R4); the fast corner meets every clock
target.

Sign-off
--------

S6 (slice, commit 1d63a83, ``--record``): **SIGNOFF PASS**, 28 checks pass,
six not applicable. Setup +19.3 ps, hold +10.1 ps, power 14.03 mW, cell area
9,588.7 um2. S6a, the same run without the pin buffers, failed
``electrical`` on ``port_buffers``.

S7 (top, R4, commit 69de78f, ``--record``), stopped after 67 minutes to make
room for S8 once its one failure was known; the checks it had judged by then:

::

    FAIL  slack        44 of 45 items passed
            fail setup/func/SS: -0.012135 ns (at least 0), slot_strobe to
            u_slot_timing.strobe_hold[0]$_DFFE_PP_/D; 1 of 44205 endpoints miss
    PASS  lock, size, design, structure, bench, crossings, coverage,
          placement, equiv, rtl, gatesim, mutants, electrical, parasitics,
          corners, power, grid, drc, exceptions, clocks, sdc, constrained,
          macros

The path ran through three hold buffers (106 ps at SS) that hold repair had
put in for the shift mode's hold at FF, which sign-off reads at about +15 ps
as the flow does, and the flow read its setup at +2.7 ps where sign-off reads
-12.1 ps. The port's window between the functional setup and the shift
mode's hold is narrow: both count from a register at the mean clock arrival,
and 5% OCV acts on 400 ps of clock path that the reference register does not
share. R5 repairs setup 20 ps past zero at the top and lets hold repair keep
that margin (commit 4bcaa15); the hold buffers on this path are then faster
LVT cells, and the flow reads +39.0 ps there.

R5 keeps R4's slice (its cells and wires are unchanged by the commit, whose
setting is 0 in the slice, which the hashes of its final DEF and GDS show).

S8 (top, R5, commit 4bcaa15, ``--record``), 111 minutes:

::

    SIGNOFF FAIL b2c_top (not signed off): 28 passed; failed: levels;
        not applicable: frozen, antenna, rebuilt, faults, record
    FAIL  levels       0 of 1 items passed
            fail b2c_slice: no run of its own has judged this GDS
    PASS  slack        45 of 45 items passed   (setup +23.2 ps, hold +13.1 ps)
    PASS  drc, lvs, routing, grid, ir (0.64%), power, electrical, clocks,
          equiv, gatesim, coverage (99.2% / 97.5%), mutants (26 of 30,
          16 of 20), and the rest

S6 had been run with ``--out`` outside ``build/signoff``, where ``levels``
looks for a block's own run. With S6's report copied to
``build/signoff/b2c_slice`` (the same GDS and RTL, as the hashes in its
report show), ``signoff run signoff/b2c_top.toml --only levels`` passes
(S8b). ``make signoff`` writes the slice's run there itself; a whole top run
after it has not been made, so the top is not signed off and
``b2c_top:levels`` stands in ``signoff/pending``.
