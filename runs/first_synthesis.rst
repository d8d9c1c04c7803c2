First synthesis and placement (P1)
==================================

The first complete RTL (commit 811ce35) synthesized far over size at both
levels, and the top missed timing by more than a period.

=====================  ===============  ============  ===============
Level                  Cells            Registers     Planned cells
=====================  ===============  ============  ===============
slice (flat)           88,492           16,054        28,000
transform alone        64,842           10,048        --
top (slices as boxes)  66,928           17,226        18,000
=====================  ===============  ============  ===============

Two causes stood out. The transform ran eight twiddle multipliers, eight
twiddle tables and two wide corner turns to finish a symbol within 3,000 cycles
of its last input, a bound that we had set far tighter than the schedule needs.
And every ASAP7 flop cost about three cells: the flop, which only has an
inverted output, an inverter to keep the RTL's polarity, and a gate for the
synchronous reset or the enable.

Fixes:

* The schedule model was rerun with a 6,500-cycle transform bound. The output
  latency window stays open at both paces (33,305 to 47,491 cycles at pace 16,
  44,767 to 48,730 at pace 23), so the transform was narrowed to two exact
  three-multiplication lanes, one shared table and a radix-8 stage of four
  outputs a cycle. It now finishes 6,301 cycles after the last sample, still
  bit-exact: 24,447 cells in place of 64,842.
* Data registers that are always written before they are read lost their
  reset, wide registers are held by clock gates, the deskew tracks its open
  frame as a run of words instead of 256 pending bits a lane, and the stored
  polarity alternates along the broadcast and in the memories so that fewer
  inverters are needed.

=====================  =========  ==========
Level                  Before     After
=====================  =========  ==========
slice                  88,492     49,241
top, own cells         66,928     36,836
=====================  =========  ==========

``WEIGHT_MULTIPLIERS`` stays at 1: the slice is already above the plan's
28,000 cells, and a second multiplier would move the design further from the
planned 242,000. The whole design comes to about 430,800 cells (8 x 49,241 plus
36,836), 1.8 times the plan; the sign-off's size bars (84,000 a slice, 54,000
for the top) hold.

The top's 1,381 ps miss in P1 came from the reset distribution and is taken up
in ``placement_timing.rst``.
