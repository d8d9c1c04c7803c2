Placement timing (P2 to P4)
===========================

The target for placement is a worst setup slack no worse than -47 ps (5% of the
period) at the SS corner, with scan flops, clock gates, 5% OCV and 3%
uncertainty, at both levels.

Top
---

P2 missed by 972.6 ps. The path ran from the single register that carried the
synchronized core reset to every top unit, placed near the reset pin on the
west edge, through 37 buffers to slice 7's ``core_rst_n`` pin on the east side::

    u_core_reset_stages.copies[7]/QN        96 ps
    ... 36 buffers ...                    1,783 ps
    u_slice7/core_rst_n                   slack -972.65 ps

The second worst path was the asynchronous input ``core_rst_n`` into the reset
synchronizer, which the placer had pulled 1.4 ns away from its pin towards the
synchronizer's 29 loads (slack -458 ps). Each domain's reset now goes through
three register stages after its synchronizer: one entry register, one for each
quarter of the die, and one for each slice or top unit. Each hop is at most
about 300 um, and every copy has the same depth. P4 meets with +27.3 ps.

Slice
-----

P2 missed by 69.7 ps inside the transform's twiddle multiplier, where synthesis
had built the sums from ripple chains of full-adder cells behind a register
with a 17.6 fF load::

    u_lane_a.k2_high[0]/QN                 145 ps
    10 x FAx1 carry                         ...
    u_lane_a.im_high[23]/D                 slack -69.69 ps

P3 keeps the full-adder cell out of synthesis: the same stage becomes a
majority-gate carry chain, and the worst path moves to the table's output
register into the pre-sum of the three-multiplication form (-50.6 ps, TNS
-0.28 ns). P4 adds setup repair right after global placement, which sizes and
buffers those few paths: +32.8 ps, TNS 0. The placed netlist of P4 is still
proved equal to the RTL (equivalence job, 24 s).

==========  ==========  ==========  ==========
Run         Slice WNS   Top WNS     Change
==========  ==========  ==========  ==========
P2          -69.7 ps    -972.6 ps   first placement of the narrowed RTL
P3          -50.6 ps    --          no full-adder cell
P4          +32.8 ps    +27.3 ps    setup repair at placement, reset tree
==========  ==========  ==========  ==========

Not yet checked: hold, clock skew and insertion, and everything after the
clock tree, since no tree is built.
