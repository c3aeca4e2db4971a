Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and got only the requirements and the plan. They worked concrete cases
through it and reported the faults that they could show. A second reading
of the plan and the requirements later added S1 to S3, and a review of the
routed layouts at their first whole sign-off added C1 to C7. The table keeps each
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
     - SRAM clock pins are scheduled early, which also helps the read path: first about 0.9 ns, since C4 1.6 ns, derived from the routed margins. Retiming latches are the fallback.
     - Whole sign-off of the routed top in ``demod-route-8`` at every corner (hold +0.113 ns at worst; 15 SRAM input pins behind a hold buffer), and the clock check of scripts/flat_timing on sign-off's extraction: SRAM clock pins 1.661 ns ahead of the bank registers at the slow corner, against 1.6 ns scheduled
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
   * - C1
     - The power grid was not sized from its budget. The top dropped 0.18% against its 1.5% share and a lane 0.07% against 1.0%, while the grid's Metal5 straps (two of 0.9 um every 20.16 um) and TopMetal1 straps took tracks where channel A was short of them.
     - minor
     - Strap pitches derived from each level's share with a third kept for switching current and current density, bounded by the SRAMs' 47 um supply pins: top Metal5 at 40.32 um a net, TopMetal1 at 151.2 um, lane Metal4 at 100.8 um (doc/plan/floorplan.rst, Power).
     - ``demod-route-8`` and ``lane-route-4``: sign-off IR drop 0.17% (VDD) and 0.21% (VSS) and 0.13% and 0.12%; global route overflow from 1,375 to 803 tracks with the outline goal (``demod-grt-6a``)
   * - C2
     - The top's global route ended with 1,375 tracks of overflow, and small upstream changes moved the detailed route between 0 and 251 violations at the row edges of H0 and D0.
     - serious
     - The congestion map showed TopMetal1 overflowing across row D0 over each lane's 64 antenna 0 inputs, which held a third of the lane's south edge, and channel A carrying more than channel B. The lane's south buses are interleaved over the whole edge, the grid of C1 gives tracks back, and channel A takes 30.24 um of channel B's height. Three further attempts are recorded. The global route still ends with 61 tracks of overflow, so the item stays in signoff/pending.
     - ``demod-route-8``: 65 tracks after the first global routes, 61 at the end; no violation after the first detailed route call at 8 threads and at 4 (``demod-route-8t4``, the same layout); attempts ``demod-grt-6c`` to ``6h`` and the overflow of ``demod-route-6p`` (runs/fourth_route.rst)
   * - C3
     - The lane abstract left the spacing gap beside each pin open and dropped the lane's own via enclosure standing 5 nm beside it, so the top's router laid a wire 5 nm off ``u_lane2/in_h1[23]`` and the rule deck found a notch (M4.b).
     - serious
     - The abstract adds every shape of a pin's own net within that gap to the pin's port, so the router sees the metal that the deck sees. The reroute of nets landing beside a pin is removed.
     - ``demod-route-8``: top DRC 0 (kit main rules); the route stages count 55 wires that land partly on a lane pin, which the deck judges
   * - C4
     - The SRAM clock pins led their bank registers by 1.61 ns against 0.9 ns scheduled, because the lead was set once on estimated wires.
     - serious
     - The lead is derived from the routed margins as 1.6 ns (fast-corner input hold bounds it below, input setup above) and built at the tree stage and again on extracted wires after routing, with SRAM input setup and hold and read slack reported at both corners.
     - ``demod-route-8``: lead 1.572 ns after routing (flow), 1.661 ns in the flat clock check; slow corner input setup +2.31, input hold +0.43, read +0.47 ns; fast corner input hold +0.15 ns
   * - C5
     - Flat hold read +0.016 ns against +0.060 ns at the top alone.
     - minor
     - The worst flat paths were FFT inputs into ``u_fft_in`` at the top, not lane boundaries. The flat check reads the kit's newer cell library, with pin capacitance ranges, which took 0.035 ns, and refers port delays to a register nearest the mean over the lanes too. The repair stage referred them to a register chosen before any wires, 0.04 ns late. It now reads the routed extraction before the constraints.
     - ``demod-route-8``: flat hold +0.099 ns, top hold +0.113 ns (runs/fourth_route.rst has the paths before and after)
   * - C6
     - The top synthesizes to 35,950 cells against the first estimate of 14,000.
     - minor
     - The plan states the planned size by unit, measured on the frozen RTL, and why each unit needs it (doc/plan/size.rst).
     - Synthesis of each unit alone and of the whole top (doc/plan/size.rst)
   * - C7
     - The README picture showed wiring over the whole block, so the floorplan could not be read from it.
     - minor
     - The README shows the floorplan: cells and macros without the metal above Metal1, the SRAM rows and lanes coloured, the bands named. The routed pictures stay in runs/.
     - runs/floorplan.png from ``demod-route-8``
