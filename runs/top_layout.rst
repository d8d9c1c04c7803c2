First top layout: four columns, clock trees, ECO (T1 to T4, R3)
===============================================================

With the slice at 200 x 88 um, eight slices no longer fit one row of a 52%,
1.6:1 top, so the top was planned again as four columns of two slices
(``doc/plan.rst``, Floorplan; review cases F1 to F8). These runs took it from
placement to a routed, violation-free GDS. All are at SS for setup and FF for
hold, with 6 threads, on the slice of run R2 or later.

Placement
---------

The first placement (T1, commit 0427985, with the placed slice's views) missed
by 331.7 ps. Every failing path ran from a symbol port's ``access_select``
register through a chain of about 30 buffers to the read multiplexer: timing
repair had strung the 256 loads of each select bit along one line instead of
building a tree. A fanout limit of 16 for repair at placement (commit 86d9386)
builds trees there, and the same placement then met timing with +61.0 ps.

Reading the routed slice's views (T2) moved the placement figure to -614.0 ps,
because with ideal clocks at the top a slice's outputs carry its own clock
latency of about 380 ps. The top's tree closes that, since it waits for the
slices. R3's placement, on the final slice views, gives +40.9 ps.

Clock trees
-----------

The stock tree of the functional mode (T2) left the shift mode unbalanced:
there scan_clk reaches every domain through its clock mux, and the domains'
trees were up to 670 ps apart.

====================================  ====================  ====================
Before repair, after the tree         T2, functional tree   T3, rebuilt in shift
====================================  ====================  ====================
shift hold, SS                        -673.0 ps             -65.6 ps
shift hold TNS, FF                    -188.1 ns             -30.2 ns
functional setup, SS                  -73.5 ps (repaired)   -61.9 ps (repaired)
====================================  ====================  ====================

Building the trees a second time in the shift mode (commit 9d0c2b3) balances
the domains below their muxes and leaves the functional roots as they were.
The SRAM clock pins are moved up their branches after that second build.

Larger clusters (32 sinks within 60 um) with a looser skew limit (60 ps) were
tried on T3's placement to shorten the tree: the top's registers still sat at
up to 1,115 ps of latency (T4, scratch run), against 1,085 ps before, so the
stock settings stayed.

Routing and ECO (R3)
--------------------

R3 is the slice of commit 95f5bd5 (unchanged since) and the top of commit
37d8c82, whose symbol ports give each quarter of the read word its own select
register: the single select had again been strung into a chain of about 45
buffers in one run (-91.5 ps after the ECO).

=======================================  ==========  ==========
Figure                                   slice       top
=======================================  ==========  ==========
setup at placement, SS, ideal clocks     +34.9 ps    +60.3 ps
setup after routing, SS (functional)     +18.8 ps    +20.8 ps
hold after routing, FF                   +8.4 ps     -19.2 ps
hold after routing, SS shift             -1.9 ps     +38.5 ps
setup after the ECO, SS                  +18.8 ps    +15.9 ps
hold after the ECO, FF                   +11.3 ps    +15.4 ps
buffers without a load removed           0           166
nets routed again in the ECO             2,089       35,260
detailed-route violations                0           0
hold cells from the tree stage           2,264       10,221
=======================================  ==========  ==========

The ECO stage (commits da3ee5d and 95f5bd5) repairs on the extracted wires,
takes up the wires of every net at a new, moved or resized cell and routes
them again. The kit's delay cells are kept for hold repair alone: free for
every repair, they had become ordinary buffers that drove the clock gates'
test enables at 490 ps of slew, which sign-off's electrical check failed on
the slice.

Clock targets, flat
-------------------

``make flat-timing`` reads the top and the eight slices with their SPEF, one
corner and mode a session (R3):

========================================  ===========  ===========  =======
Target                                    SS           FF           Limit
========================================  ===========  ===========  =======
core_clk insertion, port to register      1,006.9 ps   593.2 ps     595 ps
core_clk skew, top and slices             145.8 ps     66.7 ps      100 ps
cpri_clk insertion                        993.8 ps     603.7 ps     595 ps
cpri_clk skew                             85.6 ps      46.3 ps      100 ps
lane_clk skew, each lane                  9.7 ps       10.1 ps      80 ps
lane_clk insertion from the slice pin     293.0 ps     179.7 ps     350 ps
Gray buses, bit spread, worst of 32       22.5 ps      9.8 ps       300 ps
Gray buses, launch to synchronizer        213.6 ps     102.3 ps     700 ps
functional setup                          -6.3 ps      +187.1 ps    0
functional hold                           +31.9 ps     +11.3 ps     0
shift hold                                -543.4 ps    -350.1 ps    0
========================================  ===========  ===========  =======

The insertion misses come from depth. The top's tree runs from the south
pin through four buffers and the clock mux (220 ps), then about ten levels to
the slice pins (576 ps at SS), and each slice adds about 380 ps from its pin
through its own mux and clock gate. The top's own registers, behind their
clock gates, are balanced to the slices' registers. Both attempts (stock and
larger clusters) left the top's registers near 1 ns; the next attempt is a
built trunk from the pin to the middle band with the top's mux beside the pin,
and the slices fed without their second mux.

The functional setup miss in flat timing is the slot strobe input (470 ps
budget at the west edge), which the top alone meets. The shift hold misses
lie inside the slices: in the flat view a slice's core domain runs about
577 ps later than its lane domain in the shift mode. The slice's timing views
carry the functional mode only, so the top's shift-mode tree cannot balance
against them. This is open, with the figure, in ``signoff/pending``.
