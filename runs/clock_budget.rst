Clock insertion budget at the slow corner, and the trees that serve it (R10)
=========================================================================

The specification's limit on the insertion of ``core_clk`` and ``cpri_clk``
is 595 ps from the port at the slow corner (late arrivals, 5% OCV), for every
register of the design, the slices' included, with at most 100 ps of skew.
Release 1.0 (layout R9) missed it in the flat check: ``core_clk`` 734.5 ps,
``cpri_clk`` 659.0 ps. This record splits the 595 ps by part, gives each
change its expected gain, and sets the figures of the tree stage against
them. Trials ran at the tree stage on estimated wires, in scratch copies on
R9's placement (4 threads); the routed layout is R10.

Where the time went in R9
-------------------------

Read from the flat check of R9 at SS (``build/flat_timing/ss_func.log``), the
tree stage of R9 (``build/b2c_top/cts.log``) and the slice's slow view:

============================================  =====================
Part                                          R9 at SS
============================================  =====================
port to the slice pins (trunk, 806 um)        376.5 ps mean at the
                                              tree stage, 370 to
                                              400 ps routed
inside the slice, ``core_clk`` (view, 40 ps   330.6 ps
slew at the pin)
inside the slice, ``cpri_clk``                254.0 ps
inside the slice, ``lane_clk``                252.4 ps
top's ``core_clk`` registers (14,403)         638.4 to 734.5 ps
slices' ``core_clk`` registers                698.8 to 729.9 ps
top's ``cpri_clk`` registers (171)            602 to 615 ps
slices' ``cpri_clk`` registers                608.5 to 659.0 ps
============================================  =====================

The latest register of the design was one of the top's, in a symbol port
(``gen_lane[0].u_symbol_port`` address registers), below a leaf net onto
which an SRAM's clock pin had moved.

Inside the slice, the core clock's latest register at the tree stage
(``cts.odb``, SS, estimated wires): port 6.1 ps, pin buffer 23.2 ps, root mux
(an ``OA222x2`` of the netlist) 50.4 ps, two tree buffers before the clock
gate 61.0 ps, gate 25.3 ps, then five levels of the builder's tree, 187.7 ps,
to 354.8 ps. The top's: four trunk buffers to the root mux in the die's
middle, 158.8 ps, the mux 67.5 ps, then fourteen levels of two branches each,
594 ps, to 820.6 ps.

The broadcast into the slices
-----------------------------

The vector broadcast (``u_broadcast`` to the slices' ``beam_data`` pins)
runs from the top's registers into the slices' first registers, whose wires
fill the cycle. With the two sides level it missed setup by 23 ps (R4b), by
7 ps with the slices 30 ps after the top's mean (R4c), and it passed with
40 ps (R4 on). The flow keeps this aim of 40 ps (``trunk_slice_delay``) on
the means; the slack that the broadcast then has in R10 is in the section on
R10 below.

Budget
------

The whole must land below 595 ps, with about 15 ps kept for the difference
between the tree stage and the routed, extracted layout (R9: 720 ps at the
tree stage against 734.5 routed).

============================================  ========  ==============  ===================
Part                                          R9        Budget          Change
============================================  ========  ==============  ===================
port to the slice pins                        376.5     230             trunk on a non-default
                                                                        rule, longer hops
inside the slice, ``core_clk``                330.6     315             second root buffer out
inside the slice, ``cpri_clk``                254.0     230             the same
slices' ``core_clk`` registers, latest        729.9     560             the two above
top's ``core_clk`` registers, latest          734.5     560             root mux copied per
                                                                        part, fed from the
                                                                        trunk
top's ``cpri_clk`` registers, latest          615       540             tree below the mux
                                                                        kept, trunk faster
useful skew, slices after the top's mean      40        40              kept
============================================  ========  ==============  ===================

Changes, expected gain and what the tree stage gave
---------------------------------------------------

**Trunk on a non-default rule** (``flow/b2c_top/clock_trunks.tcl``). M6 and
M7 take only the widths of their width table beyond the default (0.032,
0.160, 0.288 um), so the trunk's rule is 0.160 um wide (five times) at the
0.072 um spacing that the layers ask of a wide wire. Expected: about 100 ps
off the 376.5 ps, since the wire's resistance falls five-fold and the
repeaters can stand further apart. A measurement on R9's tree-stage database
(rule put on the 24 trunk nets, hops unchanged) gave the slice pins at
369.1 ps late with twice the width, 350.5 with three and 341.3 with four
times (the estimate takes the width, not the spacing).

=====================================  ==========================  ===========
Trial (R9's placement, tree stage)     Slice pins, ``core_clk``    Outcome
                                       (mean, late)
=====================================  ==========================  ===========
R9: default wires, 150 um hops         376.5 ps                    --
rule 0.160 um, 150 um hops             278.2 ps                    --
rule 0.160 um, 220 um hops             224.9 ps (``cpri_clk``      kept
                                       267.9 ps)
rule 0.160 um, 300 um hops             224.9 ps (``cpri_clk``      not taken:
                                       251.4 ps)                   longer bare
                                                                   wires for the
                                                                   slew
=====================================  ==========================  ===========

Met: 224.9 ps against 230 (gain 151.6 ps against 100 expected).

**Second root buffer out, in the slice** (``flow/cts.tcl``,
``collapse_root_chains``). Below each root mux the builder put a root buffer
beside the mux and a second one at the far end of the wire, beside the clock
gate, driving only the gate and one or two registers. Taking the second out
leaves the first driving the wire. Expected: one level, 25 to 30 ps, for every
register of the domain. At the tree stage the latest registers came at
339.4 ps (``core_clk``, from 354.8) and 257.2 ps (``cpri_clk``, from 285.8);
in the routed slice's slow view, at 40 ps of slew at the pin, 315.8 ps (from
330.6), 227.7 ps (from 254.0) and 243.7 ps for ``lane_clk`` (from 252.4).
Met for both clocks.

A second slice trial, stronger tree cells (``BUFx8`` to ``BUFx24``, root
``BUFx24``) with clusters of 32 sinks over 45 um, came out later (357.3 ps)
with hold missed by 275.6 ps before repair, and was dropped.

The aim of about 220 ps (core) and 200 ps (CPRI) from the slice pin is not
reached, and this layout does not try to reach it: the port, pin buffer and
root mux alone take 79.6 ps before the first tree cell (the mux is an
``OA222x2`` of the frozen netlist, 50.4 ps), the clock gate about 25 ps, and
9,921 registers in 200 by 88 um need four to five levels below the gate at
30 to 38 ps each. With the trunk's gain the slices' registers fit the budget
at 315.8 ps inside.

**The top's registers fed by part** (``flow/b2c_top/clock_trunks.tcl``,
``register_clone``, ``register_tap``, ``register_clone_balance``). Before the
trees, the 2,417 sinks of the ``core_clk`` root mux's net (2,130 registers,
245 clock gates, 42 SRAMs and one latch) are split in halves along the wider
spread into eight parts of at most 320 sinks; each SRAM then goes to the part
that holds most of the sinks clocking its input registers. The part nearest
the mux keeps it; each other part gets a copy of the mux at its middle, with
the same select and ``scan_clk`` inputs, and the functional input left open.
The builder's shift-mode pass then builds each part's tree below its mux from
``scan_clk``, which balances the parts against each other in the shift mode
as before. After the trunk, each copy's functional input is fed from the
trunk's point that reaches it first (arrival plus 0.30 ps a um to the copy)
through a branch buffer and repeaters on the trunk's rule, and buffers go in
front of the parts whose registers come early. Expected: the top's registers
at the slice pins' arrival plus mux and a local tree, about 450 to 550 ps.

==================================================  ===========================  ===========
Trial (R9's placement, tree stage, rule and         Top's ``core_clk``           Outcome
220 um hops)                                        registers
==================================================  ===========================  ===========
stock tree below one mux in the middle              671.3 ps mean                --
hand tree below one mux (64 regions, leaf and       mean 523.6, spread 359 to    dropped:
region buffers, H-tree from the mux), unbalanced    646; ``slot_strobe`` setup   skew
                                                    -89 ps
the same, padded (``BUFx4``)                        614.4 latest, 867 buffers;   dropped:
                                                    SRAM pins moved onto pad     slew, hold
                                                    nets, FF hold -79.5 ps
16 regions (``BUFx24``), pads ``BUFx12f``           582.0 latest, 1,461 buffers  dropped:
                                                                                 cells
region buffers made before the trees, the builder   813 ps, 23 levels            dropped
feeding them
mux copied for 8 parts, fed from the trunk          parts 349.6 to 541 ps before kept
                                                    padding, 533.8 after, 16
                                                    buffers
==================================================  ===========================  ===========

After the repairs of that last trial two problems showed. A part's SRAM
left in another part than its input registers came out 120 ps apart at the
fast corner (FF hold -55.5 ps); keeping SRAMs with their registers took this
to -1.7 ps before the ECO. And an SRAM's clock pin that moves up its branch
(to lead its input registers by 60 ps) loaded the net it moved to with 25 fF
and the wire to the SRAM, delaying every register below that net's driver.
That was also the cause of R9's latest register. Each moved SRAM pin now gets
a buffer of its own, beside the driver of the net that it joins (a first try
with the buffer beside the SRAM put the wire on the part's root net and made
one stage 106 ps), and the flow measures the lead it gets.

The first routed trials then came out 40 to 120 ps later than the tree stage
had balanced them (R9's tree had routed 85 ps earlier than its estimate):

=============================================  ============  ==========
Trial, routed (flow extraction)                Top's latest  Setup (SS)
=============================================  ============  ==========
8 parts of at most 320 sinks                   623.0 ps      -2.4 ps
17 parts of at most 1,000 registers            638.3 ps      -18.4 ps
32 parts of at most 700 registers              671.9 ps      -38.4 ps
8 parts of at most 2,000 registers, SRAM       597.1 ps      +14.5 ps
buffers beside the driver, pads beside the mux
the same after the ECO's new step              580.6 ps      +19.3 ps
=============================================  ============  ==========

More parts meant more taps on the trunk (the slices' registers came 10 to
22 ps later with 17 and 32 parts) and more padding set on estimated wires.
Parts are now split by the registers they clock (a clock gate counts for the
registers behind it), at most 2,000 each, which gives eight. The padding that
the tree stage set on estimated wires is set again in the ECO stage from the
routed arrivals (``trunk_routed_balance``): the aim is the latest register
of the parts without padding, a part later than it loses padding buffers and
a part earlier than the window gets more. In the last trial this took the
part below ``regmux_core_clk_5`` from 597.1 to 570.7 ps.

The aim of the slices against the top's mean is now zero, with the slices
allowed up to 30 ps later (``trunk_slice_delay``, ``trunk_slice_late``): at
the tree stage with the slices 50 ps after the top's mean the broadcast's
worst setup slack was +97.5 ps (``u_slice0/bcast_valid``), so it does not
need the 40 ps that the stock tree's R4b to R4 runs needed, and every ps of
padding on the slices' side is insertion.

**The top's ``cpri_clk`` tree** keeps its one mux and the builder's tree: its
171 registers sit in the middle band, and the faster trunk takes them to
about 505 ps routed.

Sign-off's extraction of the trunk's wide wires
-----------------------------------------------

A sign-off trial (``signoff run signoff/b2c_top.toml --only
slack,electrical,clocks``) on the first layout with the trunk on its rule
failed hold at FF by 14.1 ps on 212 of the top's paths into the slices
(``gen_lane[4].u_symbol_port...read_complement[61]`` to
``u_slice4/sbuf_rd_data[253]``), where the flow read +47.0 ps on the same
path. The two part at the clocks: sign-off put ``u_slice4/core_clk`` at
242.4 ps at FF and the flow at 157.3 ps, with the trunk's legs 51, 63 and
49 ps in sign-off against 33, 39 and 31 ps in the flow.

Both extract with the kit's rule file, but they read the trunk's wires
differently. For ``trunk_core_clk_10_net``, about 220 um of M6:

==================================  ============  ============
Extraction                          Resistance    Capacitance
==================================  ============  ============
flow (``final.spef``)               809 ohm       42.7 fF
sign-off (``parasitics/SS.spef``)   2,948 ohm     23.6 fF
==================================  ============  ============

Sign-off's figure is what 220 um of M6 at the default 0.032 um width gives
(11.9 ohm a um), the flow's what 0.160 um gives. The merged GDS draws the
wire 0.160 um wide (an M6 shape of 88.404 by 0.160 um on that net), and the
database that sign-off reads from the DEF holds the net's rule
(``trunk_rule``). Sign-off's timing therefore runs the trunk, and the legs
that feed the top's parts, slower than the layout that it judges, and more so
on the slices' side, whose clock has more of the rule's wire after the
point where the two sides part.

R10, the layout of these trees
------------------------------

R10 is the flow of commit 315cad5 at 6 threads: the slice as above, and the
top with its pins at release 1.0's positions (its netlist is synthesized anew
against the slice's new views, and the pin placer had reordered 440 pins of
the buses). The tree stage balanced the eight parts after the SRAM step to
580.3 ps on estimated wires. Routed, the parts came out from 558.4 to 595.8 ps,
and the ECO stage took one padding buffer off each of the two latest parts
(595.8 to 569.3 ps and 595.0 to 568.2 ps); the aim was the latest part without
padding, 590.0 ps.

Measured split at SS, late, from the flow's extraction (``make flat-timing``
and the routed database of R10), against the budget:

============================================  ==========  =============
Part                                          Budget      R10
============================================  ==========  =============
port to the slice pins                        230         245 to 255
inside the slice, ``core_clk`` (view)         315         315.8
slices' ``core_clk`` registers                560         552.9 to 582.3
top's ``core_clk`` registers                  560         530.1 to 590.3
top's ``cpri_clk`` registers                  540         491.6 to 500.5
slices' ``cpri_clk`` registers                --          493.8 to 540.2
============================================  ==========  =============

Within a part of the top, a register's clock passes the trunk to the part's
tap (205 to 282 ps), the mux (59 to 76 ps) and the builder's tree below it
(225 to 291 ps for parts of about 1,700 to 2,000 registers). The trunk to the
slice pins routed about 25 ps slower than the tree stage's estimate.

``make flat-timing`` on R10 passes in both modes at SS, TT and FF:

::

    ss func  PASS setup: worst slack 15.3 ps; hold: worst slack 29.5 ps
             INFO core_clk at the top registers from 530.1 to 590.3 ps
             INFO core_clk at the slices registers from 552.9 to 582.3 ps
             PASS core_skew: 60.2 ps over 93763 registers, limit 100
             PASS core_insertion: 590.3 ps, limit 595
             PASS cpri_skew: 48.5 ps; cpri_insertion: 540.2 ps, limit 595
    tt func  PASS core_insertion 444.5 ps, core_skew 49.1 ps
    ff func  PASS core_insertion 364.0 ps, core_skew 47.8 ps, hold 10.7 ps
    shift    PASS setup and hold at SS, TT and FF (FF hold 10.7 ps)

The margin on ``core_clk`` insertion is 4.7 ps. The flow's own timing of R10
after the ECO: setup +15.3 ps (SS), hold +10.4 ps (FF, shift mode).

On a layout that differs from R10 only in the ECO's last step, the sign-off
command (``--only slack,clocks``) read setup -5.6 ps at SS on two endpoints
(``slot_strobe`` to ``u_slot_timing.strobe_hold[1]``) and hold -0.9 ps at FF on
three (``u_slice4/sbuf_rd_data``), both through the extraction described above.

R11, margins for sign-off's extraction
--------------------------------------

R11 adds two margins of the flow's own over the constraints, in the tree,
routing and ECO stages (``flow/margins.tcl``): 50 ps more hold uncertainty
on the paths that the slices' ``core_clk`` pins capture (the constraints give
8 ps), and 25 ps more setup uncertainty at the registers that ``slot_strobe``
reaches first. Everything else is R10's flow. Routing put in 23,464 hold
buffers against R10's 18,751, and the ECO stage took one padding buffer off
each of three parts (598.8, 597.3 and 588.6 ps to 572.3, 570.4 and 562.3 ps),
aiming at 579.9 ps.

=================================================  ============  ============
Figure (SS unless given)                           R10           R11
=================================================  ============  ============
``core_clk`` insertion, flat                       590.3 ps      584.0 ps
top's ``core_clk`` registers, flat                 530.1-590.3   533.1-580.1
slices' ``core_clk`` registers, flat               552.9-582.3   556.9-584.0
``core_clk`` skew, flat                            60.2 ps       50.9 ps
``cpri_clk`` insertion / skew, flat                540.2 / 48.5  543.8 / 56.6
flat setup / hold (SS), hold (FF)                  +15.3 / +29.5 +18.7 / +29.5
                                                   / +10.7       / +10.7
flow after the ECO: setup (SS) / hold (FF)         +15.3 / +10.4 +19.6 / +13.6
sign-off ``slack`` (``--only slack,clocks``)       5 endpoints   45 of 45
                                                   short (trial  items pass
                                                   one ECO step
                                                   before R10)
=================================================  ============  ============

R11 was built by the flow of its commit at 6 threads in a scratch copy that
started from R10's placement (the margins act from the tree stage on), and
its views are the committed ones. ``make signoff`` has not yet run on it.

The record run of R10 (S18), and R12
------------------------------------

``make signoff`` on commit 274914b rebuilt R10 from an empty build folder and
stopped after the slice's sign-off (S18):

::

    FAIL  electrical   9 of 13 items passed
            fail slew/func/SS: 42 pins over; worst _049341_/B1 0.5136 ns
                 (at most 0.32), u_beam_out.u_second_gate.u_icg/SE 0.5128 ns
    SIGNOFF FAIL b2c_slice (not signed off): 28 passed; failed: electrical

``rebuilt`` passed there (7 of 7), so the committed views were R10's. The 42
pins hang on test_mode's tree, where four buffers behind an inverter had
become ``HB1xp67`` delay cells (BUFx2 in R9): the tree is held constant in
every mode, so no repair times it. The ECO stage's swap of delay cells for
buffers in such trees, which the top had since R8, now runs in the slice too
(``case_tree_inputs``) and passes inverters. On the trial slice sign-off's
``electrical`` check passes 13 of 13.

The slice's views changed with it, so the top was synthesized and laid out
again against them: R12, with its pins still at release 1.0's positions. The
new netlist gave nine parts. R12's flat check passes everywhere:

::

    ss func  PASS setup 18.7 ps, hold 29.5 ps
             INFO core_clk at the top registers from 507.2 to 563.6 ps
             INFO core_clk at the slices registers from 552.2 to 593.5 ps
             PASS core_skew: 86.2 ps; core_insertion: 593.5 ps, limit 595
             PASS cpri_skew: 60.0 ps; cpri_insertion: 535.2 ps, limit 595
    ff shift PASS hold 3.9 ps

The latest registers are now the slices': the trunk reached their pins later
in this placement, and the top's parts came 24.3 ps before the slices' mean,
outside the window that the tree stage keeps (the ECO stage only takes
padding off). 1.5 ps of margin is all that is left; the next change to gain
some is on the slices' side of the trunk.

A sign-off trial on R12 (``signoff run signoff/b2c_top.toml --only
slack,electrical,clocks`` on the scratch build) still fails two checks:

::

    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 3 pins over; worst input622/A 0.5811 ns
                 (at most 0.32), input619/A 0.3506 ns (at most 0.32)
    FAIL  slack        44 of 45 items passed
            fail hold/shift/FF: -0.001355 ns (at least 0), scan_in[6] to
                 u_slice1/scan_in[2]; 1 of 44241 endpoints miss

``input622`` and ``input619`` are port buffers beside the north edge's centre
(x = 439 um), each fed through a ``BUFx24`` that repair put on the net from
the pin. Both misses are new with R12's netlist and placement. Neither was
worked on in this run of changes; they are the next step before
``make signoff``.

R13, signed off
---------------

R13 mends both misses of R12's trial in the ECO stage: a buffer in the
channel on each wire along a slice's edge whose end is over 250 ps, and the
scan inputs' hold cells kept (``runs/release_1_1.rst``). The clock trees are
R12's. ``make signoff`` on commit dc59f82, from an empty build folder,
signed off both levels (S19 and S20, SIGNOFF PASS with ``--record``), and
every check of our own passed, the flat check among them; so the insertion
limit at SS is met and signed off, and ``signoff/pending`` holds no row of
our own checks.

Measured split at SS, late, from the flat check of R13 (flow's extraction)
and the slice's slow view, against the budget:

============================================  ==========  =============
Part                                          Budget      R13
============================================  ==========  =============
inside the slice, ``core_clk`` (view)         315         315.8
slices' ``core_clk`` registers                560         552.2 to 593.5
top's ``core_clk`` registers                  560         507.0 to 563.5
top's ``cpri_clk`` registers                  540         475.2 to 486.8
slices' ``cpri_clk`` registers                --          482.5 to 535.2
============================================  ==========  =============

The ``core_clk`` limit is met by 1.5 ps, on the slices' side: the trunk to
their pins (about 245 to 255 ps routed since R10) and the 315.8 ps inside
them leave nothing for the trunk's loading by the parts' taps. The slices'
aim of 220 ps inside, which the pin buffer and the OA222 root mux (80 ps
together) keep out of reach, is where the next margin would come from.
