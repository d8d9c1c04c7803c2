Sign-off of the new clock trees (R13, S19 and S20)
==================================================

Layout R13
----------

R13 is R12 (``runs/clock_budget.rst``) with two changes in the ECO stage,
both made for the misses of a sign-off trial on R12's top:

* **Wires along the slices' edges.** No rows lie over a slice, so
  ``repair_design`` found no place for a repeater on the nets that run along
  the slices' north and south edges. The scan inputs from the west pins to
  the far slices kept 437 um of such wire behind one ``BUFx24``: the flow read
  515 ps of slew at ``input622/A`` and sign-off 581 ps, against 320. The ECO
  stage now puts a buffer at the point of a row nearest the middle of each
  such wire whose end is over 250 ps (four fifths of the limit, as sign-off
  read up to 18% more slew on these wires than the flow), and repairs again.
  On R13 it put three buffers in the channel at x = 225.6 um
  (``input617/A``, 338 ps; ``input619/A``, 313 ps; ``input622/A``, 515 ps),
  and the worst slew in the flow fell to 198.8 ps.
* **Hold cells of the scan inputs.** At the top the step that turns delay
  cells into buffers in the trees of case-held inputs also took the scan
  inputs, which are data in the shift mode. It had made the hold cell
  ``hold129671`` (``HB4xp67``) on ``scan_in[6]`` a ``BUFx2``, and sign-off's
  shift hold at FF missed by 1.4 ps from ``scan_in[6]`` to
  ``u_slice1/scan_in[2]``. The step now takes ``test_mode`` and ``scan_en``
  alone at both levels. The flow's hold at FF after the ECO went from +5.9
  to +15.8 ps.

The slice did not change: its ECO stage ran again with the new script and
wrote the same database, and its views stayed byte-equal. Only the top's
timing models changed among the committed views.

A scratch build of commit 385d3b9 (the views commit dc59f82 adds nothing to
the flow) judged the layout before the record run. Its flat check passed in
both modes at SS, TT and FF, and a sign-off trial on its top (``signoff run
signoff/b2c_top.toml --only slack,electrical,clocks``) passed all three:

::

    PASS  electrical   13 of 13 items passed, 1296 s
    PASS  slack        45 of 45 items passed, 1299 s
    PASS  clocks       13 of 13 items passed, 3146 s
    figures: period_ns=0.94118 setup_slack_ns=0.042131 hold_slack_ns=0.014923

The record run (``make signoff``)
---------------------------------

``make signoff`` ran on commit dc59f82 in a fresh worktree whose ``build/``
was an empty folder, at six threads. It synthesized and laid out both
levels in 18.5 minutes (R13), wrote the hand-off views and pin orders,
signed off the slice (S19, 34 minutes) and the top (S20, 8,307 s), both with
``--record``, and then ran every check of our own with its broken input.
The sign-off trial above ran beside it for its first 52 minutes, which
slowed S19 and the first part of S20.

R13's routed DEFs have the same SHA-256 as the scratch build's
(``2ae49912...`` for the slice, ``2a675572...`` for the top), and every
hand-off view that is committed under ``views/`` equals the one that R13
built (``rebuilt``, 7 of 7 at both levels).

S19, the slice::

    PASS  rebuilt      7 of 7 items passed, 8 s
    PASS  electrical   13 of 13 items passed, 294 s
    PASS  slack        45 of 45 items passed, 307 s
    PASS  routing      5 of 5 items passed, 645 s
    PASS  clocks       19 of 19 items passed, 1449 s
    PASS  mutants      2 of 2 items passed, 1750 s
    PASS  ir           2 of 2 items passed, 2200 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS b2c_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record

S20, the top::

    PASS  rebuilt      7 of 7 items passed, 12 s
    PASS  electrical   13 of 13 items passed, 2152 s
    PASS  slack        45 of 45 items passed, 2164 s
    PASS  clocks       13 of 13 items passed, 3999 s
    PASS  drc          3 of 3 items passed, 4203 s
    PASS  lvs          7 of 7 items passed, 4965 s
    PASS  ir           2 of 2 items passed, 5686 s
    PASS  routing      5 of 5 items passed, 8307 s
    PASS  levels       1 of 1 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS b2c_top: 30 passed; not applicable: frozen, antenna, faults, record

Items of S20 beside their limits:

::

    slew/func/SS      0 pins over; worst crossing211789/A 0.2084 ns (at most 0.32)
    setup/func/SS     0.042131 ns, gen_lane[1].u_deskew.dropped_count[7] to failed_count[26]
    hold/func/SS      0.040441 ns, inside gen_lane[2].u_symbol_port's read_complement
    port_skew/func/SS/core_clk  0.0092124 ns (at most 0.047059), 0 of 6 port registers over
    slew/func/TT      25.828 ps (at most 60) on the clock pins; 0 of 14703 pins over
    drop/VDD          1.4117 % (at most 2), 9.88 mV at regpad_core_clk103917 (396.117, 275.13)
    drop/VSS          1.4446 % (at most 2), 10.1 mV at regpad_core_clk103917 (396.117, 275.4)
    total             408.9 mW on the run test=workload, mode func, corner TT

``crossing211789`` is one of the ECO's new buffers in the channel.

================================  ====================  ====================
Figure                            S19, slice            S20, top
================================  ====================  ====================
setup slack (worst item)          +24.5 ps              +42.1 ps
hold slack (worst item)           +10.3 ps              +14.9 ps
timed endpoints                   52,184                89,076
static IR drop (worst rail)       0.44%                 1.44%
power, TT, workload run           14.07 mW              408.9 mW
coverage, lines / branches        99.6% / 98.6%         99.2% / 97.6%
mutants, all / control            100% / 80%            86.7% / 85%
core_clk port skew at SS          10.9 ps (limit 47.1)  9.2 ps (limit 47.1)
worst slew at SS                  --                    208 ps (limit 320)
routed library cells (placed)     60,430                178,169
================================  ====================  ====================

The figures went to ``runs/signoff.csv``. Against S14 and S15 (release
1.0) the top's setup slack fell from +80.0 to +42.1 ps: the new trees put
the slices' ``core_clk`` later against the top's registers on the broadcast
paths. Its IR drop rose from 0.79% to 1.44%, with the worst point among the
padding buffers of the ``core_clk`` parts in the die's middle.

Checks of our own
-----------------

Every check of our own in ``make signoff`` passed on R13 and failed on its
broken input. The flat check of the top with its eight slices, at SS, from
``build/flat_timing/ss_func.log``:

::

    PASS setup: worst slack 18.7 ps
    PASS hold: worst slack 29.5 ps
    INFO core_latency: core_clk at the top registers from 507.0 to 563.5 ps
    INFO core_latency: core_clk at the slices registers from 552.2 to 593.5 ps
    PASS core_skew: 86.5 ps over 93763 registers (14403 top, 79360 slices)
    PASS core_insertion: 593.5 ps from the port to u_slice6/u_ifft.u_sched.queue_address[1][9]$_DFFE_PP_/CLK, limit 595
    INFO cpri_latency: cpri_clk at the slices registers from 482.5 to 535.2 ps
    PASS cpri_skew: 60.0 ps over 3915 registers (171 top, 3744 slices)
    PASS cpri_insertion: 535.2 ps from the port to u_slice0/u_delay_line.mem_write_data[41]$_SDFFE_PP0P_/CLK, limit 595
    SKIP clock_slew: the SDC sets no slew limit on clock paths; worst slew 269.6 ps at an SRAM's clock pin

At TT ``core_clk`` insertion is 449.9 ps and at FF 369.5 ps; hold at FF is
+10.7 ps in both modes. ``clock_slew`` is skipped because the constraints set
no slew limit on clock paths; sign-off's own clock-pin slew limit (60 ps at
TT) passes (above).

Pictures
--------

.. image:: ../doc/layout_top.png
   :width: 600
   :alt: routed top of R13 with its eight slices in four columns of two

The routed top of R13 (``make doc/layout_top.png``): the eight slices in
four columns of two, each slice's four symbol buffers beside it, and the
middle band with the deskew SRAMs and the two weight banks.

.. image:: ../doc/clock_trunk_top.png
   :width: 600
   :alt: the core_clk trunk of R13 from the south pin to the eight slice pins and the root mux copies

The ``core_clk`` trunk of R13 (``make doc/clock_trunk_top.png``), drawn
byte-equal to R12's: from the pin to the die's middle, the H-tree of
0.160 um wires to the slices' clock pins, and the legs to the nine copies of
the root mux. The routed slice is ``doc/layout_slice.png``, unchanged since
R12.

Release runs
------------

``make release`` (``signoff run signoff/NAME.toml --release`` at each level,
without ``--record``) runs on commit e9dd1d4, which adds S19's and S20's
record and the documents to dc59f82, in the record run's build folder. The
continuous-integration run of e9dd1d4 (``.ci/run`` on a clean clone with an
empty HOME) passed beside it in 41 minutes.

S21, the slice, 2,595 s::

    PASS  rebuilt      7 of 7 items passed, 8 s
    PASS  coverage     23 of 23 items passed, 369 s
    PASS  slack        45 of 45 items passed, 493 s
    PASS  clocks       19 of 19 items passed, 1846 s
    PASS  mutants      2 of 2 items passed, 2083 s
    PASS  ir           2 of 2 items passed, 2595 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS b2c_slice: 30 passed; not applicable: frozen, antenna, levels, faults

S22, the top, 7,780 s, reading S21 for its ``levels`` check::

    PASS  rebuilt      7 of 7 items passed, 10 s
    PASS  electrical   13 of 13 items passed, 2276 s
    PASS  slack        45 of 45 items passed, 2292 s
    PASS  drc          3 of 3 items passed, 4169 s
    PASS  clocks       13 of 13 items passed, 4439 s
    PASS  lvs          7 of 7 items passed, 5383 s
    PASS  routing      5 of 5 items passed, 7780 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS b2c_top: 31 passed; not applicable: frozen, antenna, faults

``make release`` took 173 minutes in all and exited 0. Every recorded figure
equals its record at both levels. e9dd1d4 is tagged ``release-1.1``.
