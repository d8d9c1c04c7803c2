Units and their connections
===========================

This page lists every RTL unit with its clock and the signals it shares with its
neighbours. The ports of the two levels are in the interface specification.
Control, state, valid and counter registers and every register that drives an
output port use the synchronous, active-low reset of their own domain. Data
registers that are always written before they are read (pipeline data, memory
address and write data, staging words) carry no reset, because in ASAP7 a reset
costs a gate in front of every flop. Synchronizers and reset synchronizers are
the only other exceptions.

Common wrappers
---------------

==================  ====================================================
Module              Use
==================  ====================================================
b2c_sync            two-stage synchronizer (``clk``, ``d``, ``q``; parameter WIDTH)
b2c_reset_sync      asynchronous assert, synchronous release (``clk``, ``rst_in_n``, ``rst_out_n``)
b2c_clock_gate      library clock gate (``clk``, ``enable``, ``test_enable``, ``gated_clk``)
b2c_clock_mux       clock root mux (``functional_clk``, ``scan_clk``, ``test_mode``, ``clk_out``)
b2c_sram_256x256    ``clk``, ``enable``, ``write``, ``address[7:0]``, ``write_data``, ``read_data`` (one cycle)
b2c_sram_256x64     the same with 64-bit data
b2c_cdc_handshake   ring register request into another domain (owned with the ring node)
==================  ====================================================

In each level every functional clock passes a ``b2c_clock_mux`` first, with
``test_mode`` as the select. Every clock gate has ``test_mode`` on
``test_enable``.

Domain register bus
-------------------

The ring node reaches the registers of each domain over the same small bus,
driven in that domain's clock:

===============  =====  ==================================================
Signal           Dir    Meaning
===============  =====  ==================================================
``req``          node   one cycle high: an access
``write``        node   1 write, 0 read; held with ``req``
``addr[11:0]``   node   register address within the domain (byte address)
``wdata[31:0]``  node   write data
``ack``          unit   one cycle high, 1 to 4 cycles after ``req``
``rdata[31:0]``  unit   read data, valid with ``ack``
``status[1:0]``  unit   0 ok, 1 refused, 3 no such register; valid with ``ack``
===============  =====  ==================================================

Slice units
-----------

``b2c_lane_rx`` and ``b2c_bfp_expand`` run on ``lane_clk``. The expander writes
the ingress FIFO with:

=====================  ==========================================================
Signal                 Meaning
=====================  ==========================================================
``wr_valid``           an entry
``wr_end``             1: frame end marker (``wr_fcs_ok`` valid), 0: data
``wr_fcs_ok``          FCS passed and the frame was complete
``wr_pairs``           number of sample pairs in the entry, 1 or 2
``wr_tag[15:0]``       symbol and even subcarrier of the first pair
``wr_data[127:0]``     pair 0 in 63:0, pair 1 in 127:64 (the second pair's tag is the first's plus 2)
=====================  ==========================================================

``b2c_ingress_fifo`` crosses these entries into ``core_clk`` with Gray pointers
both ways, and ``b2c_beam_out`` sends one pair per core cycle on ``beam_*``.

Both FIFOs flush through the same handshake, whose two levels cross through
synchronizers of their own. The writer reports full and the reader empty from
their own flush request until the handshake ends:

=====================  ==========  ============================================
Register               Domain      Meaning
=====================  ==========  ============================================
``flush_pending``      writer      set by the writer's flush request, cleared
                                   once the request is gone and ``read_hold``
                                   is seen
``read_hold``          reader      set by the reader's flush request, cleared
                                   once the request is gone, ``flush_pending``
                                   is seen low and the write pointer seen is 0
=====================  ==========  ============================================

A flush request is the side's own reset or the other side's reset
synchronized. The writer clears its pointer and the entries only while it sees
``read_hold``, so a word that the reader takes is never one being cleared.

The slice's broadcast input register (the fourth stage after the top's release
register) runs on the free core clock. ``b2c_weight`` and ``b2c_ifft`` run on the
gated core clock. ``b2c_weight`` gives one weighted sample per vector:

=====================  ==========================================================
Signal                 Meaning
=====================  ==========================================================
``wt_valid``           a weighted sample
``wt_sample[31:0]``    I in 31:16, Q in 15:0
``wt_tag[15:0]``       symbol in 15:12, subcarrier in 11:0
=====================  ==========================================================

``b2c_ifft`` owns the symbol-buffer ports. ``b2c_cp_insert`` runs on the free
core clock, reads finished symbols through the transform's scheduler, and writes
the egress FIFO:

=====================  ==========================================================
Signal                 Meaning
=====================  ==========================================================
``eg_wr_valid``        an entry (only while ``eg_wr_ready``)
``eg_wr_ready``        the FIFO has room and is not being flushed
``eg_wr_data[34:0]``   bit 34 first sample of a slot, 33 a whole symbol of zeros,
                       32 long prefix (with bit 33), 31:0 sample
``eg_flush``           the CPRI side is in reset: restart at the next ``slot_start``
=====================  ==========================================================

``b2c_egress_fifo`` crosses the entries into ``cpri_clk`` with Gray pointers both
ways. Its parameter ``WIDTH`` (35) sets the entry width. ``b2c_delay_line``
reads it on the CPRI sample cadence, applies ``DELAY`` and drives ``cpri_iq``
and ``cpri_valid``. While it discards a misaligned slot, its ``discard`` level
reaches ``b2c_cp_insert`` through a two-stage synchronizer, and a ``slot_start``
then cuts the running stream instead of waiting for its end. ``b2c_ring_node``
passes ring packets and bridges to the core, CPRI and lane register buses.

The core clock gate opens when the broadcast input register holds a transfer,
the weighting pipeline is busy, or the transform or ``b2c_cp_insert`` needs the
scheduler. Every enable term comes from a register.

Top units
---------

All top units run on ``core_clk`` except ``b2c_cpri_timing`` (``cpri_clk``) and
the ring node. ``b2c_deskew`` (one per lane) takes ``beam_*``, ``b2c_release``
reads the eight deskew memories in step into the release register,
``b2c_broadcast`` is the three-stage bus towards the slices, ``b2c_weight_bank``
holds the two banks and the row sender, ``b2c_symbol_port`` (one per slice) is
the register, memory and multiplexer pipeline of a slice's four buffers,
``b2c_slot_timing`` counts the slot from ``slot_strobe`` and
``b2c_cpri_timing`` makes ``cpri_start`` and distributes the CPRI reset.

The top's deskew, weight and symbol memories hold every word complemented, and
the broadcast stages alternate the stored polarity, because ASAP7's flops have
only an inverted output. The ports carry true values; only a look at memory
contents shows the difference.
