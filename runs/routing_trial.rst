First clock tree and routing trial of the slice (R1)
====================================================

The placed slice of P4 (commit be4ea0f) was taken through the clock tree and
routing stages (``make cts-slice route-slice gds-slice``, 6 threads) to see
every class of problem early. The tree stage is clean; routing is not.

Clock trees at SS, after the tree stage:

=========  =======  ============  ========================  ===========
Clock      Sinks    Tree buffers  Register latency (ps)     Spread (ps)
=========  =======  ============  ========================  ===========
core_clk   9,921    614           247 to 491                90
lane_clk   2,298    147           137 to 300                64
cpri_clk   470      50            210 to 451                64
ring_clk   109      14            78 to 171                 36
=========  =======  ============  ========================  ===========

The SRAM's clock pin leads its 74 input registers by 57.2 ps at SS but only
20.9 ps at FF, because it hangs on its clock gate's output, which is already the
earliest net of its branch. About 5,800 hold buffers went in, mostly for the
shift mode, where all four trees run on ``scan_clk``. After the tree stage the
functional mode has +0.1 ps of setup slack at SS and +10.0 ps of hold at FF;
after global-route repair, +8.9 ps and +8.8 ps.

Global routing overflows on both vertical layers over about two thirds of the
die (total overflow 541,820, wire length 1.16 M um):

=====  =====
Layer  Usage
=====  =====
M2     41%
M3     136%
M4     39%
M5     135%
M6     22%
=====  =====

About 5,520 nets cross the middle of the slice against about 3,200 vertical
tracks across its 66 um width. The largest wire users are the transform's two
corner turns (about 75,000 um each) and the weighting unit (56,000 um). Trials
with M7, and with every layer up to M9, still overflowed. A forced detailed
route stopped after its first pass with 448,224 violations, so extraction
refused the layout and there is no routed timing. The trial GDS streams, with
the SRAM as an empty cell since the kit has no layout for it.

Cause and next step: a 66 um wide, 267 um tall slice puts most of its
connections across a narrow width. The slice outline, which follows the symbol
buffer column pitch, has to change before routing (a wider and shorter slice,
with the top's columns spaced to match), and the corner turns' wiring should be
looked at in the RTL. This is a floorplan decision for the first full pass; no
timing figure of the routed slice is claimed here.

Outline trials
--------------

To see how far the outline alone moves the overflow, the same slice RTL and
scripts were placed again with only the slice's width changed (the height
follows from 56% utilization) and globally routed straight after placement,
without a tree (commit b814ed7 with ``die_width`` edited in a scratch build,
not committed):

===================  ==========  ==========  ===============  ==================
Outline (um)         M3 usage    M5 usage    Total overflow   Die above 100%
===================  ==========  ==========  ===============  ==================
65.988 x 267.030     134.6%      135.5%      543,194          64%
99.954 x 175.230     92.8%       98.1%       227,756          --
131.976 x 132.570    80.4%       82.7%       80,817           44%
===================  ==========  ==========  ===============  ==================

Even a square slice leaves a hot spot of about 200% beside the delay-line SRAM,
and eight slices of 132 um no longer fit a top of 52% utilization at 1.6:1
(the row alone would be about 1,150 um wide). The slice's wiring has to come
down as well, so the first full pass starts with the transform's corner turns
and the SRAM's place, and then fixes the outline of both levels together.
Asking the placer for routability in addition gave the same placement.
