Design review
=============

The plan was read, before design work, for three kinds of failure each on its
own: ordinary operation, limits and mode changes, and the budgets. A second
reading against the requirements added cases S1 to S5, and a reading of the
floorplan of four columns of two slices, by a reader new to the plan, added F1
to F8. Each row gives the failing
case, its severity, the fix that is now in the specification, and the test or run
that covers it. No requirement was eased.

=====  ========  ============================================  ============================================  ==================================
Id     Severity  Failing case                                  Fix                                           Covered by
=====  ========  ============================================  ============================================  ==================================
R1     serious   Each slice crossed its first sample into      One CPRI-domain slot start made in the top    bench ``workload`` (all eight
                 cpri_clk through its own synchronizers, so    and sent through equal register stages; each  streams equal to the sample)
                 with 100 ps of skew a cpri_clk edge inside    slice starts a fixed 8 cycles later from a
                 the window started half the slices one        pre-filled FIFO. Core, CPRI and ring resets
                 sample late (2.5 rad at 49 MHz off centre).   are synchronized once in the top.
R2     serious   A 53-PRB frame at line rate left 573 REs      Timed release at a programmed offset; absent  bench ``skew_ppm``; model tests of
                 waiting against 512 deskew places, and a      samples go out as zero and are counted,       the window rules
                 lost frame stalled a data-driven release      samples outside the window are dropped and
                 while seven lanes overflowed.                 counted, a frame counts only after its FCS.
R3     serious   An ingress FIFO draining one sample a core    ``beam_*`` carries one deskew word (two       bench ``workload`` (line-rate
                 cycle queued 131 REs (4,000 flops) a frame.   samples) a core cycle.                        frames on all lanes)
R4     serious   A strobe-timed bank swap put the next slot's  The row sender swaps at the first row fetch   long run ``weights_slot`` (``make long-test``)
                 rows on the last groups of a 2 us late        of a new slot and only to a committed bank;
                 symbol, and a refill straddling the swap      the freed bank is handed back, and writes
                 made a mixed bank live.                       while a commit is pending are refused.
R5     serious   Gating the delay line when the last sample    Gate only after DELAY plus the pipeline       bench ``reset_min`` (idle entry and exit epoch)
                 entered lost the last 512 samples and         depth of zeros is written; zeros after a
                 replayed them at the next uplink slot.        reset or a delay change until DELAY samples.
R6     serious   512 places give 512 delays but 0 to 512 is    Read before write in every two-sample frame,  bench ``workload`` (delays 0, 1, 511 and 512 over the slices); long run ``delays``
                 513, so one end of the range was 4.17 us      with a read-ahead output register, so every
                 wrong.                                        delay has one fixed latency.
R7     serious   850 ps of logic a stage misses the slow       720 ps a stage inside a level and 620 ps      placement timing of both levels
                 corner by about 130 ps with scan flops.       across the slice boundary.                    (runs/)
R8     minor     Pass 2 in place leaves time in digit-         The output reads columns in digit-reversed    model tests (layout algebra);
                 reversed columns, so reading in column order  order, and the model derives both maps.       bench ``workload``
                 sent samples 512 to 519 for 64 to 71.
R9     minor     930 north pins exceed the 687 slots of M5 on  North pins on M3 and M5.                      floorplan check in CI
                 a 66 um edge.
R10    minor     A register beside an SRAM misses the 50 ps    The SRAMs are clocked about 60 ps before      SRAM clock moves in each tree run
                 SRAM hold at the fast corner.                 their input registers (see S4).               (``cts_sram.txt``, run R7); hold
                                                                                                             at the SRAM pins in sign-off S12
S1     serious   Restarting the CPRI output from each          The first synchronized strobe starts a free-  bench ``workload`` cadence check;
                 synchronized strobe changes the sample        running 122,880-cycle counter; later strobes  bench ``ring``: a strobe off the slot
                 cadence by one cycle, since core_clk and      only check it and count mismatches.           period counts once, cadence unbroken
                 cpri_clk are asynchronous.
S2     serious   At 8 cycles a subcarrier 2 us is 266          Release paced at 11.5 cycles a subcarrier by  bench ``skew_ppm`` (pace 23, 2 us
                 samples, so a 27-PRB frame 2 us early ends    default (``REL_PACE`` 23), 8 as the fastest   skew, 27-PRB frames); schedule
                 589 places ahead and 77 samples are lost.     setting; the envelope is stated.              model at both paces
S3     serious   The timed release keeps sending zero vectors  A TDD uplink mask by symbol and slot; in      bench ``idle``, and ``reset_min``
                 in downlink slots, so no clock gate closes    downlink symbols nothing is released, no      (idle entry and exit);
                                                                                                             ``make idle-power`` (run R7)
                 and the absence counters rise by 45,864 a     rows are sent, no transform runs and the
                 slot.                                         absence counters stay.
S4     serious   Clocking the SRAMs 60 ps after their input    The SRAMs are clocked about 60 ps before      SRAM clock moves (``cts_sram.txt``,
                 registers adds 60 ps of hold to about 9,500   their input registers; the 60 ps comes out    run R7); hold at the SRAM pins in
                                                                                                             sign-off S11 and S12
                 SRAM inputs.                                  of the register-to-SRAM setup path.
S5     serious   A frame with a corrupted startPrbu wrote      Writes to present words are refused and       bench ``skew_ppm`` (corrupted
                 over samples of a passed frame, and its FCS   counted; a failed frame clears only the       header frame); model test of the
                 failure then cleared them as well.            words it wrote.                               deskew's present words
F1     serious   At pace 16, 2 us of skew is 266 positions     The pace-16 envelope is 19 PRBs (228          documents only; no bench run has a
                 and 100 ns is 13, so a 20-PRB frame's last    samples), whose last sample stays within 511  20-PRB frame 2 us early at pace 16
                 sample is 505 ahead against 498.              less 13.                                      (listed)
F2     serious   A symbol-buffer read and write in one cycle   The top answers such a read with zeros, so    assertion ``no_blocked_read`` in
                 were said never to meet in one buffer, but    it must never happen: a bound assertion       ``make test`` and ``make long-
                 no check held the slice's scheduler to it.    fails on it in every run.                     test`` (8 runs, never fired)
F3     minor     A 60 ps SRAM clock lead, counted as skew,     The skew limit holds between registers; the   ``cts_sram.txt`` of each tree run;
                 leaves 40 ps for the rest of the tree.        lead is a planned offset and is reported      hold sign-off
                                                               apart.
F4     serious   core_clk insertion of 595 ps has no split     Measured first: the routed slice takes about  flat timing (``make flat-
                 between the levels, with about 930 um of      400 ps from its pin, which leaves the top     timing``, run R7);
                                                                                                             ``signoff/pending``
                 wire from the pin to the farthest register.   about 200 ps. A miss is listed with its
                                                               figure.
F5     minor     The interface still gave the slice's lanes    The slice's edges in the interface follow     floorplan check in CI
                 and CPRI outputs on the south and north       the floorplan (lanes west, CPRI east, ring
                 edges.                                        and scan south).
F6     minor     A realistic cell mix would fill only about    Not a fault: the outline comes from the       floorplan of the slice (55.9%)
                 45% of 200 x 88 um.                           synthesized area, 8,762 um2 of cells and 702
                                                               um2 of SRAM at 56%.
F7     minor     A north-row slice's lane clock and data run   Clock and data take one path, and the         flat timing, lane inputs
                 480 um, and 5% OCV can set them about 24 ps   slice's input window is judged on the flat
                 apart.                                        layout.
F8     minor     Broadcast hops of 316 and 280 um break the    The stage rule is restated by distance; the   placed and routed timing of the
                 plan's 250 um a stage.                        hops meet timing with room to spare.          top
=====  ========  ============================================  ============================================  ==================================
