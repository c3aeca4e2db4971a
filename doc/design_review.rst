Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and got only the requirements and the plan. They worked concrete cases
through it and reported the faults that they could show. A second reading
of the plan and the requirements later added S1 to S3, and a review of the
routed layouts at their first whole sign-off added C1 to C7. The clock
gating of release 1.1 had a review of its own, with findings G1 to G5 in the
last section. The tables keep each finding with its failing case, the fix
and the test or run that covers it. Bench runs are named as in the
testbench (``test=NAME``), layout runs as in runs/runs.rst.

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

Release 1.1: clock gating
-------------------------

The plan for the clock gating of release 1.1 was given with the
requirements and the released design to a reviewer who had no part in it.
Limits, errors and mode changes were worked first, then ordinary operation
and the budgets, and the plan was fixed as below.

Found sound: core reset and AHB reset, each alone and while the gate is
closed, a set taken or a status read while the gate is closed, the input
protocol errors, the four-state start, scan with ``test_mode`` as every
gate's test enable, full-rate throughput, the 15-cycle latency and the skid
depth (no stage is added), the timing of the unit gates, insertion delay
with two gates in series (about 4.4 ns) and the clock-layer rule.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - G1
     - In ``test=reset_core`` the bench checks ``fft_ready`` high about 55 idle cycles after a core reset and finds it low, because the input buffer sat below the closed gate. The interface says that ``fft_ready`` never waits for ``fft_valid``, so a neighbor that waits for ready would deadlock.
     - serious
     - The link control of ``fft_in`` stays on the ungated ``clk``, and each input slot is behind its own gate, enabled by its push. The first beat of a burst lands while the idle gate is closed and opens it. A pop counts only on an edge that the gate passes.
     - The locked testbench passes all twelve runs, the eleven of release 1.0 unchanged and ``test=gating`` (41 one-symbol bursts, each started 0 to 40 cycles after the last LLR of the one before); ``make gating-test``, check "burst starts", both in ``demod-release-1.1``
   * - G2
     - ``param_status`` sent a new snapshot as soon as each acknowledge returned, about every 10 cycles, so a handshake was pending in most cycles, 16 quiet cycles never came and idle power stayed at that of release 1.0.
     - serious
     - A snapshot is sent only when ``QUEUED`` or ``SUBFRAME`` changes, and twice, so that the handshake rests with the request high. "No symbol" means no symbol awaiting reads, since the last half stays bound for the next symbol's pilots.
     - ``make gating-test``, check "idle tail": the gate closes 18 cycles after the last LLR of ``test=workload`` and stays closed; the idle figure of ``demod-release-1.1``, runs/power.rst
   * - G3
     - The last beat waits in the port register of ``llr_out`` with ``llr_ready`` low for 30 cycles. The gate closes after 16 with ``llr_valid`` frozen high, and when ready rises the decoder takes the same beat at every edge. Forcing ``llr_valid`` low instead withdraws the beat.
     - serious
     - The gate closes only with ``llr_valid`` low and no data beat in flight, which holds from the cycle after the last beat leaves the port.
     - ``test=gating``: ``llr_ready`` low for 30 to 60 cycles near the last LLR of each burst, against the model; ``make gating-test``, check "stalled last beat"; ``make gating-test-bad`` shows the testbench failing on a duplicated and on a withdrawn beat
   * - G4
     - Always-on registers clocked near the root, at about 0.5 ns against 3.8 ns for the rest, give 3.3 ns of skew, a port register 3.3 ns off the latency that the port delays refer to, an ``fft_valid`` path short by about 1.5 ns, shift-mode hold without lockup latches and about 3 ns of removal on every reset pin.
     - serious
     - The always-on registers are balanced to the common latency. Only the idle gate's clock pin is early, and its enable still has most of a cycle.
     - Flat clock check over every register, flat timing and the shift check in ``demod-release-1.1`` (runs/power.rst)
   * - G5
     - With the last set of subframe k still queued and the next set in entry 1, a third set waits about 4.9 ms for the first ``fft_sof`` of the next burst and holds the gate open all that time. The bench's idle tail has no AHB traffic, so the idle figure would pass without the saving.
     - serious
     - Only a request that the queue can take, or an acknowledge still returning, opens the gate. A set that waits for room is taken after the next symbol start, as at release 1.0.
     - ``make gating-test``, check "waiting set" on ``gating_sets``: with two sets queued and a third pending, the gate stays closed until the next FFT beat, and the third set is taken within 40 cycles of that symbol start

Minor notes of the same review:

- The SRAM tree branched from the ``clk`` port net, above the idle gate. It
  now branches from the gate's output, so the SRAM clocks stop with the
  core. Idle power and the flat clock check, runs/power.rst.
- The top's idle figure took each lane at its workload figure. The top's
  idle configuration for sign-off names the lane's idle run, so each lane
  counts at its idle figure. Idle power, runs/power.rst.
- Scan capture does not exercise the gate enables, because ``test_mode``
  holds every gate open. The plan states this limit in "Clock gating",
  subsection "Test mode", and fault coverage is not measured.
- A workload target of 165 mW was not shown reachable. A count from
  sign-off's per-instance power lands near 165 to 170 mW, so the target is
  170 mW. Workload power, runs/power.rst.

Release 1.2: spare cells, area recovery and the 1.1 findings
------------------------------------------------------------

The plan for release 1.2 (spare cells, area recovery and the fixes of the
1.1 review) was given with the requirements and the released design to a
reviewer who had no part in it. Limits, errors and mode changes were worked
first, then the budgets, and the plan was fixed as below.

Found sound: equivalence, gate simulation and mutants with tied spares, the
padding rule (only the spare scan flop has six signal pins), reserved
tracks and clock layers, the power margin, the insertion target of 4.85 ns,
the top's utilization with shared SRAM ties, the lane's spare count, the
SRAM tie levels and the change of the lane's abstract.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - With its clock pin tied, a spare flop that a later change makes a register bit of ``param_ctl`` must join a leaf net of the core tree that already holds its eight sinks, or take a spare buffer as a new leaf driver, at an arrival that nothing balanced, against 0.611 ns of the 0.7 ns flat skew. A bit in ``ahb_regs`` needs ``hclk``. Frozen base layers allow no new or moved tree cell.
     - serious
     - Spare flops and the spare clock gate are sinks of their domain's tree (``hclk`` for the cluster beside ``ahb_regs``, the core tree below the idle gate elsewhere), balanced by the tree builder. Only data inputs and the gate's enables are tied.
     - The flat clock check counts the spare flops and gates among every register (line "registers"), in ``demod-release-1.2``; the spare map gives each spare flop's and gate's clock net (doc/spares)
   * - S2
     - The scan stitcher stops on a scan flop with no clock, and the scan-enable check fails on an ``SCE`` pin that ``scan_en`` does not reach. A spare used later would have to join a chain, the scan enable and the reset, each on nets already at their fanout limit, which spends the cluster's buffers.
     - serious
     - Spare flops take their domain's reset, join their domain's chains by location and take ``SCE`` from the ``scan_en`` tree. A later change rewires only the data input and output.
     - The shift check through every chain, which counts the spare flops of each chain, in ``demod-release-1.2``
   * - S3
     - The lane's constraints give every port 6 ns and 20 fF. Flat setup (+0.122 ns) and hold (+0.074 ns) are worse than either level's, so the worst paths cross the lane boundary. Downsizing the port logic by 0.13 ns makes flat setup negative, and a weaker output driver meets up to 318 fF at the top.
     - serious
     - Downsizing is judged on flat timing with sign-off's extraction and a stated margin, and the lane's port buffers and the logic between each port and its register stay as they are.
     - Flat timing and ``make lane-boundary``, before and after the lane's recovery (runs/release_1_2.rst, "Area")
   * - S4
     - 140 rows are 391,693 um2, and 58% of them 227,182 um2 of cells. Release 1.1 has about 229,900 um2 and the spares add 2,700 to 3,500, so the lane must lose 5,500 to 6,200 um2, and S3 takes the boundary out of the pool. The larger pool was thought to be one tie cell per reset pin of the 875 flops without a reset.
     - serious
     - The plan states the budget and the tie rules. Ties are shared within a pin count and a wire length per tie that the rules report checks, since sign-off's timer skips constant nets.
     - The floorplan check's utilization at both levels and the rules report's count per tie cell, in ``demod-release-1.2``
   * - S5
     - A net of a later change that runs 250 um (lane) or 400 um (top) to a cluster can break the antenna ratio on a NAND2 input (about 240 um of minimum Metal2 at ratio 200), and frozen base layers admit no new diode.
     - serious
     - Each cluster holds two antenna diodes, and a metal-only change repairs antennas with these and with layer changes alone.
     - The spare map lists the diodes; the floorplan check counts them by cluster, in ``demod-release-1.2``

Minor notes of the same review:

- Shared ties were not expected to free the congested rows, since channel
  B holds as many ties with almost no overflow, so the route margin is read
  again rather than assumed.
- Metal4 landing pads inside the lanes' outlines must meet their area rule
  once the Metal2 and Metal3 pin metal becomes obstruction.
- The SRAM lead is held on its mean, with every pin inside the derived
  bounds.
- Spares are fixed after legalization, since ``dont_touch`` does not stop
  the detailed placer.
- The release records the SHA-256 sums of its final DEF and GDS, so that a
  later release can show that its rebuilt start is this base.
- The mean clock arrival given to chip integration moves with the
  insertion delay.

Release 1.3: hold repair, area at its causes, and a signed-off release
----------------------------------------------------------------------

The plan for release 1.3 (hold repair with delay cells, the lane boundary,
scan shift hold, the lane's logic and the spares' bounds) was given with
the requirements and the released design to a reviewer who had no part in
it. Ordinary operation, limits and mode changes were worked first, then the
budgets, and the plan was fixed as below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - D1
     - With the delay cells allowed, the hold repair takes the one cell with the most delay per area at the fast corner for a whole run, ``dlygate4sd3_1`` (0.258 ns, 16.33 um2) against ``buf_1`` (0.049 ns, 7.26 um2). A fix of one or two buffers then grows from 7.26 or 14.52 um2 to 16.33 um2, and the shift-path fixes are of that kind. The delay cell costs about 0.6 ns of setup at the slow corner, so endpoints with 0.5 to 1 ns of slack stay unfixed.
     - serious
     - The fix sizes per endpoint predict the saving first. The hold repair runs in two passes: the delay cell alone to the margin less 0.05 ns, then buffers alone to the full margin.
     - The repair-pool split with the fix sizes, on release 1.2 and on 1.3 (runs/repair_pools.rst); hold cells by master at every stage, in the stage logs of ``demod-release-1.3``
   * - D2
     - The lane repaired hold on its crossbar inputs against a minimum input delay of 0.0 ns at the registers' mean arrival, though those inputs come from a register through a mux and up to 2 mm of wire. A delay cell on such an input would cost about 0.6 ns at the slow corner, against +0.449 ns of flat setup on the worst path into ``u_lane1``.
     - serious
     - The crossbar inputs' minimum input delay comes from the top's earliest measured arrival at the lane pins at the fast corner, less a stated margin (0.271 ns less 0.12 ns). Delay cells stay off the paths from a level's inputs to their first registers.
     - ``make lane-inputs`` on release 1.2 and 1.3; ``make lane-boundary``, flat and through the views; flat hold over the top and its lanes, in ``demod-release-1.3``
   * - D3
     - Resizing treats delay cells and buffers as one family, so a delay cell turned back into ``buf_2`` after the last hold repair loses about 0.2 ns of hold at the fast corner, and a path repaired to 0.05 ns ends near -0.15 ns. The 1.2 hold buffers average 7.86 um2, so many were resized after their insertion.
     - serious
     - Every hold cell keeps its master once inserted (``dont_touch`` after each repair, the ECO's included), and every stage reports its hold cells by master.
     - The hold-cell lines of every stage log; flat hold and sign-off hold at the fast corner, in ``demod-release-1.3``
   * - D4
     - The lane lacked 6,819 um2 for 58%. Under a fanout limit the fanout buffers can only become smaller, and the lane's hold pool is small, so the flow's pools alone give about 6,200 um2 at best.
     - serious
     - A bit-exact change of the RTL: three multipliers and a shared term for each conjugate product in ``lane_combine``, with the same integers as four. The lane keeps ``LANE_BITS`` of 14 and every function.
     - ``make lane-combine-test`` against the products written out; the locked testbench, equivalence and the mutants in ``lane-release-1.3``; the floorplan check's utilization
   * - D5
     - A bound of 2.5% at the top is 691 cells, 24 clusters, and in release 1.2 24 clusters left a register at 404.3 um, while the one placement that reached every register on the legalized clusters took 25.
     - serious
     - The top's share bound is 1% to 3% of its cells at synthesis of the same build, and the place stage adds clusters while a register lies beyond the cover from the legalized clusters.
     - The floorplan check's spare share and reach on the final layouts, in ``make signoff`` of release 1.3

Minor notes of the same review:

- The stitch runs before the clock tree and cannot order the chains by
  branch latency, so it groups the flops of each clock gate in larger tiles
  at the top, or the LLR chains are stitched again after the tree.
- A route target of 125 tracks lay below all nine draws of release 1.2, and
  hold cells do not carry channel A's through-traffic, so the release gives
  the median and worst overflow over its draws and the pending row stays.
