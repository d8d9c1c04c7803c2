Cells as placed (R7)
====================

``make cell-counts`` counts each routed level of run R7 by kind, beside the
library cells of its synthesized netlist. Kinds go by instance name, as the
flow names what it adds (``clkbuf_*``, ``trunk_*``, ``hold*``, ``input*``,
``rebuffer*`` and so on), and by cell for taps, fill and ties.

====================================================  ========  ========
Cells                                                 slice     top
====================================================  ========  ========
synthesis, library cells                              49,309    37,514
routed, library cells without taps and fill           60,559    175,475
of these, from synthesis (scan flops swapped in)      48,210    36,958
clock trees, trunks and clock port buffers            836       2,445
hold buffers                                          6,717     50,891
port buffers                                          1,020     678
repair buffers and resized copies                     3,768     84,492
scan lockup latches                                   3         2
tie cells                                             5         9
taps                                                  1,753     45,719
fill and decap                                        63,560    720,604
scan flops (among the synthesized cells)              12,791    14,695
====================================================  ========  ========

Whole design, eight slices and the top: 431,986 cells from synthesis and
659,947 routed library cells without taps and fill. The top's repair buffers
are mostly placement's (56,800 ``rebuffer`` cells by the end of placement),
which buffer the broadcast, the symbol ports and the deskew's long wires
across a die of 880 by 551 um.

Hold buffers
------------

For each chain of hold buffers the script finds the worst hold path through
it in each mode at SS and FF, and takes the delay of every hold buffer on
that path off the slack. A mode needs the chain where the slack would then be
below zero.

=====================================  ========  ========
Hold buffers                           slice     top
=====================================  ========  ========
needed in the functional mode only     244       24
needed in the shift mode only          1,842     1,148
needed in both modes                   1,207     5,313
needed in neither mode                 3,424     44,406
ending at a scan input                 2,451     24,170
ending at a register's data input      3,497     13,585
ending in logic before a register      519       10,891
ending at an SRAM input                38        234
ending at a slice input                --        2,011
ending at an output port               212       --
after the tree stage                   4,331     12,411
after routing                          5,662     31,012
after the ECO stage                    6,717     50,891
=====================================  ========  ========

The slice's routing trial R1 put in about 5,800 hold buffers, mostly for the
shift mode, where its four trees then ran on ``scan_clk`` unbalanced (Routing
trial). Since R2 the trees below the root muxes are built again from
``scan_clk``, so the domains meet in the shift mode as they do in the
functional one. Now 3,049 hold buffers serve the shift mode, 1,842 of them for
it alone, and 2,451 of all the slice's hold buffers end at scan inputs. Both
modes run the same trees below the root muxes, so a data path that needs hold
delay in one mode often needs it in the other, which gives the 1,207 in both.

Most hold buffers, 3,424 in the slice and 44,406 in the top, sit on paths
that meet hold at both corners in both modes without any hold buffer on the
routed wires. Each stage's repair put more in (see the last three rows),
working on estimated wires and keeping its margin of 10 ps. As a spot check on
R6, 31 such chains of the top (110 buffers) were removed in a scratch session:
their endpoints' worst hold slack went from +47.2 to +4.6 ps at FF and stayed
positive in every scene. Taking these buffers out would save area and power
but needs an ECO of its own with a fresh hold repair; it is not done.

``make cell-counts`` on the release layout R9 (inside ``make signoff`` on
commit 0f50a78) gives the same counts at both levels, except the top's fill
and decap cells, 720,516 against R7's 720,604, which moved with R8's swap of
delay cells for buffers in the trees of the case-held inputs.

R11, the layout of the new clock trees
--------------------------------------

``make cell-counts`` on R11 (scratch build of commit fa8e1f5), with the hold
buffers that each stage's repair reports putting in:

=====================================  ========  ========
Cells                                  slice     top
=====================================  ========  ========
routed, library cells without taps     60,430    178,701
and fill
clock trees, trunks and clock port     833       1,969
buffers
hold buffers                           6,589     46,857
needed in the functional mode only     291       761
needed in the shift mode only          2,621     4,429
needed in both modes                   512       3,681
needed in neither mode                 3,165     37,986
ending at a scan input                 2,267     18,731
ending at a register's data input      3,407     17,308
ending in logic before a register      699       8,304
ending at an SRAM input                40        113
ending at a slice input                --        2,401
ending at an output port               176       --
put in at the tree stage               4,150     11,270
put in at routing                      1,394     23,535
put in at the ECO stage                1,056     12,041
=====================================  ========  ========

Against R9 the slice has 128 hold buffers fewer and the top 4,034 fewer. The
top's routing stage puts in about 4,700 more than R10's for the 50 ps of
hold margin on the paths into the slices (``flow/margins.tcl``), and the
slice inputs' chains (2,401) are where those end. The script counts the
copies of the core_clk mux, the padding buffers before them and the SRAMs'
own clock buffers (about 60 cells) among the repair buffers, since it goes
by instance name and knows only the earlier prefixes. The 37,986 top hold
buffers that neither mode needs stay as R9's 44,406 did (Hold buffers above).

R13, the signed-off layout
--------------------------

``make cell-counts`` inside ``make signoff`` on commit dc59f82 (R13), with
the hold buffers that each stage's repair reports putting in:

=====================================  ========  ========
Cells                                  slice     top
=====================================  ========  ========
synthesis, library cells               49,309    37,494
routed, library cells without taps     60,430    178,169
and fill
clock trees, trunks and clock port     833       1,732
buffers
port buffers                           1,020     801
repair buffers and resized copies      2,944     90,957
hold buffers                           6,589     48,056
needed in the functional mode only     291       157
needed in the shift mode only          2,628     4,151
needed in both modes                   505       4,461
needed in neither mode                 3,165     39,287
ending at a scan input                 2,267     19,505
ending at a register's data input      3,407     15,444
ending in logic before a register      699       7,742
ending at an SRAM input                40        2,031
ending at a slice input                --        3,334
ending at an output port               176       --
put in at the tree stage               4,150     16,133
put in at routing                      1,394     23,392
put in at the ECO stage                1,056     10,983
=====================================  ========  ========

The slice is R11's. The top's netlist is R12's (synthesized against the
slice's new views, 37,494 cells against 37,514), so its counts differ from
R11's by more than the ECO change: 1,199 hold buffers more in all, and the
shift mode now needs about 4,150 where R11 needed 4,429 (the scan inputs'
hold cells that R12's ECO had made buffers stand again). Whole design: 8 x
60,430 + 178,169 = 661,609 routed library cells without taps and fill, as
the SLVT check counts them. The 39,287 top hold buffers that neither mode
needs are the power ECO that is still open (README, Open items).

R14, the layout of the repaired RTL
-----------------------------------

``make cell-counts`` on R14 (commit 9b9af2d's layout, views at 5168eb1),
with the hold buffers that each stage's repair reports putting in:

=====================================  ========  ========
Cells                                  slice     top
=====================================  ========  ========
synthesis, library cells               49,478    37,375
routed, library cells without taps     59,075    166,205
and fill
clock trees, trunks and clock port     874       2,018
buffers
port buffers                           1,019     658
repair buffers and resized copies      3,529     80,819
hold buffers                           4,762     45,500
needed in the functional mode only     278       1,086
needed in the shift mode only          979       4,606
needed in both modes                   285       4,424
needed in neither mode                 3,220     35,384
ending at a scan input                 2,382     17,772
ending at a register's data input      1,956     18,565
ending in logic before a register      162       5,493
ending at an SRAM input                54        384
ending at a slice input                --        3,286
ending at an output port               208       --
put in at the tree stage               4,177     10,422
put in at routing                      1,293     27,594
put in at the ECO stage                2,006     8,544
taken off the core inputs (ECO)        2,714     --
=====================================  ========  ========

The slice has 1,827 hold buffers fewer than R13: the ECO stage took the
tree stage's 2,714 chain buffers off its core inputs and its repair put back
what the routed timing needed. Whole design: 8 x 59,075 + 166,205 = 638,805
routed library cells without taps and fill, as the SLVT check counts them.
The 35,384 top hold buffers that neither mode needs are the power ECO that
is still open (README, Open items).

R15b, with the setup margin from the slices
-------------------------------------------

``make cell-counts`` on R15b (commit e684555). The slice is R14's, byte for
byte, so only the top is given. The tree stage's count is R15b's own; the
routing stage was R15's and was not run again.

=====================================  ========  ========
Cells                                  R14 top   R15b top
=====================================  ========  ========
routed, library cells without taps     166,205   170,259
and fill
clock trees, trunks and clock port     2,018     2,017
buffers
port buffers                           658       629
repair buffers and resized copies      80,819    87,069
hold buffers                           45,500    43,344
needed in the functional mode only     1,086     864
needed in the shift mode only          4,606     4,545
needed in both modes                   4,424     4,462
needed in neither mode                 35,384    33,473
ending at a scan input                 17,772    16,489
ending at a register's data input      18,565    18,500
ending in logic before a register      5,493     5,091
ending at an SRAM input                384       263
ending at a slice input                3,286     3,001
put in at the tree stage               10,422    9,613
put in at routing                      27,594    24,306
put in at the ECO stage                8,544     10,281
=====================================  ========  ========

The setup margin on the registers that the slices reach first costs 6,250
more repair buffers and resized copies, and the top has 2,156 hold buffers
fewer. Whole design: 8 x 59,075 + 170,259 = 642,859 routed library cells
without taps and fill, as the SLVT check counts them.

R16, both levels from synthesis
-------------------------------

``make cell-counts`` on R16 (commit 6f435ab), the layout of the mended BFP
expander, built from an empty build folder.

=====================================  ========  ========
Cells                                  slice     top
=====================================  ========  ========
synthesis, library cells               49,551    37,663
routed, library cells without taps     59,732    164,889
and fill
of these, from synthesis               48,659    37,261
clock trees, trunks and clock port     837       1,963
buffers
port buffers                           1,019     676
repair buffers and resized copies      4,119     84,779
hold buffers                           5,090     40,200
needed in the functional mode only     263       504
needed in the shift mode only          939       3,088
needed in both modes                   520       1,817
needed in neither mode                 3,368     34,791
ending at a scan input                 2,574     17,242
ending at a register's data input      2,108     14,560
ending in logic before a register      209       5,351
ending at an SRAM input                28        306
ending at a slice input                --        2,738
ending at an output port               171       3
scan lockup latches                    3         2
tie cells                              5         8
taps                                   1,753     45,719
fill and decap                         64,777    724,271
scan flops                             12,825    14,698
=====================================  ========  ========

Whole design: 8 x 59,732 + 164,889 = 642,745 routed library cells without
taps and fill, as the SLVT check counts them, and 8 x 49,551 + 37,663 =
434,071 from synthesis.
