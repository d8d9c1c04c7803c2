Shift mode across the hierarchy (R6)
====================================

Flat timing of run R5 showed shift-mode hold misses of -843.1 ps (SS) and
-493.2 ps (FF) where slice outputs meet the top's registers. Run R6 (flow of
commit 62a9f26, slice layout unchanged from R4) removes them. This record
gives the paths, the cause and the fixes.

The paths
---------

The worst hold paths of R5's shift mode ended at two kinds of register:

* ``gen_lane[k].u_symbol_port.write_data[*]``, the symbol ports' write
  registers behind the slices' ``sbuf_wr_data`` outputs. They are scan flops
  (SDFHx1), as every register is except the reset synchronizers. While the
  chains shift they take their scan input, so the check on their D pin does
  not bite during the shift itself, but the same path is live in the capture
  cycle, when ``scan_en`` is low and ``scan_clk`` still clocks every register.
  The miss was therefore real.
* ``u_sliceN/u_lane_reset.stage1`` and ``stage2``, the lane reset
  synchronizer behind the top's ``laneN_rst_n`` (a removal check). These are
  asynchronous-reset flops and no scan flops, as the specification allows for
  the reset synchronizers.

From R5's flat report (SS, shift mode)::

    711.5 ^ u_slice1/u_ifft.write_complement[139]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    850.8 v gen_lane[1].u_symbol_port.write_data[139]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
   1692.6 ^ gen_lane[1].u_symbol_port.write_data[139]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   -843.1   slack (VIOLATED)

The top's capture clock came 1.0 ns after the slice's launch clock.

The cause
---------

The capture clock path ran from the ``scan_clk`` port through 24 buffers named
``rebuffer*`` before it reached the top's root mux. Placement had strung 63
such buffers, up to 33 deep, on ``scan_clk``: timing-driven global placement
and the repair after it take a clock net for data where the constraints that
placement reads give it no clock, and the functional constraints hold
``scan_clk`` low. The tree builder later built its trees below the end of
these chains, so the top's registers sat 1.2 ns behind the slices' in the
shift mode.

The slices' timing views could not show it either. They carried the
functional mode only, so ``scan_clk`` was a plain input of the slice with no
latency and no arcs. The top's tree balanced nothing against the slices in
the shift mode, and the top's hold repair and sign-off saw no check at the
slice pins.

The fixes
---------

* Placement keeps every clock port's net and ``scan_clk``'s from its own
  buffers and from repair (``flow/place.tcl``). ``scan_clk`` now leaves
  placement with its 14 loads, the 8 slice pins and 6 root-mux pins.
* Each level's timing view joins two models, each written in a session of its
  own from one mode's constraints: the functional model, and from the shift
  model the ``scan_clk`` pin with its clock tree path arcs (300 to 415 ps
  inside the slice at SS) and every arc against ``scan_clk``
  (``flow/merge_models.py``, 2,056 arcs in the slice's SS view). A first try
  wrote one model from merged constraints, and the functional file's port
  exceptions then reached ``scan_clk`` too. The slice's lane reset had no hold
  arc against ``scan_clk``, and flat timing found a -160 ps removal miss that
  the view did not show.
* The top's flow, its sign-off and the hand-off views all read the joined
  views, so the shift pass of the tree builder now balances the top's
  registers against the slices' internal latency. In R6 the top's registers
  sit 868 to 1,012 ps from the port at SS in the shift mode (mean 922 ps), and
  the slices' 886 to 967 ps (mean 935 ps).
* The flat check counts a top port's budget from the top's own registers, as
  the top's sign-off does (specification and plan, "Timing budgets"). It had
  counted from the mean over all 94,000 core registers, slices included (711
  ps at SS against 660 ps over the top's own).
* slot_strobe's first registers lost the extra clock buffer of R4 and R5. With
  the shift tree clean it was no longer needed, and it alone made them the
  latest core_clk registers (751 ps at SS), which set the core skew.

Results
-------

From ``make flat-timing`` on R5 (commit 4bcaa15) and R6 (commit 62a9f26):

=====================================  ==============  ==============
Figure                                 R5              R6
=====================================  ==============  ==============
shift hold, SS / FF                    -843.1 / -493.2 +29.1 / +10.8
functional setup, SS                   -23.8           +15.9
slot_strobe setup, SS functional       -23.8           +73.4
slot_strobe hold, SS / FF shift        --              +56.0 / +35.8
core_clk skew, SS (limit 100)          115.5           94.2
core_clk insertion, SS (limit 595)     742.6           736.5
cpri_clk insertion, SS (limit 595)     660.6           649.7
cpri_clk skew, SS                      61.8            49.6
buffers on scan_clk before the tree    63              0
top after ECO, setup / hold            +39.0 / +10.1   +55.4 / +14.3
=====================================  ==============  ==============

The worst shift hold of R6 lies inside a slice, on a scan input, and equals
the slice's own. At TT every clock target passes (core_clk insertion 562.3
ps, skew 80.2 ps), and at FF too (467.7 ps, 75.8 ps). Setup and hold pass in
both modes at SS, TT and FF.

The fourth clock attempt
------------------------

The trunk's H-tree gave each branch of a split a buffer of its own where it
leaves. Taking those out was expected to save about 50 ps to each slice pin
(three splits of about 22 ps less the extra load). At the tree stage the
slices' registers came out 42 ps later instead (749.2 against 707.1 ps before
padding, SS, estimated wires), because one repeater then drives the first
segments of both legs. The change was not routed. Even with the gain, the top's
own registers (642 to 737 ps at SS, under one tree of 14 levels below the
root mux) and the slices' 331 ps inside would keep core_clk insertion above
595 ps at SS, so the miss stands in ``signoff/pending``.
