Interface specification
=======================

The converter receives one beam of NR uplink frequency-domain data on each of
eight 25GBASE-R lanes and drives eight 32-bit I/Q antenna streams towards the
CPRI framers. This document states what is seen at the ports of ``b2c_top`` and
``b2c_slice`` and in the configuration registers, fully enough to verify the
block from. The arithmetic is given exactly, so that the reference model in
``model/`` and the RTL agree bit for bit.

Conventions
-----------

A sample is a 32-bit complex value with I in bits 31:16 and Q in bits 15:0, each
a signed 16-bit number. A 256-bit word of eight samples holds sample ``j`` in
bits ``32j+31:32j``. All resets are active low. "Core cycle" means a cycle of
``core_clk``, and likewise for the other clocks.

Carrier and timing constants:

======================================  ==========================
Quantity                                Value
======================================  ==========================
Subcarriers (273 PRBs)                  3,276, numbered 0 to 3,275
Weight groups (12 PRBs = 144 subc.)     23, numbered 0 to 22
Transform size                          4,096
FFT bin of subcarrier k                 (k - 1,638) mod 4,096
Symbols per slot                        14
Cyclic prefix                           352 samples (symbol 0), 288 (others)
Samples per slot at 122.88 Msps         61,440
Core cycles per slot                    531,250
CPRI cycles per slot                    122,880
Core cycle of slot sample i             floor(i x 53,125 / 6,144)
======================================  ==========================

The start of symbol ``s`` in core cycles after the slot start, ``T(s)``, is the
core cycle of its first sample (prefix included), computed with the formula
above. ``T(0) = 0``, ``T(1) = 38,460``, ``T(2) = 76,367``, and each later
symbol adds 37,906 or 37,907 cycles.

Top ports
---------

======================  =====  =======  =========================================
Port                    Dir    Edge     Function
======================  =====  =======  =========================================
``lane_clkN``           in     south    recovered clock of lane N (N = 0 to 7)
``laneN_rst_n``         in     south    reset of lane N's logic, asynchronous
``laneN_data[63:0]``    in     south    decoded 64-bit block, byte 0 first
``laneN_ctrl[7:0]``     in     south    control mask, bit i for byte i
``cpriN_iq[31:0]``      out    north    antenna N sample on ``cpri_clk``
``cpriN_valid``         out    north    marks a sample (every second cycle)
``cpri_clk``            in     north    CPRI clock, 245.76 MHz
``cpri_rst_n``          in     north    reset of the CPRI domain, asynchronous
``ring_in_data[7:0]``   in     west     configuration ring byte
``ring_in_valid``       in     west     ring byte valid
``ring_out_data[7:0]``  out    west     ring byte after the last node
``ring_out_valid``      out    west     ring byte valid
``ring_clk``            in     west     ring clock, 100 MHz
``ring_rst_n``          in     west     reset of the ring domain, asynchronous
``slot_strobe``         in     west     one core cycle high at each slot start
``core_clk``            in     south    core clock, 1.0625 GHz
``core_rst_n``          in     west     reset of the core domain, asynchronous
``scan_clk``            in     west     shift clock, 200 MHz
``scan_en``             in     west     scan shift enable
``test_mode``           in     west     selects ``scan_clk`` and forces clock gates on
``scan_in[35:0]``       in     west     chains 4N to 4N+3 in slice N, 32 to 35 in the top
``scan_out[35:0]``      out    west     chain outputs
======================  =====  =======  =========================================

In the functional mode ``test_mode`` and ``scan_en`` are 0. In the shift mode
both are 1, every clock root selects ``scan_clk``, and every clock gate is open.
The scan chains are stitched after placement; in the RTL the scan outputs are
driven low.

Slice ports
-----------

``b2c_slice`` has one parameter, ``WEIGHT_MULTIPLIERS`` (1 or 2), which the top
never overrides.

=========================  =====  =======  =====================================
Port                       Dir    Edge     Function
=========================  =====  =======  =====================================
``lane_clk``               in     west     the lane's recovered clock
``lane_rst_n``             in     west     lane reset, asynchronous
``lane_data[63:0]``        in     west     decoded block
``lane_ctrl[7:0]``         in     west     control mask
``core_clk``               in     north    core clock
``core_rst_n``             in     south    core reset, synchronous to ``core_clk``
``bcast_valid``            in     north    broadcast transfer valid
``bcast_kind``             in     north    0 vector, 1 weight row
``bcast_tag[15:0]``        in     north    transfer tag (below)
``bcast_data[255:0]``      in     north    eight samples or eight weights
``beam_valid``             out    north    deskew word valid
``beam_data[63:0]``        out    north    two samples, even subcarrier in 31:0
``beam_tag[15:0]``         out    north    symbol in 15:12, even subcarrier in 11:0
``beam_end``               out    north    end of a frame, in a cycle of its own after
                                              its last word, with its FCS result
``beam_fcs_ok``            out    north    with ``beam_end``: 1 if the FCS passed
``sbuf_rd_en``             out    north    symbol-buffer read
``sbuf_rd_addr[9:0]``      out    north    buffer in 9:8, word in 7:0
``sbuf_rd_data[255:0]``    in     north    read data, 4 cycles after the address
``sbuf_wr_en``             out    north    symbol-buffer write
``sbuf_wr_addr[9:0]``      out    north    buffer in 9:8, word in 7:0
``sbuf_wr_data[255:0]``    out    north    write data
``slot_start``             in     north    one core cycle high: output stream start
``cpri_clk``               in     east     CPRI clock
``cpri_rst_n``             in     east     CPRI reset, synchronous to ``cpri_clk``
``cpri_start``             in     east     one CPRI cycle high: output slot start
``cpri_iq[31:0]``          out    east     antenna sample
``cpri_valid``             out    east     sample valid
``ring_clk``               in     south    ring clock
``ring_rst_n``             in     south    ring reset, synchronous to ``ring_clk``
``ring_in_valid``          in     south    ring byte from the previous node
``ring_in_data[7:0]``      in     south
``ring_out_valid``         out    south    ring byte to the next node
``ring_out_data[7:0]``     out    south
``scan_clk``               in     south
``scan_en``                in     south
``test_mode``              in     south
``scan_in[3:0]``           in     south    the slice's four chains
``scan_out[3:0]``          out    south
=========================  =====  =======  =====================================

The top feeds ``core_clk``, ``cpri_clk`` and ``ring_clk`` straight from its
ports; the slice selects ``scan_clk`` for each of them behind its own root
mux. The ring and scan outputs drive up to 20 fF, the 60 to 95 um of wire
that the top gives them to the next slice or a port.

Resets
------

Every reset is active low and asynchronous at the top ports. ``core_rst_n``,
``cpri_rst_n`` and ``ring_rst_n`` are synchronized once in the top and reach all
eight slices through three further register stages of their own domain, so every
slice leaves reset in the same cycle. A lane reset goes to its slice unchanged
and is synchronized there. The minimum length of every reset is 100 ns, which
covers ten ring cycles and every synchronizer between two domains. After a
release, lane blocks are taken from the fourth ``lane_clk`` edge after
``laneN_rst_n`` rises, the ring takes packets from the eighth ``ring_clk`` cycle
after ``ring_rst_n`` rises, and ``slot_strobe`` is taken from the eighth core
cycle after ``core_rst_n`` rises.

================  ============================================================
Reset alone       Effect
================  ============================================================
``core_rst_n``    Core logic of the top and all slices returns to its reset
                  state, and every core register returns to its reset value.
                  Both ends of each ingress and egress FIFO are flushed. From
                  DELAY samples after the 16th CPRI cycle after ``core_rst_n``
                  is asserted at the pin until the next slot start, a slice
                  sends zero samples, so only the samples already in its delay
                  line still leave. The deskew memories are
                  marked empty. Weight banks return to no live bank, so unit
                  rows are sent until the first commit.
``cpri_rst_n``    CPRI logic of the top and all slices is reset, the egress
                  FIFOs are flushed at both ends, and the delay lines restart
                  with zero output. The core side of each slice restarts its
                  output stream at the next ``slot_start``. Outputs are 0
                  until the next CPRI slot start.
``laneN_rst_n``   Lane N's parser and expander are reset and the ingress FIFO
                  is flushed at both ends. A frame in progress that has sent
                  words towards the top is ended with a failed FCS, so its
                  samples count as absent. Before that end marker the slice
                  sends only words of the frame itself, in order. Other lanes
                  are not disturbed.
``ring_rst_n``    Ring nodes and their handshakes are reset and a packet in
                  flight is lost. Those of its bytes that have already left
                  ``ring_out_*`` form a partial packet, which the host
                  discards. Registers that live in other domains keep their
                  values.
================  ============================================================

While a domain is in reset, no port of that domain accepts a transfer: the lane
inputs are ignored, ring bytes are dropped, broadcast transfers are ignored and
``cpri_valid`` is 0.

Lane input
----------

A lane delivers one 64-bit block and its control mask per ``lane_clk`` cycle.
Byte ``i`` is ``data[8i+7:8i]`` and is a control character when ``ctrl[i]`` is 1.

================  ==============  =============================================
Block             ctrl            bytes
================  ==============  =============================================
idle              ``8'hFF``       all ``8'h07``
start             ``8'h01``       ``FB 55 55 55 55 55 55 D5`` (byte 0 first)
data              ``8'h00``       eight frame bytes
terminate         bits from T up  frame bytes before T, ``FD`` at T, then ``07``
================  ==============  =============================================

A frame starts with the block after a start block and ends at the terminate
character. Any other control character inside a frame ends it as an error,
treated like a failed FCS. The frame bytes are:

====================  ====================================================
Bytes                 Content
====================  ====================================================
6 + 6                 destination and source address (not checked)
4 (optional)          VLAN tag ``81 00`` and two TCI bytes (skipped)
2                     EtherType ``AE FE`` (eCPRI)
4                     eCPRI header: ``10`` (not checked), message type ``00`` (IQ data), payload size (2 bytes, not checked)
2 + 2                 PC_ID and SEQ_ID (not checked)
1                     dataDirection (bit 7, 0 for uplink), payloadVersion, filterIndex
1                     frameId (not checked)
2                     subframeId, slotId, symbolId in bits 5:0 of the second byte
3                     sectionId (12 bits), rb, symInc, startPrbu (10 bits, low bits last)
1                     numPrbu (1 to 255)
1                     udCompHdr: udIqWidth in 7:4 (0 means 16), udCompMeth in 3:0 (1, BFP)
1                     reserved
numPrbu x (3W + 1)    PRBs: exponent byte (bits 3:0), then 12 REs of I and Q, W bits each, MSB first
4                     FCS, Ethernet CRC-32 over all bytes from the destination address, least significant byte first
====================  ====================================================

A start block inside a frame ends that frame as an error and starts a new one.
A ``numPrbu`` of 0 gives a frame without samples, which counts like any other.
A foreign frame counts only as foreign.

A frame that is not uplink eCPRI IQ data with BFP (EtherType, message type,
direction or udCompMeth differ) or has a width under 8 is counted as foreign and
produces no samples. A frame that ends before its last PRB is counted as
truncated and ends with a failed FCS. PRBs at 273 and above are dropped and
counted. Bytes after the last PRB and before the FCS are ignored.

A resource element with mantissas ``mI``, ``mQ`` (signed, W bits) and exponent
``e`` expands to ``I = sat16(mI << e)``, ``Q = sat16(mQ << e)``, where
``sat16`` clamps to -32,768 and 32,767. Subcarrier ``k = 12 x startPrbu + r``
for RE ``r`` of the frame's PRBs in order, and the symbol is ``symbolId``
(0 to 13; a larger value makes the frame foreign).

Lane arrival envelope
---------------------

The deskew memory of a lane holds 512 samples. A sample is accepted when its
position ``p = 3,276 s + k`` lies at most 511 positions ahead of the next
position to be released (modulo one slot of 45,864 positions), and is otherwise
dropped and counted. Times below are at the lane pins, and a frame's FCS result
reaches the deskew memory at most 100 ns after its terminate block. With the
release paced at ``P`` core cycles per subcarrier, 2 us of skew between lanes is
``2,125 / P`` samples. The envelope that loses nothing is therefore: every frame
ends at least 100 ns before the release time of its first sample, and no sample
arrives more than 511 positions, less the 100 ns, ahead of the release. At the
mean pace of 11.5 cycles (``REL_PACE = 23``) 2 us of skew is 185 samples, so
frames of up to 26 PRBs (312 samples) arriving any time from 2 us before their
release onwards stay inside 512. At the fastest pace of 8 cycles 2 us is 266
samples and frames must be at most 19 PRBs (228 samples) for the same skew.
Until the first strobe after a core reset, lane samples are dropped and counted.

Deskew and release
------------------

Each lane's deskew memory word ``a = (22,932 n + p / 2) mod 256`` holds the
samples at positions ``p`` and ``p + 1`` (``p`` even) of slot ``n``, counted from
the first strobe after the core reset. The slot term keeps the map continuous
across the slot boundary, because a slot's 45,864 positions are not a multiple of
512. Each word has two state bits:
*pending* (written by the frame in progress) and *present* (its frame passed
FCS). A write to a present word is refused and counted, so a frame with a
corrupted header can't replace samples that passed. When a frame ends with a
passing FCS its pending words become present; when it fails, only the words it
wrote are cleared.

The slot timing counts core cycles from 0 to 531,249. The count starts at the
first strobe after the core reset, and until then no slot runs: nothing is
released, no row is fetched, ``slot_start`` stays low and SLOT_COUNT stays 0.
Each later ``slot_strobe`` restarts the count at 0, and without a strobe the
count wraps by itself. A strobe 1 to 64 core cycles after such a wrap is the
late strobe of the slot that the wrap began. It restarts the count at 0 but
begins no slot, so the TDD pattern does not step and the slot keeps the
settings it took at the wrap. The slot's release start and ``slot_start`` are
sent once: one sent before the late strobe is not repeated, and one still to
come follows the restarted count. Any other strobe, an early one included,
ends the slot and begins the next.

Symbol ``s`` is released only if it is uplink in the TDD pattern. Pattern slot 0
is the slot of the first strobe after the core reset. Its subcarrier
``k`` is released at core cycle ``T(s) + REL_OFFSET + floor(k x REL_PACE / 2)``
after the slot start. The release reads the eight lanes' words in step. A
present word is sent and then marked empty; a word that is not present is sent
as zeros, and the lane's absent counter counts each such sample. A word that is
still pending at release time counts as absent and is emptied. In a downlink
symbol the release point moves through the symbol's positions at the same pace
and empties their words without sending or counting them. Dropped and refused
writes count samples (two a word).

A frame's samples reach the deskew as one contiguous run of words. If a word of
the run is lost on the way (an ingress FIFO overflow, which the arrival envelope
excludes), the rest of that frame is dropped and counted as dropped.

When a deskew write and a release read meet on one memory in one cycle, the
read goes first and the write follows in the next cycle. A write whose word is
being released in that cycle is checked against the window after the read, so
it lies behind the release point and is dropped.

Broadcast
---------

A transfer on the broadcast bus reaches every slice input register exactly 4
core cycles after the top's release register, in all eight slices alike.

=========  ===========================================  =========================================
Kind       ``bcast_tag``                                ``bcast_data``
=========  ===========================================  =========================================
0 vector   symbol in 15:12, subcarrier in 11:0          beam ``b`` sample in bits ``32b+31:32b``
1 row      group in 7:3, antenna in 2:0, 15:8 zero      weight for beam ``b`` in bits ``32b+31:32b``
=========  ===========================================  =========================================

Vectors of one symbol come in subcarrier order, at least 8 core cycles apart in
a slice built with ``WEIGHT_MULTIPLIERS`` = 1 and at least 4 core cycles apart
with 2. The
row of antenna ``a`` for group ``g`` of a symbol arrives after the first vector
of group ``g - 1`` of that symbol (for group 0, after the first vector of group
22 of the previous uplink symbol) and before the first vector of group ``g``. A
slice loads only rows whose antenna is its own ``ANTENNA`` register, into its
next-row register, which becomes the current row at the first vector of group
``g``.

Weight banks
------------

Weights are Q1.15 complex numbers. The two banks each hold 23 x 8 rows at word
``8g + a``. One bank is live (read by the row sender), the other is free for the
ring. The host writes rows into the free bank, then commits it. The row sender
swaps banks when it fetches the first row of a new slot, and only if a commit is
pending; the former live bank is then free again. The first row fetch after a
core reset comes after the first slot strobe, so a commit made before that strobe
applies to the first slot. A ring write to ``WROW_ADDR`` while no bank is free (a
commit is pending) is refused and flags ``REFUSED``; writes to the staging
registers ``WROW_b`` are always taken. A word address of 184 or more without the
fill bit is refused and flags ``REFUSED``. Until the first
swap after a core reset the row sender sends unit rows: antenna ``a`` gets
weight 32,767 + 0j for beam ``a`` and zero for the others, so each antenna
carries its own beam.

A write to ``WROW_ADDR`` with bit 8 set fills the whole free bank with the
staging row (184 memory writes), which sets a default before single rows are
written.

Weighting
---------

For a vector of beam samples ``x[b]`` and the antenna's row ``w[b]`` for the
vector's group ``g = k / 144``::

    accI = sum over b of (wI[b] xI[b] - wQ[b] xQ[b])
    accQ = sum over b of (wI[b] xQ[b] + wQ[b] xI[b])
    yI = sat16((accI + 2^14) >> 15)
    yQ = sat16((accQ + 2^14) >> 15)

The sums are exact and the shift is arithmetic.

Inverse transform
-----------------

Weighted sample ``y`` of subcarrier ``k`` is bin ``n = (k - 1,638) mod 4,096``
of a 4,096-point inverse transform. Bins 1,638 to 2,457 are zero. With
``n = k1 + 64 k2``, the transform is two passes of 64-point transforms.

A 64-point transform ``A = T64(a)`` of ``a[0..63]`` has two radix-8 stages::

    u[q][m]     = R8(a[q], a[q+8], ..., a[q+56])[m]        q, m = 0..7
    v[q][m]     = tw(u[q][m], q m, 64)
    A[m + 8r]   = R8(v[0][m], v[1][m], ..., v[7][m])[r]    r = 0..7

with ``R8(x)[m] = sat16(rnd(sum over i of x[i] C8[i m mod 8], 17))`` and
``tw(x, t, N) = sat16(rnd(x W(t, N), 15))``, where ``x W`` is the exact complex
product, ``rnd(v, s) = (v + 2^(s-1)) >> s`` and ``sat16`` acts on I and Q
alone. The constants are::

    C8[t]   = (round(32,768 cos(2 pi t / 8)), round(32,768 sin(2 pi t / 8)))
    W(t, N) = (round(32,767 cos(2 pi t / N)), round(32,767 sin(2 pi t / N)))

so ``C8`` holds 32,768, 23,170 and 0. Pass 1 for each ``k1`` computes
``A = T64(x[k1 + 64 t], t = 0..63)`` and ``Y[k1][n1] = tw(A[n1], n1 k1, 4,096)``.
Pass 2 for each ``n1`` computes ``X[n1 + 64 n2] = T64(Y[t][n1], t = 0..63)[n2]``.
``X[n]``, n = 0 to 4,095, is the time-domain symbol.

Symbol buffers
--------------

Each slice owns four 256x256 buffers. Set 0 is buffers 0 and 1, set 1 is
buffers 2 and 3. A logical word of a set is addressed by a 3-bit row ``r`` and a
6-bit column ``c = 8 c_hi + c_lo``. In the plain map the physical word is row
``r``, column ``c``. In the swapped map the row and ``c_lo`` trade places. The
physical row's bit 2 selects the buffer within the set, and ``{r[1:0], c}`` is
the buffer address. The slice's ports carry the buffer number (0 to 3) in bits
9:8.

Successive uplink symbols alternate between the sets, and successive uses of one
set alternate between the plain and the swapped map, counted from the core
reset. The first uplink symbol after a core reset uses set 0 with the plain map.
The layout in logical words is:

============  ===========================================================
Step          Logical layout
============  ===========================================================
input         bin ``n = k1 + 64 k2`` at row ``k2 / 8``, column ``k1``, slot ``k2 mod 8``
after pass 1  ``Y[k1][m + 8r]`` at row ``r``, column ``k1``, slot ``m``
after pass 2  ``X[n]`` at row ``n[5:3]``, column ``8 n2[2:0] + n2[5:3]`` with ``n2 = n >> 6``, slot ``n[2:0]``
============  ===========================================================

The swapped map lets a symbol's first bins (rows 4 and 5) land in words that the
previous output of the set has already read, because the output reads columns
with ``c_lo`` of 6 and 7 last. At most one read and one write reach the top in a
cycle, and they never address the same buffer. A read returns its word in the
slice's data register 4 core cycles after the slice's address register.

Output stream and CPRI
----------------------

Each slice's output stream for a slot is symbols 0 to 13, each as its last
``CP`` samples followed by all 4,096 (``CP`` = 352 for symbol 0, 288 otherwise).
The core side starts a slot's stream at ``slot_start`` and keeps its egress FIFO
full. A symbol whose transform has finished is sent; any other symbol is sent as
zeros, and counted as starved if its input had begun. A ``slot_start`` that
comes before the previous slot's stream has been written into the FIFO waits for
that stream's end. While the slice discards after a misalignment (below), a
``slot_start`` instead ends the running stream at once and starts the new slot's
stream, and the symbols that the ended stream had not reached are not sent.

The top's CPRI timing unit synchronizes the slot strobe into ``cpri_clk`` once:
the first synchronized strobe after the CPRI reset starts a free-running counter
of 122,880 cycles, and every slot starts from that counter, so the sample
cadence never changes. Later strobes only check the counter: one more than 2
cycles from its wrap counts a strobe mismatch. ``cpri_start`` is sent when the
counter equals ``OUT_OFFSET`` and reaches all slices through equal register
stages.

A slice's first ``cpri_valid`` of a slot comes 8 CPRI cycles after
``cpri_start`` at its pin, and ``cpri_valid`` is then high every second cycle
without a gap. At the top, the first ``cpriN_valid`` of a slot is driven
``OUT_OFFSET + 14`` CPRI edges after the core edge that samples ``slot_strobe``,
which puts the CPRI edge that samples it ``OUT_OFFSET`` plus 14.4 to 14.9 CPRI
cycles after that core edge. The strobe's synchronizer can add one edge.

Output sample ``j`` of the stream leaves with valid number ``j + DELAY``
counted from the first, where ``DELAY`` (0 to 512) is the slice's programmed
delay. After a CPRI reset or a change of ``DELAY`` the output is zero until
``DELAY`` samples have been written. If the egress FIFO is empty when a sample
is due, zero is sent and the underflow counter counts.

If the slot's first sample is not at the head when ``cpri_start`` comes, the
slice sends zeros for that slot, counts a misalignment and discards the entries
that reach the head. A slot's first sample that reaches the head less than
61,440 CPRI cycles (half a slot) after that ``cpri_start`` belongs to the
misaligned slot's own late stream and is discarded with it. The first one that
reaches the head later ends the discard and waits there, so the next slot is
sent aligned with its own samples. The zeros of a misaligned slot do not count
as underflow. A stream that starts half a slot or more after its ``cpri_start``
is taken for the next slot's, and a stream that much early is discarded after a
misalignment; both lie far outside the timing of ``OUT_START`` below.

A core reset empties the egress FIFOs while the CPRI side runs
on. From the 16th CPRI cycle after the pin at the latest until the next slot's
first sample, every sample is due from an empty FIFO, so it enters the stream
as zero and counts once in UNDERFLOW, except while the slice discards after a
misaligned slot start.

The core-side stream start ``slot_start`` is the top's slot timing delayed by
``OUT_START`` core cycles. The host sets ``OUT_START`` to come 200 to 400 core
cycles before the CPRI slot start that ``OUT_OFFSET`` gives, so the FIFO is full
when the first sample is due.

Configuration ring
------------------

The ring carries 8-byte packets, one byte per ``ring_clk`` cycle with
``ring_in_valid`` high for each byte. Nodes are in order: the top node, then
slices 0 to 7. The host sends a packet at ``ring_in_*`` and must wait until it
returns at ``ring_out_*`` before sending the next.

======  ===========================================================
Byte    Content
======  ===========================================================
0       hop count in 7:4, done in 3, status in 2:1, write in 0
1, 2    register address, high byte first
3 to 6  data, most significant byte first
7       tag, returned unchanged
======  ===========================================================

A node that receives a packet with done 0 and hop count 0 performs the access,
sets done, writes the status (0 ok, 1 refused, 2 timeout, 3 no such register)
and for a read the data, and sends the packet on. With done 0 and a hop count
above 0 it decrements the count and forwards the packet. A done packet is
forwarded unchanged. The top node is hop 0 and slice N is hop N + 1. An access
to another clock domain is a request and acknowledge handshake with the data
held stable; one whose domain does not answer within 64 ring cycles ends with
status 2.

Address bits 15:12 select the domain: 0 ring, 1 core, 2 CPRI, 3 lane.

Top registers (hop 0):

===============  ============  =====  ==========================================================
Address          Name          Reset  Function
===============  ============  =====  ==========================================================
``0000``         ID            RO     ``B2C0_0001``
``1000``         REL_OFFSET    0      release offset in core cycles (0 to 65,535)
``1004``         REL_PACE      23     release pace in half core cycles, 16 to 23 (clamped)
``1008``         OUT_START     0      core-side stream start after the slot start (0 to 524,287)
``100C``         TDD_PERIOD    1      TDD pattern length in slots (1 to 16)
``1010``         SLOT_COUNT    RO     slots begun since the core reset: one for each strobe and each
                                      wrap of the count, none for a late strobe within 64 core cycles
                                      of a wrap
``1040 + 4i``    UL_MASK_i     3FFF   uplink symbols of pattern slot i (bit s for symbol s), i = 0 to 15
``1080 + 4b``    WROW_b        0      staging row: weight for beam b, b = 0 to 7
``10A0``         WROW_ADDR     --     write: bits 7:0 = ``8g + a`` stores the staging row there in
                                      the free bank; bit 8 fills every word
``10A4``         BANK_CTRL     --     write: bit 0 commits the free bank, bit 1 clears REFUSED
``10A8``         BANK_STAT     RO     bit 0 live bank (0 while none), 1 commit pending, 2 free bank
                                      writable, 3 REFUSED, 4 a bank is live
``1100+16N+4c``  LANE_CNT      0      lane N counters: c = 0 absent, 1 dropped, 2 refused, 3 failed
                                      frames
``2000``         OUT_OFFSET    0      CPRI slot start after the counter wrap (0 to 122,879)
``2004``         STROBE_ERR    RO     strobe mismatches since the CPRI reset
===============  ============  =====  ==========================================================

Slice registers (hop N + 1):

=========  ==========  ======  ==================================================
Address    Name        Reset   Function
=========  ==========  ======  ==================================================
``0000``   ID          RO      ``B2C5_0001``
``1000``   ANTENNA     0       antenna number, 0 to 7
``1004``   VECTORS     RO      vectors received since reset (32 bits, wraps)
``1008``   STARVED     RO      symbols sent as zeros after their input began
``100C``   SLOTS       RO      ``slot_start`` pulses since reset
``2000``   DELAY       0       output delay in samples, 0 to 512 (clamped)
``2004``   UNDERFLOW   RO      samples sent as zeros because the FIFO was empty
``2008``   MISALIGN    RO      slots whose first sample was not at the head
``3000``   FRAMES      RO      frames with a passing FCS
``3004``   FCS_ERR     RO      frames with a failing FCS, errors and truncation
``3008``   FOREIGN     RO      frames that are not uplink BFP IQ data
``300C``   PRB_DROP    RO      PRBs at 273 and above
=========  ==========  ======  ==================================================

Counters other than VECTORS are 32 bits and saturate at the top. Every counter
is cleared only by its domain's reset. A value outside a register's range is
clamped for REL_PACE, TDD_PERIOD, OUT_OFFSET and DELAY, and cut to the field's
width for REL_OFFSET, OUT_START, UL_MASK_i and ANTENNA. A read of WROW_ADDR or
BANK_CTRL returns 0 with status 0. A read of an address that is not listed returns status 3, and a write to a
read-only register returns status 1. Each frame counts in exactly one of FRAMES,
FCS_ERR and FOREIGN: a failed FCS, a control error or a truncated frame counts in
FCS_ERR even if the frame is also foreign. PRB_DROP counts every PRB at 273 or
above whose exponent byte arrived. Every frame counted in FRAMES or FCS_ERR ends
towards the top with an end marker; a foreign frame sends nothing.

Orders and meetings
-------------------

=================================================  ===================================================
Requests                                           Outcome
=================================================  ===================================================
symbol-buffer read and write in one cycle          allowed only to different buffers; the slice never
                                                   issues both to one buffer, and the top then lets the
                                                   write go and returns zeros for the read
deskew write and release read of one word          read first, then the write is dropped (behind the release)
ring write to the weights around a swap            refused and flagged if a commit is pending, else
                                                   written to the free bank, which the swap never takes
                                                   without a commit
bank swap with rows in flight                      rows already fetched come from the old bank; the
                                                   swap happens at the first row fetch of a new slot
``DELAY`` change mid-stream                        output is zero until ``DELAY`` samples of the new
                                                   setting have been written; the cadence holds
ring packet while a node holds one                 not allowed; the host waits for each packet's return
=================================================  ===================================================
