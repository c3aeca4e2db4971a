Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and got only the requirements and the plan. They worked concrete cases
through it and reported the faults that they could show. A second reading
of the plan and the requirements later added S1 to S3. The table keeps each
finding with its failing case, the fix and the test or run that covers it.
Bench runs are named as in the testbench (``test=NAME``), layout runs as in
runs/runs.rst.

Found sound: every FFT beat writes at most one word per bank for both pilot
patterns, every read beat uses four different columns for all 32
DL_PermBase values and both renumbering rules, the four previous pilots of
each cluster pair lie in four different columns, and 180 data beats plus 30
pilot reads fit in 256 cycles. The layout proofs of the model repeat the
first three exhaustively (doc/plan/memory.rst).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - A modulation or DL_PermBase change applied at ``fft_sos`` of symbol n+1 reaches the last reads of symbol n, and a change applied at the read boundary descrambles the pilots of n+1 with the old seed.
     - serious
     - Sets are queued in the core and bound at ``fft_sos`` to the symbol's buffer half. Each unit uses the set of the half that it works on. Pilots are stored descrambled.
     - ``test=change``: zone and modulation change on consecutive symbols at full rate, every beat against the model
   * - R2
     - After reset, symbol 0 reads row 3 of the other half, never written, and X reaches the LLRs. In later subframes it reads a symbol 5 ms old.
     - serious
     - A flag per half, cleared by core reset, ``fft_sof`` and a zone change, makes the pilot unit use the symbol's own pilots only.
     - ``test=first``: first symbol after reset and after ``fft_sof``; the four-state reset check (scripts/reset_xcheck)
   * - R3
     - ``llr_ready`` low for 60 cycles during a read. Gated lane registers drop the beats in flight, or a stalled port B is taken by a pilot read and the lanes see pilot words as data.
     - serious
     - The read sequencer stops at issue only, on credit from a 16-place skid buffer that covers every beat in flight. Pilot reads continue and count in the overwrite check.
     - ``test=backpressure``: ``llr_ready`` low for one cycle, random gaps and a whole symbol
   * - R4
     - ``hresetn`` falls 0.2 ns before the core samples the synchronized request, and the held parameters change under it.
     - serious
     - The held copy is not cleared by ``hresetn``. After either reset the request is realigned with the synchronized acknowledge.
     - ``test=reset_ahb`` (``hresetn`` while a set is pending), ``test=reset_core`` (core reset alone in mid-traffic)
   * - R5
     - With a resynchronized ``hresetn``, the first NONSEQ write after release is sampled while the slave is still in reset and ends OKAY.
     - serious
     - ``hresetn`` is used as released by the system, synchronously to ``hclk``. doc/interface.rst says so.
     - ``test=reset_ahb`` and ``test=reset_core``: an access on every port in the first cycle after each reset
   * - R6
     - ``A_DIN`` needs 1.03 ns of hold at the slow corner, a register gives 0.35 ns, so about 900 SRAM pins miss by up to 0.72 ns.
     - serious
     - SRAM clock pins are scheduled about 0.9 ns early, which also helps the read path. Retiming latches are the fallback.
     - Whole sign-off of the routed top in ``demod-route-3`` at every corner (hold +0.060 ns at worst; two of 4,960 SRAM input pins behind a hold buffer), and the clock check of scripts/flat_timing on sign-off's extraction: SRAM clock pins 1.61 ns ahead of the bank registers at the slow corner, where 0.9 ns was scheduled, because the tighter registers' tree of that run came 0.6 ns later
   * - R7
     - Bank registers, SRAM tie-offs, crossbar, write muxes, skid and scan overhead reach about 5,900 cells before the pilot datapaths, against 14,000 for the top.
     - minor
     - Count at first synthesis and correct the planned size. The ceiling is 28,000.
     - First synthesis cell count by unit (runs/runs.rst)
   * - R8
     - Column 0 bit 0 to lane 3 is at least 2.44 mm, beyond the 2 mm of the requirements.
     - minor
     - Mux at each lane's x, repeaters in the channels. It closes in one cycle with margin.
     - Crossbar paths into the lanes: +1.40 ns at placement (``demod-place-1``), and within the +0.469 ns worst setup slack of the routed top at sign-off and the +0.204 ns of flat timing over the top and its lanes (``demod-route-3``)
   * - R9
     - At 14 bits a lane of about 22,000 cells makes the outline 1.32:1, at 10 bits 1.64:1.
     - minor
     - Lane width and column pitch are set with ``LANE_BITS`` at RTL freeze.
     - Outline check at freeze (scripts/check_floorplan)
   * - S1
     - The FFT neighbor holds beat 100 when ``rst_n`` alone is pulsed. Sets bind only at ``fft_sos`` and ``fft_ready`` stays low with no set bound, so beat 100 is never taken and the link hangs. Accepting it instead makes a protocol error with no way out.
     - serious
     - After a core reset or a protocol error the input takes and drops beats until one with ``fft_sof``, which starts the next subframe. Beat 0 of a symbol waits inside the block for its set, so ``fft_ready`` never depends on a set for a beat that is not a symbol start.
     - ``test=reset_core``: reset while the neighbor holds beat 100, then a commit, recovery at the next ``fft_sof``; ``test=errors``
   * - S2
     - A set names only its first symbol. A set queued early for subframe N+1 from symbol 0 already "applies" at symbol 7 of subframe N, and a late set for a zone starting at symbol 10 leaves symbol 10 on the old set.
     - serious
     - Each set carries a subframe number and a first and last symbol. A symbol binds only a set whose range covers it, waits for one otherwise, and sets behind the symbol are removed.
     - ``test=sets``: late set, next-subframe set queued early, sets behind removed
   * - S3
     - ``rst_n`` asserted 1 ns before an edge during a transfer drops ``fft_ready`` and ``llr_valid`` inside the neighbors' setup window, and a neighbor may count a beat that the block's input registers, already in reset, never took.
     - serious
     - ``rst_n`` is synchronized on both edges. ``fft_ready`` and ``llr_valid`` fall on a clock edge from a register, and the rest of the core is reset one cycle later.
     - ``test=reset_core``: after ``rst_n`` falls, both fall on an edge and no transfer is taken after it
