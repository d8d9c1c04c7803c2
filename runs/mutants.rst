Surviving mutants
=================

The top's whole sign-off run S8 (commit 4bcaa15) left eight survivors in its
mutant draw and the slice's run S6 (commit 1d63a83) six. The RTL has not
changed since, so the sign-off draws the same mutants again. For each we
decided from the RTL and the interface specification whether a test can
reach it. Where one can, the stimulus was chosen by reading the RTL and the
check comes from the specification.

The mutants that a new stimulus could reach were also run by hand (top 92
and 105, slice 8, 90, 102, 104, 110 and 111): the sign-off's mutant bench of
each level (``mutants/mutated.v`` of S8 and S6) was rebuilt against this
branch's testbench and run with ``+signoff_mutant=N``, and with ``-1``, no
mutant, as the reference that must pass. These builds are not part of the
repository.

==========  =======  =====================================================  ====================================
Mutant      Draw     Change                                                 Outcome
==========  =======  =====================================================  ====================================
top 2       all      ``b2c_bfp_expand.v:192``, ``take_block`` stuck at 1    differs only where the RTL breaks the
                     in ``m_start``                                         specification (below)
top 20      all      ``b2c_egress_fifo.v:80``, entries not cleared by a     equivalent in simulation: the read
                     core reset                                             side flushes before it can read them
top 27      all      ``b2c_slice_regs.v:27``, VECTORS bit 20 stuck at 0     out of reach: 2^20 vectors
top 29      all      ``b2c_sram_256x256.v:11``, address bit 7 inverted at   equivalent (words relabelled)
                     one symbol buffer of lane 7
top 92      control  ``b2c_ifft_sched.v:604``, ``merge_arrives`` stuck at   not reached at the slice's ports
                     1 in ``input_write_last``                              (below)
top 94      control  ``b2c_lane_rx.v:135``, no lane reset of ``f_valid``    caught by ``lane_reset_stopped_clock``
top 105     control  ``b2c_weight_bank.v:191``, no ring write into bank 0   caught by ``bank_swap``
top 109     control  ``b2c_cdc_handshake.v:56``, request raised without     not reached at the specified clocks
                     waiting for the old acknowledge to fall                and host protocol
slice 8     all      ``b2c_cp_insert.v:177``, set 0 marked used at every    caught by ``bank_swap``
                     symbol decision
slice 90    control  ``b2c_cp_insert.v:149``, pending slot start kept       caught by ``bank_swap``
                     through the CPRI flush
slice 102   control  ``b2c_ring_node.v:130``, idle arm of the header        equivalent
                     byte's multiplexer never selected
slice 104   control  ``b2c_weight.v:334``, ``wt_valid`` inverted in the     not reached, power only as far as we
                     weighting's ``busy``                                   can tell
slice 110   control  ``b2c_cdc_handshake.v:99``, lane acknowledge raised    equivalent at the specified clocks
                     before the register has answered
slice 111   control  ``b2c_ifft_sched.v:527``, output reads ahead of input  not reached
                     reads until the patience limit
==========  =======  =====================================================  ====================================

Caught by the new run
---------------------

``bank_swap`` (second bench of both levels, described in the testbench's
README under Bank swap) writes the bank that becomes free at the first swap
and reads it in the next slot, lets a slot's stream start fall inside a CPRI
reset, and runs a slot at REL_PACE 23 with the stream late in the schedule's
range. The hand runs gave:

* top 105: ``cpri0_iq valid 0 (epoch 0 slot 0 symbol 0 sample 0): expected
  00100023, got 00000000``. Bank 0 keeps its start contents.
* slice 90: the same line. The slot start inside the CPRI reset is kept and
  starts a stream when the flush ends, and the second slot's start is lost
  behind it.
* slice 8: ``cpri0_iq valid 4448 (epoch 0 slot 0 symbol 1 sample 4448):
  expected 00380024, got 00000000``. Symbol 1 sits in set 0, whose input has
  begun when symbol 0 (set 1) is decided, so the mutant marks it used and
  sends zeros.

The reference run ``-1`` passed in both builds. The sign-off's own mutant runs
are listed under Results.

Not caught
----------

"Equivalent" below is argued from the RTL, not proved. The sign-off tried no
proof on the top's survivors (it gives the design's size as the reason) and
proved none of the slice's survivors equivalent.

**Top 2.** The mutant differs only when a frame's payload starts without a
block being taken, that is a frame with ``numPrbu`` 0. Then ``m_valid`` is 0,
so the stock, exponent, pair count and subcarrier hold, and no pair leaves,
because the stock holds fewer nibbles than one pair. What changes is the tag
of that cycle, which reaches the ingress FIFO only with an end marker, and
``b2c_beam_out`` never loads an end marker's tag (its word clock is enabled
for data words only). See also the weakness below.

**Top 27.** Bit 20 of VECTORS first rises after 2^20 = 1,048,576 vectors,
about 23 slots of 14 uplink symbols or 11.4 ms. VECTORS is read-only and
resets to 0, so it cannot be preset.

**Top 29.** The buffer has one address port, so reads and writes both pass
the inverted bit and the words are only relabelled. From a start of zeros no
output changes. The sign-off sets such a mutant aside for a kit RAM, but did
not try it at the top, whose size it gives as the reason.

**Top 92.** The set turns from input to transform 4 cycles earlier, after the
read of the last input word instead of its merged write. Pass 1 reads that
word (subcarrier 3,275 lands in column 37) about 1,180 cycles into its run,
long after the write, so the data are the same and the symbol is ready 4
cycles earlier. The specification bounds the transform only from above
(6,500 cycles after the last input). At the lowest output latency that the
specification's schedule allows at pace 16 (33,305 cycles), the ``resets``
run with ``+out_offset=8081 +out_start=34646`` (latency 33,333, first valid
8,095 CPRI cycles after each strobe) passed with and without the mutant. A
test that tells them apart needs a stream start within those 4 cycles of the
RTL's own finish time, which the specification does not fix.

**Top 94.** In reset the mutant's ``f_valid`` follows ``in_frame``, which the
same reset holds at 0 from its second cycle. Every register that reads
``f_valid`` is itself held in reset then, and after the release both versions
start from 0.

**Top 109.** The ring side can see an acknowledge still high when an access
starts only if the domain answered after the access had timed out (64 ring
cycles). A lane domain at its specified clock answers within a few lane
cycles. Even a late answer falls again within a few ring cycles, while the
next access to the same node can start only after its packet has returned to
the host and a new one has travelled round, about 33 ring cycles at least. A
stopped lane clock could bring it about, but the specification covers
neither a stopped clock nor what a late answer does.

**Slice 102.** The sign-off's mutant netlist splits ``packet`` by fields, and
the mutated select feeds only the header byte (bits 63:56; ``_2982_ = _2257_ &
~on[102]`` in the mutated netlist). In the idle state the mutant loads bits
55:48 into it in every cycle, which is what a byte capture loads too. The two
differ only in idle cycles without a capture, and the header byte is read only
after eight consecutive captures, which refill the whole packet (a gap in
``ring_in_valid`` restarts the count).

**Slice 104.** The mutant keeps the core clock gate open in every cycle except
those in which a weighted sample leaves the weighting. In those cycles the next
vector's weighting, at most 11.5 core cycles behind at REL_PACE 23, or the
scheduler's own busy flag still holds the gate open: no sample was lost at
pace 16 (six runs) or at pace 23 (``bank_swap``, two symbol ends). We found no
input that closes the gate in such a cycle. This is argued, not proved.

**Slice 110.** The lane side raises its acknowledge when it issues the
request instead of when the register answers. The answer reaches the hold
registers two lane cycles later (5.1 ns), while the ring side sees the
acknowledge through a two-stage synchronizer no earlier than 10 ns later and
takes the data a ring cycle after that. Only a lane clock several times slower
than the specified 390.625 MHz would show it.

**Slice 111.** Output reads go ahead of input reads until the output has
waited 20 cycles, instead of after. Only the order of the two kinds of reads
changes. The 4-entry input queue and the output's lead (a word is read up to
560 cycles before its first sample leaves) absorb one read's delay at every
pace the specification allows, and no run reaches the patience limit (see
the coverage table of the testbench's README). This is argued, not proved.

Top 20 and the core reset rule
------------------------------

Top 20 was first left here as an open question to the
specification. The interface specification now answers it in its Resets
section: from the 16th CPRI cycle after ``core_rst_n`` is asserted at the pin
until the next slot start, a slice whose DELAY is 0 sends zero samples. The
testbench's monitor holds every run to this rule (see the testbench's README
under Runs), and the ``resets`` run now resets the core while symbol 0 is
being sent, with DELAY 0 in every slice. The unmutated design passes. Its last
nonzero sample leaves in CPRI cycle 6 after the pin, 10 cycles inside the
limit, and 4,736 samples of the window were compared.

The mutant still survives, in the hand run and in V7 below. The mutant's old
entries would be read only if the read side saw the write pointer return to 0
before it saw the reset. Both cross into the CPRI domain through two-stage
synchronizers, and the write pointer is cleared one core cycle after the
slice's reset register falls, which is the very signal the read side
synchronizes. The read side therefore flushes at the same CPRI edge or an
earlier one, and every entry read after the reset was written after it. We
conclude that the mutant is equivalent in simulation at any clock ratio. The
clearing only guards against two synchronizers that resolve differently in
silicon. This is argued, not proved.

To see the check fail once, a copy of ``b2c_egress_fifo.v`` in which the core
reset reaches neither the entries nor the read side (the mutant's change, plus
``rd_flush`` without ``core_rst_in_cpri_n``) was compiled in place of the
RTL's under ``build/`` and run with ``+test=resets``. It ended with ``BENCH
FAIL``::

  ERROR 44959.035 ns: cpri1_iq = ffa6007f in CPRI cycle 16 after core_rst_n was asserted (DELAY 0)
  ERROR 44967.173 ns: cpri1_iq = ffa6007f in CPRI cycle 18 after core_rst_n was asserted (DELAY 0)
  INFO 56392.211 ns: core reset window closed: 4736 samples of DELAY 0 slices checked, last nonzero in CPRI cycle 18 after the pin

Antennas 2, 5, 6 and 7 failed in the same two cycles, and these ten lines were
the run's only errors (``10 errors, 0 notes``). Antennas 0, 3 and 4
carried zeros, because their lanes' frames of symbol 0 were dropped after the
lane reset. The single-mutant bench of the top (``mutants/mutated.v`` of V4)
was rebuilt against commit 6390be1 and run with ``+test=resets`` and
``+test=idle``: mutant 20 and the reference ``-1`` both passed, and the
``resets`` runs printed the same window line as the unmutated design (last
nonzero sample in CPRI cycle 6).

Survivors of the repaired RTL
-----------------------------

The top's run S24, on the RTL with the port repairs, left five survivors:
top 2, 27 (as S24's 28), 29, 92 and 94. Each of 2, 92 and 94 was made by
hand in a copy of the RTL and run through ``make slice-test``, ``make test``
and the seven runs of ``make repair-test``. All 18 runs passed on each copy,
as on the RTL.

* Top 94 is caught by the slice bench's ``lane_reset_stopped_clock``, which
  stops the lane clock with a frame open and asserts and releases the lane
  reset while the clock is stopped. Only the synchronizer's two release
  edges then reach the lane logic in reset, and the mutant closes the old
  frame after the release: ``reference FCS_ERR after the lane reset, idle
  blocks only = 00000001, expected 00000000``. A recovered clock stops when
  its lane loses lock, which the specification neither asks for nor rules
  out.
* Top 92 makes ``input_write_last`` rise with the real one and stay high
  until the next input entry is popped. It acts only if a set becomes input
  and closing again inside that window, which takes a refused symbol start
  and a later symbol's last subcarrier pushed before its first is popped.
  The top sends whole symbols at 8 cycles a vector or more, so a slice with
  one multiplier never meets it (reasoned, not proved), and a probe in a copy
  of the RTL that flagged the case stayed silent in all 18 runs. With two
  multipliers a stimulus of symbols of only subcarriers 0 and 3,275 reached
  it, and the mutant then finished that set's transform 6 core cycles early
  with the same buffer reads, writes and data. The specification gives no
  transform latency, so no test from it can fail the mutant.
* Top 2 differs from the RTL only on the input below, where the RTL itself
  breaks the specification, so no run that passes on the RTL can catch it.

Weakness: a frame without PRBs after a truncated one
-----------------------------------------------------

The stock of ``b2c_bfp_expand`` is emptied only when a frame's first block is
taken. A frame truncated inside a PRB leaves up to one pair less one nibble
in it. If the next frame has ``numPrbu`` 0 and a narrower width, that
leftover amounts to a whole pair at the new width, and a pair leaves with it
in every lane cycle without input. The slice bench's
``zero_prb_after_truncated`` builds this sequence (one PRB at width 16, the
same frame cut inside its PRB, then ``numPrbu`` 0 at width 8) and fails on
the RTL: both slices send 1,236 beam words with tag 1078 (symbol 1,
subcarrier 120) until the run ends, and the top would take them as samples.
Top 2's mutant sends 1,235. The run is listed in ``signoff/pending``
(``slice_test:zero_prb_after_truncated``), since the mend changes the RTL
that layout R15 carries.

Results
-------

The four sign-off runs below were made on commit ec2d50d, one at a time, each
into its own folder under ``build/``.

===  ============================================================  ============================  ==========================================
Run  Command                                                       Folder                        Verdict
===  ============================================================  ============================  ==========================================
V1   ``signoff run signoff/b2c_slice.toml --only                   ``build/so_slice_cov``        SIGNOFF PARTIAL b2c_slice (not signed
     design,bench,coverage``                                                                     off): 3 passed
V2   ``signoff run signoff/b2c_slice.toml --only mutants``         ``build/so_slice_mutants``    SIGNOFF PARTIAL b2c_slice (not signed
                                                                                                 off): 1 passed
V3   ``signoff run signoff/b2c_top.toml --only bench,coverage``    ``build/so_bench``            SIGNOFF PARTIAL b2c_top (not signed off):
                                                                                                 2 passed
V4   ``signoff run signoff/b2c_top.toml --only mutants``           ``build/so_mutants``          SIGNOFF PARTIAL b2c_top (not signed off):
                                                                                                 1 passed
===  ============================================================  ============================  ==========================================

From the reports::

  V2  mutants  all: 100 % (at least 85), 30 of 30 caught (1 others proved equivalent, 1 set aside)
  V2  mutants  control: 80 % (at least 70), 16 of 20 caught (3 others proved equivalent)
  V4  mutants  all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
  V4  mutants  control: 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

The sign-off names the catching run of slice 8, slice 90 and top 105 as
``b2c_tb.test=bank_swap``. Its survivors are the other eleven of the table
above.

=================  ============================  ============================
Figure             Before (S6 slice, S8 top)     After (V1 to V4)
=================  ============================  ============================
slice, all         96.7% (29 of 30)              100% (30 of 30)
slice, control     75% (15 of 20)                80% (16 of 20)
top, all           86.7% (26 of 30)              86.7% (26 of 30)
top, control       80% (16 of 20)                85% (17 of 20)
slice coverage     99.6% lines, 98.5% branches   99.6% (3,793 of 3,808),
                                                 98.6% (1,385 of 1,405)
top coverage       99.2% lines, 97.5% branches   99.2% (4,421 of 4,455),
                                                 97.6% (1,665 of 1,706)
bench, six runs    43.7 s (S8)                   40.6 s (V1), 40.0 s (V3)
=================  ============================  ============================

The sign-off counts the second bench toward these figures but not at a
release, where its own notes give what the first bench alone reaches: 96.7%
and 75% of the slice's draws, 86.7% and 80% of the top's, and the old
coverage figures. The six runs of the first bench are unchanged, and their
time sits at the 40 s budget or just over it, as it did before, depending on
the machine's load (the sign-off notes "the runs took 40 s in all; over 40 s
makes gatesim and mutants slow"). ``bank_swap`` adds about 9 s and stays out
of them for that reason.

Runs with the core reset rule
-----------------------------

The sign-off runs below were made one at a time, each into its own folder.
V5 to V7 ran on commit 6390be1, which adds the core reset rule to the
testbench, and V8 on commit 683f20e, whose testbench is the same.

===  ============================================================  ============================  ==========================================
Run  Command                                                       Folder                        Verdict
===  ============================================================  ============================  ==========================================
V5   ``signoff run signoff/b2c_top.toml --only bench,coverage``    ``build/so_bench20``          SIGNOFF PARTIAL b2c_top (not signed off):
                                                                                                 2 passed
V6   ``signoff run signoff/b2c_slice.toml --only                   ``build/so_slice_bench20``    SIGNOFF PARTIAL b2c_slice (not signed
     bench,coverage``                                                                            off): 2 passed
V7   ``signoff run signoff/b2c_top.toml --only mutants``           ``build/so_mutants20``        SIGNOFF PARTIAL b2c_top (not signed off):
                                                                                                 1 passed
V8   ``signoff run signoff/b2c_slice.toml --only                   ``build/so_slice_bench20b``   SIGNOFF PARTIAL b2c_slice (not signed
     bench,coverage`` (V6 again)                                                                 off): 2 passed
===  ============================================================  ============================  ==========================================

From the reports::

  V6  bench    note: the runs took 52 s in all; over 40 s makes gatesim and mutants slow
  V8  bench    note: the runs took 45 s in all; over 40 s makes gatesim and mutants slow
  V7  mutants  all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
  V7  mutants  control: 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)
  V7  mutants.csv  20,all,survived,,"rtl/slice/b2c_egress_fifo.v:80: u_slice4.core_rst_q stuck at 1 ..."

V7 leaves the same seven survivors as V4. The slice's mutant check was not
run again.

=================  ============================  ============================
Figure             V1 to V4                      V5 to V8
=================  ============================  ============================
top, all           86.7% (26 of 30)              86.7% (26 of 30)
top, control       85% (17 of 20)                85% (17 of 20)
slice coverage     99.6% (3,793 of 3,808),       99.6% (3,793 of 3,808),
                   98.6% (1,385 of 1,405)        98.6% (1,385 of 1,405)
top coverage       99.2% (4,421 of 4,455),       99.2% (4,421 of 4,455),
                   97.6% (1,665 of 1,706)        97.6% (1,665 of 1,706)
bench, six runs    40.6 s (V1), 40.0 s (V3)      51.9 s (V6), 45 s (V8),
                                                 36.8 s (V5)
simulated time     639 us (V3)                   642 us (V5)
=================  ============================  ============================

The six runs now simulate 3 us more, all in ``resets``, whose CPRI reset now
follows the core reset and its register reads, and which writes ANTENNA once
more. The check itself adds a comparison per sample. V6 ran while the
machine's load average stood at about 25 on its 15 cores. Against V1, its
unchanged runs took longer too (``idle`` 2.2 s against 1.1 s, ``ring`` 10.1 s
against 7.8 s, ``reset_min`` 9.9 s against 8.1 s), about as much as
``resets`` (9.4 s against 7.2 s). V8 repeated V6 at a load average of 15 to
21 and took 45 s, with ``resets`` at 6.2 s, below V1's 7.2 s, and ``idle``
still at 2.4 s. V5 stayed within the 40 s budget. We take the slice's
figures over 40 s to follow the load rather than the new check.

Not run here: the gate-level runs (they do not see the second bench), a
release run, and a whole sign-off of either level.
