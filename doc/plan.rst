Beamspace-to-CPRI converter: specification and plan
===================================================

The converter takes eight beams of NR uplink frequency-domain data, one on each
25GBASE-R lane, and produces eight antenna streams of time-domain 32-bit I/Q for
the CPRI framers. Each lane carries eCPRI U-plane packets with block-floating-point
(BFP) PRBs of one beam. Eight lane slices parse and expand their lane, the top
aligns the eight beams and broadcasts each subcarrier as an eight-beam vector, and
every slice weights that vector with its own antenna's row, runs a 4,096-point
inverse transform, reinserts the cyclic prefix and delays its stream to the CPRI
frame. The block is built in ASAP7 for a 1.0625 GHz core clock. A fronthaul
gateway carries four of them, one per sector.

What is seen at the ports and in the registers, with the exact arithmetic, is in
the interface specification (``doc/interface.rst``). This page derives the rates,
sizes and margins behind it and plans the floorplan, clocks and power. The reference
model in ``model/`` follows both.

Levels
------

=============  ===============================  =====================================  ===========
Level          Contents                         SRAMs                                  Routing
=============  ===============================  =====================================  ===========
``b2c_slice``  lane side, weighting, transform  1 x 256x64 (delay line)                M1 to M6
               engine, output reader, CPRI
               side, ring node
``b2c_top``    8 slices, deskew, release,       8 x 256x64 (deskew), 2 x 256x256       M1 to M7
               broadcast, weight banks,         (weights), 32 x 256x256 (symbol
               symbol ports, timing, ring       buffers)
=============  ===============================  =====================================  ===========

``b2c_slice`` is one hardened partition placed eight times (``u_slice0`` to
``u_slice7``), in four columns of two with the even lanes in the south row. Its one parameter,
``WEIGHT_MULTIPLIERS``, sets the complex multipliers of the weighting row: 1 takes
one vector per 8 core cycles and 2 one per 4.

Rates
-----

A lane delivers one 64-bit block per lane cycle at 390.625 MHz. The carrier has
273 PRBs (3,276 subcarriers) at 30 kHz. A slot is 0.5 ms and holds 14 symbols,
so 28,000 symbols a second need 91.7 million vectors a second, which is 69% of one
vector per 8 core cycles (132.8 million). One complex multiplier per slice is
therefore enough, and ``WEIGHT_MULTIPLIERS`` stays at 1 unless the cell count asks
for 2 (see Sizing).

A PRB of width W takes 3W + 1 bytes for 12 resource elements, so a lane at full
rate brings up to 3.84 REs a cycle (W = 8). The expander handles 4 REs (two
sample pairs) a lane cycle, which is 1.56 G samples a second, and the slice sends
one pair a core cycle (2.125 G samples a second) to the top. The ingress FIFO
therefore only spans the crossing and never fills behind a frame.

At the output, a symbol of 4,096 samples and its prefix (288 samples, or 352 for
symbol 0 of a slot) leaves at 122.88 Msps, one sample every 2 CPRI cycles and
every 8.65 core cycles. A slot is 61,440 samples, 122,880 CPRI cycles and 531,250
core cycles exactly.

Release pace and deskew capacity
--------------------------------

The release is timed, because a lane can't be held off and one lost frame must not
stop eight antennas. Subcarrier ``k`` of symbol ``s`` leaves at
``T(s) + REL_OFFSET + floor(k x REL_PACE / 2)`` core cycles after the slot start.
A deskew memory holds 512 samples, so the skew it absorbs depends on the pace:

==========  ================  ===================  ======================
REL_PACE    cycles per subc.  2 us of skew         largest frame that fits
==========  ================  ===================  ======================
16          8                 266 samples          19 PRBs (228 samples)
23          11.5              185 samples          26 PRBs (312 samples)
==========  ================  ===================  ======================

The last column keeps 100 ns (about 9 positions at pace 23) for a frame's FCS
result to travel from the lane pins to the deskew memory.

A full symbol at pace 23 takes 37,674 core cycles, which still fits the shortest
symbol of 37,906 cycles. The reset value of ``REL_PACE`` is therefore 23. Pace 16
(one vector per 8 cycles) is the fastest the slices take and is what the workload
run uses to measure throughput.

Symbol buffers and schedule
---------------------------

A symbol of 4,096 samples fills one set of two 256x256 buffers (512 words of
eight samples). Symbols alternate between the two sets of a slice. The input is a
read-modify-write per sample, because the buffers have no write mask: 3,276
samples take 6,552 accesses. Pass 1 reads and writes 8 words for each of 64
columns, pass 2 reads and writes 8 words for each of 128 blocks, and the output
reads 512 words and the prefix words again. That is about 10,200 accesses a
symbol against 37,907 cycles, so one read and one write port a slice is ample.
The transform runs in the set that is not being written, while the input and
the output use the other set, so a read and a write in one cycle always address
different buffers.

Time from a symbol's nominal start to its first output sample:

* the release ends ``REL_OFFSET`` + 26,208 cycles (pace 16) or + 37,674 (pace 23)
  after the symbol starts,
* the transform finishes within 6,500 cycles of the last input sample,
* the output must start after that, and
* it must not lag so far that the next symbol in the same set overwrites words
  it has not read yet.

At pace 23 the release takes nearly a whole symbol, so the next use of a set
starts its input while the output of the previous use still has several hundred
samples to send. The swapped map makes this safe: the input's first bins (FFT bins
2,458 upwards, that is ``k2`` from 38, rows 4 and 5) land on physical words whose
``c_lo`` is 4 or 5 in the swapped map, while the output reads the words with
``c_lo`` of 6 and 7 last (time samples from 3,072 on). The next use goes back to
the plain map, where the input's rows 4 and 5 meet the swapped output's last
rows 6 and 7. The input reaches the conflicting words only about 13,000 cycles
after it starts, long after the output has finished. The schedule model
(``model/schedule.py``) checks this for the worst case (full carrier, long-prefix
symbol, 2 us of beam skew, lanes at +100 and -100 ppm) and gives the range of
output latency, counted from ``REL_OFFSET`` after a symbol's nominal start to its
first output sample, that keeps both rules:

==========  ===============  ================
REL_PACE    lowest (cycles)  highest (cycles)
==========  ===============  ================
16          33,305           47,491
23          44,767           48,730
==========  ===============  ================

Without the swapped map the range at pace 23 is empty: the model then reports a
word of symbol 2 written before symbol 0's output has read it.

The 6,500-cycle bound sets the transform engine's width. A symbol needs 12,288
twiddle products, about 10,400 of them non-trivial, and 16,384 radix-8 outputs.
Two complex multiplier lanes and a radix-8 stage that gives four outputs a cycle
finish a symbol 6,301 cycles after its last input sample at either pace, where
eight lanes would take 2,707 cycles for nearly three times the cells.

Clocks and modes
----------------

=================  ===========  ==============  ============================================
Clock              Period       Source          Reaches
=================  ===========  ==============  ============================================
core_clk           941.18 ps    south, centre   top and every slice, SRAMs included
lane_clk0..7       2,559.74 ps  south, under    its own slice only (pin ``lane_clk``)
                                its slice
cpri_clk           4,069.01 ps  north, centre   top CPRI timing and every slice
ring_clk           10 ns        west            top ring node and every slice
scan_clk           5 ns         west            every register in the shift mode
=================  ===========  ==============  ============================================

The lane period is 390.625 MHz plus 100 ppm. The functional clocks are
asynchronous to each other. Setup uncertainty is 3% of each period and hold
uncertainty 8 ps, with 5% OCV on cells and nets and 10% on the SRAMs, which have
only a typical view. The modes are ``func`` and ``shift``. In ``shift``,
``test_mode`` and ``scan_en`` are 1, a clock mux at each clock root of each level
selects ``scan_clk`` and every clock gate is held open.

Crossings
---------

Every crossing lies in a slice, a ring node or the top's timing and reset units.
Each slice has two Gray FIFOs (ingress lane to core, egress core to CPRI) with a
pointer bus each way, so there are four Gray buses a slice and 32 in all. Each
pointer bit goes from its launch register straight to a two-stage synchronizer.
The constraints bound these paths with ``set_max_delay -ignore_clock_latency`` of
700 ps and no hold check, and the layout keeps launch and synchronizer registers
together so that the bits stay within 300 ps of each other. Ring registers reach
other domains only through a request and acknowledge handshake with the data held
stable.

Resets
------

There is one reset a domain, active low. The core, CPRI and ring resets are
synchronized once in the top, by their pins on the west edge, and reach all
eight slices and every unit of the top through three register stages of their
own domain: one entry register, one for each quarter of the die and one for
each slice or unit. Each stage covers at most about 300 um, the copies are
equal in depth, so every slice and unit leaves reset in the same cycle, and the
slices' core, CPRI and ring reset pins are synchronous inputs. A lane reset goes to
its slice and is synchronized there. Datapath registers use the synchronized
reset synchronously, so every register except the reset synchronizers can become
a scan flop (ASAP7's scan flops have no asynchronous reset).

A reset of one domain alone flushes both ends of every FIFO that touches it. The
flush reaches the other side through a synchronizer of two cycles of the slowest
clock involved: 2 x 4.07 ns for the egress FIFO, 2 x 2.56 ns for the ingress FIFO
and 2 x 10 ns for a ring handshake. A minimum reset length of 100 ns covers the
longest of these, 20 ns, with a margin for the reset stages in the top and the
stream restart, so it is the minimum for every reset.

Each FIFO flushes through a handshake, so that the reader never sees an entry
or the write pointer change under it. The writer stops at its flush request and
raises ``flush_pending``. The reader stops at its own request, raises
``read_hold`` and holds its pointer at 0. It also raises ``read_hold`` while
it sees ``flush_pending``, so a request that the reader's own synchronizer
missed still completes the handshake. The writer clears its pointer and the
entries only while it sees ``read_hold``, and the reader lets go once
``flush_pending`` has fallen and the cleared write pointer has crossed. A
handshake takes at most four CPRI and four core cycles (20 ns) for a CPRI
reset, which the 100 ns minimum covers. After a lane reset the lane
reset synchronizer releases at the 2nd lane edge after the pin rises, the
parser takes blocks from the 3rd, and the handshake lets the ingress FIFO take
writes from the 6th or 7th, depending on the phase of the core clock. The
first entry of a frame whose start block comes on the 4th edge is written at
the 15th edge at the earliest (8-bit mantissas, no VLAN tag).

CPRI alignment
--------------

The eight streams must start in the same CPRI cycle, because a one-sample offset
between antennas is a phase error that no programmed delay removes. The top's
CPRI timing unit therefore synchronizes the slot strobe into ``cpri_clk`` once.
Because ``core_clk`` and ``cpri_clk`` are asynchronous, successive synchronized
strobes arrive 122,879, 122,880 or 122,881 cycles apart, so restarting from each
would shift the sample cadence. The first strobe after the CPRI reset starts a
free-running counter of 122,880 cycles instead, and later strobes only check it.
``cpri_start`` goes to all slices through equal register stages, and each slice
starts its slot a fixed 8 cycles later from an egress FIFO that its core side has
already filled, never on FIFO not-empty.

Floorplan
---------

The die is a wide rectangle near 1.6:1. The eight slices stand in four columns
of two, with plain channels of 10.8 um between columns. Lanes 0, 2, 4 and 6 take
the south row and lanes 1, 3, 5 and 7 the north row, so that each column serves
the two lanes whose pins lie under it, lane order running west to east along
the south edge and the CPRI outputs in the same order along the north edge. The
north row is mirrored (MX), so that every slice faces the middle of the die with
its north edge, which carries the broadcast, the beam word and the symbol-buffer
buses. Right beside that edge lie the slice's four symbol buffers in two facing
pairs. The left SRAM of a pair is mirrored (MY) so that both face a channel in
the middle of the pair, where the symbol port's registers sit. The middle band
between the two rows of symbol buffers holds each column's two deskew SRAMs at
the column's centre, the release register and the two weight banks at the die's
centre, and the broadcast pipeline along the band.

A slice is wide and low (about 200 x 88 um). Most of its wires run north and
south between its north-edge pins and the transform, so it is as wide as four
columns allow. A first slice of 66 x 267 um, one column of a single row,
overflowed both vertical layers (M3 and M5) at about 135% at global route. The
lanes enter a slice on its west edge and the CPRI outputs leave on its east
edge, so both rows reach the column's side channels in the same way. A north-row
slice's lanes run about 450 um up its west channel and a south-row slice's CPRI
outputs as far up its east channel, on M3, M5 and M7. The delay-line SRAM sits
in the slice's south-east corner, beside the CPRI pins.

A slice's north edge carries about 900 pins (three 256-bit buses, the beam word,
addresses and tags), so north pins use M3 and M5. The outline of each level
comes from its starting utilization (56% in the slice, 52% at the top, counting
standard cells, SRAMs and slices over the core area) and is fixed at RTL freeze.

RTL freeze: the RTL is frozen at commit 3088669. The outlines are fixed with
it: the slice is 199.962 x 87.750 um (17,546.7 um2 die, 56.2% at the
floorplan) and the top 879.552 x 551.340 um (484,932 um2 die, 52.3%). A later
change to the RTL or an outline is an ECO.

Clock trees and power
---------------------

core_clk enters at the south centre and runs north in the channel between
columns 1 and 2 to the middle of the band, where an H-tree of repeaters splits
it to the eight slice pins (east and west halves, then rows, then columns).
There a branch also feeds the top's root mux, below which the deskew and
symbol SRAMs and the top's registers hang on a tree of their own. The slices
take the functional clocks straight from these trunks and select scan_clk
behind their own muxes, so a clock passes one mux on its way to any register.
The top balances its own registers against the slice pin latency plus the
slice's internal latency, with the slices' registers about 40 ps after the
top's for the vector broadcast into the slices; the targets are 100 ps of skew
across both levels and 595 ps of insertion. cpri_clk enters at the north
centre and reaches every slice pin and the top's CPRI registers in the same
way. Each lane clock runs beside its lane's data to its slice and has its own
short tree from the slice pin, within 350 ps of that pin and 80 ps of skew.
Inside a slice each root mux stands beside its clock's pin.

The SRAMs ask for 50 ps of hold at every corner, which a register beside the SRAM
misses at the fast corner. The SRAM clock pins are therefore tapped about 60 ps
earlier than their input registers: hold then gains 60 ps and the
register-to-SRAM setup path gives up 60 ps, which the registers beside the SRAMs
can afford because they drive only a short wire. Clocking the SRAMs later would
add 60 ps of hold to about 9,500 SRAM input pins at the top.

Inside each slice a clock gate right after the core clock mux stops the weighting
and transform tree when the slice has no work. In downlink symbols of the TDD
pattern nothing is released, no rows are sent and no transform runs, so the
broadcast, symbol-port and slice datapath gates stay closed, the lane side only
detects idle blocks, and the CPRI side sends zeros from a single "zero symbol"
entry a symbol. The delay line's gate closes only after the programmed delay plus
its pipeline depth of zeros has been written behind the last sample. Idle
standard-cell power must stay within 15% of full load.

The slice's grid ends on M6 and the top joins it from M7. Static IR drop is 3% a
rail in total, shared as 1% in the slice and 2% in the top, with 4 mW a 256x256
and 2 mW a 256x64 SRAM. SLVT cells stay at or below 28% of all cells.

Timing budgets
--------------

At the slow corner a scan-flop stage leaves about 720 ps of nominal logic and
wire in a core cycle:

=================================  =========
Item                               ps
=================================  =========
period                             941.2
setup uncertainty (3%)             -28.2
clock to output, derated           -108
setup                              -35
clock OCV                          -10
remaining, derated                 760
remaining, nominal (5% derate)     about 724
=================================  =========

A path across the slice boundary also carries up to 100 ps of skew and gets about
620 ps, so every core-domain port of the slice is registered on both sides. A
two-cycle multiplier has 2 x 720 ps. An SRAM read (218 ps, 240 with its 10%
derate) goes to a register beside it. Buffered wire costs about 0.4 ps a micron
at the slow corner, so a register stage of the broadcast or of the symbol ports
can cover 350 um with half its logic budget to spare. The broadcast has three
stages (die centre, column, slice edge), and its longest hops are about 320 um
(centre to an outer column) and 280 um (column to a slice edge).
A port's budget counts from the mean clock arrival at the registers of its own
level: at the top, the top's registers of that clock, with every register
inside a slice left out; at the slice, the slice's registers. The top's
sign-off and the hand-off timing views see each slice as one cell, and the
flat timing check across the hierarchy applies the same rule, so one port has
one budget in all three. In the shift mode the same registers give the mean
``scan_clk`` arrival.
Lane inputs are timed against the clock at the pin, so a lane tree of up to
350 ps needs hold delay on inputs that arrive 0.15 ns after the clock. A lane's
data and clock take the same way to its slice, so the wire to a north-row slice
delays both alike.

Fixed latencies
---------------

=================================================  =========================
Path                                               Latency
=================================================  =========================
symbol-buffer read, slice address to slice data    4 core cycles
top release register to every slice input          4 core cycles, all eight
``cpri_start`` at the slice pin to first valid     8 CPRI cycles
=================================================  =========================

Sizing
------

The planned size is what synthesis at SS gives for the frozen RTL (commit
3088669): 49,309 cells a slice, 37,514 in the top and 431,986 in all, counted
by ``make cell-counts`` in run R6. The first estimate, about 28,000, 18,000 and
242,000, is kept beside it in the README. The first synthesis (commit be4ea0f,
``make synth-slice synth-top``) gave nearly the same figures with a split by
unit:

==============  =========  ==========  ================================
Level           Cells      Registers   Of which
==============  =========  ==========  ================================
slice           49,241     12,793      transform engine about 24,400
top, own        36,836     14,605      deskew about 20,300
whole design    430,764    --          8 slices and the top
==============  =========  ==========  ================================

The design is 1.8 times the first estimate, mostly because an ASAP7 flop costs
about three cells (a flop with only an inverted output, an inverter and a reset
or enable gate) and because the transform needs two multiplier lanes to finish
a symbol within 6,500 cycles. ``WEIGHT_MULTIPLIERS`` therefore stays at 1, the
setting that comes nearest the first estimate. Layout adds clock trees, hold
and repair buffers and tie cells, which ``make cell-counts`` counts by kind on
the routed levels.

Verification
------------

The reference model in ``model/`` is bit-accurate for parsing, BFP expansion,
deskew and release, weighting, both transform passes with the hardware's word
layout and rounding, the cyclic prefix and the delay line. It writes the test
cases in ``tests/cases/``. The self-checking testbench in ``tb/`` drives the top
level from the interface specification and compares every antenna stream with
the model's. The sign-off command checks the bench on RTL and netlists, coverage,
mutants, equivalence, crossings, timing, layout and the decks. The project's own
scripts cover what it does not measure: utilization by level, skew and insertion
across both levels, the Gray buses' spread and delay, idle against full-load
power, the SLVT share, flat timing across the hierarchy, a scan shift simulation
through every chain and a four-state simulation in which no control output is
unknown after reset.
