Integration notes
=================

The converter is delivered as one hard block, ``b2c_top``, with its eight
lane slices already inside it. A fronthaul gateway carries four of them, one
per sector, and each copy is a separate block with its own lanes, CPRI
outputs, clocks, resets, configuration ring and scan ports. Nothing passes
between the copies. These notes tell the gateway's team what the block needs
around it and what it was signed off with.

The figures come from layout run R16 and its sign-off runs S26 (slice) and
S27 (top). R16 is the layout of the RTL with the port repairs and the BFP
expander's mend. It was built from synthesis in an empty build folder (both
levels, 12.8 minutes at six threads), and the top's clock tree and ECO
stages were run once more after a change to the ECO's padding rule. R16
keeps the outline and the top's pin positions of release 1.0. Its top has
nine ``core_clk`` parts, each below the root mux or one of its eight copies.
Both sign-off runs ended with SIGNOFF PASS. Earlier layouts are recorded in
``runs/``.

The hand-off views are written by ``make views-top`` and ``make pins-top``
into the top's views folder. The LEF, the Liberty, the SDC and the pin order
of R16 are also committed under ``views/b2c_top/`` (and the slice's
under ``views/b2c_slice/``), and sign-off's ``rebuilt`` check holds them equal
to the ones each run builds. GDS, netlist and SPEF are built, not committed.

==========================  =======================================================
File                        Content
==========================  =======================================================
``b2c_top.gds``             layout, with the slices merged in
``b2c_top.lef``             abstract: outline, pins, supply straps, blockages
``b2c_top.v``               netlist without fill, decap and tap cells
``b2c_top.spef``            extracted wires, for every corner (below)
``b2c_top.func.sdc``        constraints of the functional mode
``b2c_top.shift.sdc``       constraints of the shift mode
``b2c_top_{ss,tt,ff}.lib``  timing models at the three corners, both modes joined
``b2c_top.pins``            pin order by edge, with layers and positions
==========================  =======================================================

The kit's extraction rules have one RC corner, so one SPEF serves SS, TT and
FF. Sign-off also extracts the top once and times all three corners on that
file (S27). The slice's views folder holds the same set for the slice.

Outline and orientation
-----------------------

The block is 879.552 x 551.340 um (484,932 um2), fixed at RTL freeze, with
its origin at the south-west corner. Inside, the eight slices stand in four
columns of two, with the even lanes in the south row. The core keeps 2.16 um
from every die edge.

The block can be placed in R0, MX, MY or R180. A quarter turn would put its
M7 supply straps and its edge pins across the preferred direction of their
layers, so R90 and its mirrors are not allowed. Note that MY runs the lanes
and the CPRI outputs from east to west, and MX swaps the north and south
edges.

Pins
----

``make pins-top`` writes ``b2c_top.pins`` from the routed DEF. It lists every
signal pin by edge (north, east, south, west), in order along the edge, with
its layer and the position of its centre in um, measured in R0 from the west
end of the north and south edges and from the south end of the west edge.
``make pin-order`` holds that file to the port tables of the *Interface
specification* and to the lane order and centred clock pins of the
*Beamspace-to-CPRI converter: specification and plan*. The pin files of R16
are committed as ``views/b2c_top/b2c_top.pins`` and
``views/b2c_slice/b2c_slice.pins``. Place against the file, not against this
table, which summarizes it. The top's file is the same as that of release
1.0.

=======  ========================================  =====  ===========================  =====
Edge     Pins                                      Layer  Position along the edge, um  Run
=======  ========================================  =====  ===========================  =====
south    lane 0 (``lane_clk0``, ``lane0_*``)       M5     24.780 to 31.788             R16
south    lane 1                                    M5     124.716 to 131.724           R16
south    lane 2                                    M5     235.500 to 242.508           R16
south    lane 3                                    M5     335.532 to 342.540           R16
south    ``core_clk``                              M5     437.100                      R16
south    lane 4                                    M5     446.316 to 453.324           R16
south    lane 5                                    M5     546.252 to 553.260           R16
south    lane 6                                    M5     657.036 to 664.044           R16
south    lane 7                                    M5     757.068 to 764.076           R16
north    ``cpri0_iq``, ``cpri0_valid``             M5     119.436 to 122.508           R16
north    CPRI output 1                             M5     219.372 to 222.444           R16
north    CPRI output 2                             M5     330.156 to 333.228           R16
north    CPRI output 3                             M5     430.188 to 433.260           R16
north    ``cpri_rst_n``, ``cpri_clk``              M5     438.636, 442.476             R16
north    CPRI output 4                             M5     540.972 to 544.044           R16
north    CPRI output 5                             M5     640.908 to 643.980           R16
north    CPRI output 6                             M5     751.692 to 754.764           R16
north    CPRI output 7                             M5     851.724 to 854.796           R16
west     ``scan_in``, ``scan_out``, chains 0 to    M4     2.892 to 5.868, 545.868 to   R16
         31                                               548.844
west     ``scan_out[35:32]``, ``scan_en``,         M4     273.132 to 297.036           R16
         ``test_mode``, ``ring_clk``,
         ``scan_clk``
west     ``slot_strobe``, ``ring_in_*``,           M4     318.252 to 321.036           R16
         ``ring_rst_n``
west     ``core_rst_n``                            M4     335.052                      R16
west     ``ring_out_*``                            M4     545.004 to 545.772           R16
west     ``scan_in[35:32]``                        M4     0.780, 549.996 to 550.476    R16
=======  ========================================  =====  ===========================  =====

The east edge has no pins. A lane's 74 pins and a CPRI output's 33 stand
0.096 um apart, and each pin is a 0.024 x 0.084 um shape on the edge. Each
lane's group lies under its own slice's half of a column (*Layout flow*,
section Top), so the gateway's lane and framer wires should arrive in lane
order from the west.

Layers and blockages
--------------------

The top routes on M2 to M7 and the slices inside it on M2 to M6. The
abstract blocks M1 to M7 and the implant layers over the whole outline, so
the gateway places nothing inside the block and routes over it on M8 and M9
only. Its pins are reached from outside the outline on their own layers (M5
on the north and south edges, M4 on the west edge). Wires of the gateway
over the block were not part of the block's extraction, so their coupling is
not in the block's timing.

Power grid
----------

M1 and M2 follow the rows, and straps on M5, M6 and M7 carry the supply
across the die. The M7 straps are the block's supply pins:

=====  ========  ========  ==========  ==============================================  =====
Layer  Width um  Pitch um  Direction   Straps                                          Run
=====  ========  ========  ==========  ==============================================  =====
M5     0.12      5.4       vertical    VDD and VSS pairs of the top's core grid        R16
M6     0.288     5.4       horizontal  VDD and VSS pairs of the top's core grid        R16
M7     0.544     10.8      vertical    81 VDD and 81 VSS, from y = 2.151 to 549.189    R16
=====  ========  ========  ==========  ==============================================  =====

In R0 the VDD straps are centred at x = 3.832 + 10.8 k um and the VSS straps
at x = 3.160 + 10.8 k um, for k = 0 to 80. The gateway must connect every one
of them along its length, for example with horizontal M8 straps and vias at
each crossing, because the block's drop analysis held all 162 at the ideal
supply. The block's own M6 to M7 vias are cut at 0.34 x 0.08 um, since the
default via arrays there broke the V6 spacing rule. Vias from M7 up to the
gateway's straps were not tried here.

The specification gives the converter 3% of the rail for static IR drop,
1% in the slice and 2% in the top. Both levels were analysed with ideal
supplies at their own pins:

=====  ======  ================  =====  =====
Level  Net     Static drop       Share  Run
=====  ======  ================  =====  =====
top    VDD     1.19% (8.36 mV)   2%     S27
top    VSS     1.43% (9.99 mV)   2%     S27
slice  VDD     0.418% (2.93 mV)  1%     S26
slice  VSS     0.578% (4.05 mV)  1%     S26
=====  ======  ================  =====  =====

Added at their worst points, the two levels use 2.01% of the converter's 3%
(S26 and S27). The top's worst points lie at the repeaters of the
``core_clk`` trunk in the middle of the die (x = 395.7 um, y = 275.1 to
275.4 um). The gateway's own grid, from its supply to the M7 straps, is
outside these figures. The specification sets no share for it, so the
gateway's team sets that budget, and it can count on the block staying within
3% inside. Dynamic drop and electromigration were not measured.

The block used 407.9 mW at TT on the workload run (S27), with the eight
slices at 14.01 mW each (S26) and the SRAMs' stated power.

Clocks
------

Each clock has one pin. ``core_clk`` enters at the middle of the south edge
and ``cpri_clk`` at the middle of the north edge, where each feeds a trunk of
repeaters to the eight slices. Each ``lane_clkN`` enters among its lane's
pins, and ``ring_clk`` and ``scan_clk`` on the west edge. The functional
clocks are asynchronous to each other.

.. image:: clock_trunk_top.png
   :width: 600
   :alt: the core_clk trunk of run R16 from the south pin to the eight slice pins and the root mux copies

The picture shows the ``core_clk`` trunk of run R16 (``make
doc/clock_trunk_top.png``). It runs from the pin up to the middle of the die,
then as an H-tree of repeaters to the clock pins on the inner edges of the
eight slices, and it branches to the copies of the root mux, one for each
part of the top's registers. Its wires are 0.160 um wide on M6 and M7 (the
non-default rule ``trunk_rule``).

The constraints give each clock an ideal edge at its pin, with no source
latency. The block's own paths were signed off with these uncertainties,
which must also hold the gateway's jitter at the pins:

=============  ===========  =================  ================
Clock          Period, ps   Setup uncertainty  Hold uncertainty
=============  ===========  =================  ================
``core_clk``   941.18       28.24 ps           8 ps
``cpri_clk``   4,069.01     122.07 ps          8 ps
``lane_clkN``  2,559.7      76.8 ps            8 ps
``ring_clk``   10,000       300 ps             8 ps
``scan_clk``   5,000        150 ps             8 ps
=============  ===========  =================  ================

Insertion from the pin, read from the ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs of the block's Liberty at an input transition of
20 ps (earliest to latest edge, rise and fall), in ps:

===================================  ==========  ==========  ==========  =====
Clock                                SS          TT          FF          Run
===================================  ==========  ==========  ==========  =====
``core_clk``                         304 to 571  231 to 433  191 to 355  R16
``cpri_clk``                         399 to 508  308 to 389  255 to 321  R16
``lane_clk0``, 2, 4, 6 (south row)   210 to 274  157 to 208  128 to 171  R16
``lane_clk1``, 3, 5, 7 (north row)   384 to 468  303 to 370  257 to 314  R16
``ring_clk``                         523 to 597  405 to 461  330 to 381  R16
``scan_clk`` (shift mode)            630 to 905  484 to 687  402 to 569  R16
===================================  ==========  ==========  ==========  =====

Inside each slice, the slice's own views give the insertion from its pin at
40 ps of input slew (latest register, rising edge, in ps):

===========  ======  ======  ======  =====
Clock        SS      TT      FF      Run
===========  ======  ======  ======  =====
core_clk     316.6   237.7   192.8   R16
cpri_clk     223.1   164.1   131.5   R16
lane_clk     249.1   190.4   157.2   R16
ring_clk     132.7   98.1    78.3    R16
scan_clk     410.9   309.8   254.4   R16
===========  ======  ======  ======  =====

Each corner's view joins two models, each written from one mode's
constraints. The functional model gives every clock but ``scan_clk``, and the
shift model gives ``scan_clk`` with its clock tree path arcs and every arc
timed against it, so the ``scan_clk`` row comes from the shift part of the
view. In the shift mode ``scan_clk`` reaches every register through its
domain's root mux and tree. The odd lanes' clocks are later because their
slices stand in the north row. Their data take the same way, so the lane
budget at the pin holds for every lane.

The port budgets below count from the mean clock arrival at the top's own
registers, which sign-off measured as:

=============  ========  ========  ========  ======  =====
Clock          SS, ns    TT, ns    FF, ns    Mode    Run
=============  ========  ========  ========  ======  =====
``core_clk``   0.531     0.408     0.338     func    S27
``cpri_clk``   0.494     0.384     0.322     func    S27
``ring_clk``   0.589     0.451     0.372     func    S27
``scan_clk``   0.822     0.623     0.510     shift   S27
=============  ========  ========  ========  ======  =====

The gateway times its paths to and from the block with the Liberty view, whose
arcs already hold these arrivals.

Inside the block, the flat check times the top with its eight slices on the
routed netlists and the flow's extraction. On R16 it passes at SS, TT and FF
in both modes. Insertion runs from the pin to the latest register, and skew
spans every register of the clock, the slices' included (ps):

======================  =====  =====  =====  =====  ===========================
Item                    Limit  SS     TT     FF     Run
======================  =====  =====  =====  =====  ===========================
``core_clk`` insertion  595    587.2  442.7  362.5  ``make flat-timing``, R16
``cpri_clk`` insertion  595    528.1  397.1  325.4  ``make flat-timing``, R16
``core_clk`` skew       100    83.3   69.0   61.6   ``make flat-timing``, R16
``cpri_clk`` skew       100    46.6   39.0   38.2   ``make flat-timing``, R16
======================  =====  =====  =====  =====  ===========================

The 595 ps limit is the specification's insertion target. The worst setup
slack of the flat check is +8.8 ps at SS and the worst hold slack +10.9 ps at
FF.

Port budgets
------------

Times are in ns after the mean clock arrival at the block's registers, or
after the clock at the pin where the table says so. An input budget of 0 to
0.47 ns, for example, means that ``slot_strobe`` must settle at the pin
between the mean arrival and 0.47 ns after it. The *Constraints* page gives
the slices' own budgets.

==================================  ======  ======  =================  ============
Ports                               Mode    Clock   Input              Output
==================================  ======  ======  =================  ============
``laneN_data``, ``laneN_ctrl``      func    lane N  0.15 to 1.0 (pin)
``cpriN_iq``, ``cpriN_valid``       func    cpri                       -0.2 to 1.8
``ring_in_*``, ``ring_out_*``       func    ring    0 to 5.0           0 to 5.0
``slot_strobe``                     func    core    0 to 0.47
``core_rst_n``, ``cpri_rst_n``,     func    --      asynchronous
``ring_rst_n``, ``laneN_rst_n``
``scan_en``, ``test_mode``,         func    --      held at 0
``scan_clk``, ``scan_in``
every data port and reset           shift   scan    0 to 2.0           0 to 2.0
``scan_en``, ``test_mode``          shift   --      held at 1
``core_clk``, ``cpri_clk``,         shift   --      held at 0
``ring_clk``, ``lane_clkN``
==================================  ======  ======  =================  ============

The tightest ports in sign-off:

================================================  ==========  ======  =====
Path                                              Slack       Corner  Run
================================================  ==========  ======  =====
``slot_strobe`` to the slot timer (setup)         +79.6 ps    SS      S27
``cpri6_iq[15]`` output (setup)                   +263.9 ps   SS      S27
``cpri7_iq[19]`` output (hold)                    +199.8 ps   FF      S27
``scan_out[2]`` output, shift (hold)              +157.3 ps   FF      S27
``scan_in[19]`` to slice 4, shift (setup)         +1.045 ns   SS      S27
================================================  ==========  ======  =====

The flow's own timing gives the ``slot_strobe`` path +43.7 ps at SS, because
it adds 25 ps of setup margin on the registers that ``slot_strobe`` reaches
first (R16, ``build/b2c_top/reports/eco_setup_func_slow.txt``).

Scan
----

In the shift mode ``test_mode`` and ``scan_en`` are 1, every clock root
selects ``scan_clk`` (200 MHz) and every clock gate is open. The tester holds
the resets inactive and the functional clock pins low. There are 36 chains,
each from ``scan_in[i]`` to ``scan_out[i]``. Chains 4N to 4N+3 pass through
slice N, and chains 32 to 35 are the top's own. The kit's scan flop has
only an inverted output, so the data invert at every flop, and a chain with
an odd number of flops comes out inverted. A lockup latch stands
where a chain changes clock domain. It holds the bit for half a cycle and
adds no shift.

================  ======  ==============  ========  ===========================
Chains            Flops   Lockup latches  Polarity  Run
================  ======  ==============  ========  ===========================
4N (in slice N)   3,206   1               true      ``make scan-sim-top``, R16
4N+1, 4N+2        3,206   0               true      ``make scan-sim-top``, R16
4N+3              3,207   2               inverted  ``make scan-sim-top``, R16
32, 33            3,674   0               true      ``make scan-sim-top``, R16
34                3,675   0               inverted  ``make scan-sim-top``, R16
35                3,675   2               inverted  ``make scan-sim-top``, R16
================  ======  ==============  ========  ===========================

The chains hold 117,298 scan flops in all, and ``make scan-sim-top`` shifted a
pattern through each of them on the placed netlists of R16 at zero delay. The
slices' lockup latches come from ``make scan-sim-slice`` on the same
netlists. A load of the longest chain takes 3,675 shifts, 18.4 us at
200 MHz. Capture, test patterns and fault coverage were not measured. The
reset synchronizers are plain flops and stay off the chains.

Reset sequence
--------------

Every reset is active low and asynchronous at the pins, and each must be
held for at least 100 ns with its clocks running (*Interface specification*,
section Resets, which also gives what each reset alone clears).

==================  ==================  =========  =================================
Reset               Domain              Minimum    Pin
==================  ==================  =========  =================================
``core_rst_n``      core, top and all   100 ns     west, 335.052 um (R16)
                    slices
``cpri_rst_n``      CPRI                100 ns     north, 438.636 um (R16)
``ring_rst_n``      ring                100 ns     west, 321.036 um (R16)
``laneN_rst_n``     lane N only         100 ns     south, among lane N's pins (R16)
==================  ==================  =========  =================================

The domain resets are synchronized once in the top and reach every slice
through three register stages of their own domain, so all slices leave
reset in the same cycle. A lane reset goes to its slice unchanged and is
synchronized there, so one lane can be reset while the others run. The
first transfer after a release can come at the fourth ``lane_clk`` edge after
``laneN_rst_n`` rises (a lane block), the eighth ``ring_clk`` cycle after
``ring_rst_n`` rises (a ring packet) and the eighth core cycle after
``core_rst_n`` rises (``slot_strobe``). A bring-up runs as follows:

1. Start every clock and assert all resets for at least 100 ns.
2. Release the resets before the first ring access to their domains. An
   access whose domain does not answer within 64 ring cycles ends with
   status 2 (timeout).
3. Program each block over its ring (next section), including ``ANTENNA`` of
   every slice, which is 0 after reset.
4. Start ``slot_strobe``. The first strobe after the core reset marks pattern
   slot 0 of the TDD pattern and lets the row sender fetch its first row, and
   the first strobe that reaches the CPRI domain after the CPRI reset starts
   the CPRI slot counter.

Configuration ring
------------------

Each block's ring is a loop of its own from ``ring_in_*`` to ``ring_out_*``
on ``ring_clk`` (100 MHz). The top node is hop 0 and slice N is hop N + 1.
The host sends an 8-byte packet, one byte a cycle with ``ring_in_valid``
high, and waits until it comes back at ``ring_out_*`` before sending the
next. The hop count has four bits, so two blocks (18 nodes) cannot share
one loop, and the gateway needs four ring masters or one that serves four
loops. The packet format, status codes and register map are in the
*Interface specification*, section Configuration ring. Round-trip time was
not measured.

The gateway's software sets, per block:

=========================================  ===========  ==========================================
Registers                                  Node         Purpose
=========================================  ===========  ==========================================
``ANTENNA``                                slice N      antenna of ``cpriN``, normally N
``DELAY``                                  slice N      output delay in samples
``REL_OFFSET``, ``REL_PACE``               top          release time and pace against lane skew
``OUT_START``, ``OUT_OFFSET``              top          core-side stream start and CPRI slot start
``TDD_PERIOD``, ``UL_MASK_i``              top          TDD uplink pattern (next section)
``WROW_b``, ``WROW_ADDR``, ``BANK_CTRL``   top          weight rows into the free bank, commit
=========================================  ===========  ==========================================

TDD uplink mask
---------------

The pattern is ``TDD_PERIOD`` slots long (1 to 16), and ``UL_MASK_i`` marks
the uplink symbols of pattern slot i, bit s for symbol s. After reset every
symbol of a one-slot pattern is uplink. Pattern slot 0 is the slot of the
first strobe after the core reset, so the gateway must either release the
core reset just before the strobe of its own pattern slot 0 or program the
masks rotated to match. In a downlink symbol nothing is released, no rows are
sent and no transform runs, and the CPRI outputs carry zeros for that symbol.
In an all-downlink slot the converter's standard cells draw 12.1% of
their full-load power (41.52 against 342.05 mW at TT, ``make
idle-power``, R16). The specification does not say when a write to the
mask takes effect within a running pattern, so changing the pattern in
service is not covered here.

SerDes lanes
------------

Each lane brings one beam, and lane N feeds slice N. The block expects the
gateway's 25GBASE-R PCS to deliver one decoded 64-bit block and its 8-bit
control mask a ``lane_clkN`` cycle (390.625 MHz, up to +100 ppm), byte 0
first, with the block lock, decoding and descrambling done outside. Lane N
is beam N in the weight rows (``WROW_b`` weights beam b), so any SerDes lane
may drive any lane input as long as the weights follow the same numbering.
To keep wires short, the SerDes lanes should reach the pins in order from
west to east. The data must settle at the pins between 0.15 and 1.0 ns after
the lane clock edge at the pin. The skew between lanes that loses no sample
depends on ``REL_PACE`` and on the frame size (*Interface specification*,
section Lane arrival envelope): 2 us of skew holds for frames of up to 26
PRBs at the reset pace.

CPRI framers
------------

``cpriN_iq`` carries antenna samples at 122.88 Msps on ``cpri_clk`` (245.76
MHz), I in bits 31:16 and Q in 15:0, with ``cpriN_valid`` high every second
cycle. The antenna of output N is the ``ANTENNA`` value of slice N. All eight
outputs of a block start their slot in the same CPRI cycle, ``OUT_OFFSET``
cycles after the wrap of the block's CPRI slot counter. The block has no
slot-start output, so the framer takes its slot boundary from its own slot
timing and ``OUT_OFFSET`` is set to match it. The first ``cpriN_valid`` of a
slot is driven ``OUT_OFFSET + 14`` CPRI edges after the core edge that samples
``slot_strobe``, ``OUT_OFFSET`` plus 14.4 to 14.9 CPRI cycles to the framer's
edge that samples it, and the strobe's synchronizer can add one edge. Until ``DELAY`` samples have
been written after a CPRI reset or a change of ``DELAY``, the outputs are
zero.

Each block synchronizes the slot strobe into ``cpri_clk`` by itself, and the
two clocks are asynchronous, so two blocks given the same strobe and the same
``cpri_clk`` can start their CPRI counters one cycle apart. The framers of
different sectors must therefore not assume a common slot start across
blocks. This follows from the design and was not measured.

Open items
----------

Both sign-off runs passed every check that applies to them, 29 in S26 and 30
in S27. One item stays open as a fault of the sign-off command
(``trunk_extraction`` in ``signoff/pending``). Its extraction gives the
``core_clk`` trunk's 0.160 um wires the resistance and capacitance of the
default width, so its timing of the trunk is slower than the layout's. On
``trunk_core_clk_10_net`` S27 reads 2,860 ohm and 23.7 fF, where the flow's
extraction of R16 at the drawn width reads 804 ohm and 40.6 fF. The flat
check (section Clocks), which reads the flow's extraction, stands in for it.

The following were not checked: antenna rules, which the kit does not have
(S26, S27), and SRAM timing beyond a typical view, which sign-off marks as
estimates. The kit's SRAMs are abstract views without layout, so their cells
in the GDS are empty and the GDS cannot go to a foundry as it is.
