Slice outline and first clean route (O1 to O7, R2)
==================================================

Run R1 (``routing_trial.rst``) overflowed M3 and M5 at about 135% on a slice
66 um wide and 267 um tall. Most of the slice's wires run north and south,
between the roughly 900 pins on its north edge (broadcast, symbol-buffer
buses, beam word) and the transform and weighting unit below them, and a
narrow slice gives them only two vertical layers across 66 um. So we kept the
netlist and the 56% utilization and changed the shape of the slice, the place
of its SRAM and its pin edges, judging each step at global route right after
placement (scratch copies of commit 3922b02, 4 threads, layer adjustment 0.25,
``global_route -allow_congestion``).

=====  ================  ==================================  ======  ======  =========  ===========
Trial  Die (um)          Change                              M3      M5      Overflow   Wire (um)
=====  ================  ==================================  ======  ======  =========  ===========
O1     99.954 x 175.230  width only                          92.8%   98.1%   227,756    1,019,918
O2     179.982 x 97.470  width only                          66.3%   67.7%   18,532     814,358
O3     179.982 x 97.470  O2, M5 straps at 10.8 um            63.8%   66.2%   14,423     804,695
O4     179.982 x 97.470  O3, lanes west, CPRI east, SRAM     65.1%   63.5%   7,948      740,711
                         in the south-east corner
O5     179.982 x 97.470  O4 with the SRAM north-east         66.5%   68.5%   24,480     831,979
O6     199.962 x 87.750  O4 at 200 um                        61.3%   59.8%   2,162      665,954
O7     179.982 x 97.470  O4 at placement density 0.60        67.4%   65.6%   9,981      747,460
=====  ================  ==================================  ======  ======  =========  ===========

O3's overflow lay in a band under the north pins and around the SRAM, which
then sat in the north-east corner. Moving the SRAM to the south-east corner,
next to the CPRI pins on the east edge, halved it (O4); putting it back north
with the same pins doubled it (O5). A lower placement density made it worse
(O7). 200 um is the widest slice that four columns leave in the top's core at
1.6:1, so O6 became the outline (commit 1ed6e68), and the top moved to four
columns of two slices (commit 0427985).

Scan chains and hold
--------------------

The clock tree of the first O6 run needed 5,652 hold cells, and the kit's
delay cells (HB1 to HB4, freed for hold repair in commit a37a307) did not
lower the count. A trace of each hold cell to its launching flop showed 3,661
of 3,927 scan-input hold ends between two different clock branches: the
location-ordered chains mixed the transform's two step-gated corner turns
(2,048 flops each) with the rest of the core domain. Chains now run branch by
branch within a domain, with a lockup latch where a domain changes (commit
72f375b): 2,482 hold cells. Building the trees a second time in the shift
mode, where every domain hangs on scan_clk, brought it to 2,095.

Route R2
--------

R2 is the slice of commit 9d0c2b3 through ``make gds-slice``, 6 threads:

=====================================  ==============================
Figure                                 R2
=====================================  ==============================
placement, WNS at SS (ideal clocks)    +34.9 ps, TNS 0
core_clk register latency at SS        about 415 to 433 ps
hold cells after the tree              2,095 (3 in the functional mode
                                       repair, the rest with both modes)
setup after routing, SS                +16.0 ps (func), +1,844.6 ps (shift)
hold after routing, FF                 +10.0 ps (func), +8.9 ps (shift)
detailed-route violations              0
delay-line SRAM clock lead at SS / FF  53.7 / 12.5 ps
standard-cell utilization, routed      60%
=====================================  ==============================

The SRAM's lead at the fast corner stays below the planned 60 ps because its
clock pin can only move up to its branch's clock gate. The figures are from
``build/b2c_slice/reports/route_summary.txt`` and ``cts_sram.txt``; the
sign-off of the same layout is in ``first_signoff.rst``.
