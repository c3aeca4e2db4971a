Fourth routing: outline goal, grid, routing margin and SRAM clock lead
======================================================================

This pass closed the block at the outline that the utilization targets
give, and went after the places where the third routing (third_route.rst)
passed without margin. Three runs of ``make signoff THREADS=8
SIGNOFF_RUN_ARGS=--record`` in a clean clone were made: ``demod-route-6``
at commit ece691c and ``demod-route-7`` at 7f27fbf passed both whole
sign-offs, the second with a wider channel A, but its rules report failed
on one clock trunk net; ``demod-route-8`` with ``lane-route-4`` at 5013a4e
passed everything. The lane is the same in all three. The figures are
``demod-route-8``'s unless another run is named. The trials between them
ran the same flow from an experiment folder and were judged at global route
unless a route is named.

Outline goal
------------

The top's rows were sized for 21% of growth after the floorplan, and the
final layout of ``demod-route-3`` held 853,227 um2 of cells, 18.3% over the
721,000 um2 that its floorplan measured, so it ended at 51.3% and 6,602,080
um2 against the goal of 6,550,000 um2. The rows are now sized for 18%. The
channels came down from 211.68 to 204.12 um, and the die from 3252.48 x
2029.86 um to 3252.48 x 2007.18 um, 6,528,313 um2. The lane, at 392,201
um2, already met its goal of 393,000 um2.

Power grid
----------

The plan now derives the strap pitches (doc/plan/floorplan.rst, Power). At
the top the Metal5 straps went from 20.16 to 40.32 um a net and the
TopMetal1 straps from 75.6 to 151.2 um; in the lane the Metal4 straps went
from 50.4 to 100.8 um.

.. list-table::
   :header-rows: 1

   * - Level, rail
     - Third routing
     - This pass (sign-off)
     - Share kept for static drop
   * - top, VDD / VSS
     - 0.18% / 0.13%
     - 0.17% / 0.21%
     - 0.5%
   * - lane, VDD / VSS
     - 0.07% / 0.06%
     - 0.13% / 0.12%
     - 0.33%

The global router's capacity, in tracks across gcell edges over the whole
top, before and after the layer adjustments:

.. list-table::
   :header-rows: 1

   * - Layer
     - ``demod-route-3``
     - ``demod-route-8``
   * - Metal5
     - 1,041,219, 848,155 after adjustment
     - 1,123,151, 933,147 after adjustment
   * - TopMetal1
     - 224,875, 131,991 after adjustment
     - 246,184, 138,453 after adjustment

The die of ``demod-route-8`` is 22.68 um lower, so the gain per unit of area
is a little larger than the table shows. With the outline goal and the lane
abstract below, the top's first global routes overflowed by 803 tracks
where ``demod-route-3`` had 1,375 (``demod-grt-6a``).

Reading the congestion
----------------------

We binned the global router's congestion report by band, SRAM column and
direction, and named the nets of the worst gcells by the registers, pins
and blocks that they join.

- Horizontal overflow sat in channel A at x 800 to 1000 um and 1400 to 1800
  um, over the full height of the channel: the write data from
  ``u_write_path`` to the bank registers of all four columns, the bank
  outputs ``q_d0`` and ``q_h0`` on their way to the four crossbar muxes, and
  their buffers.
- Vertical overflow sat on TopMetal1 across row D0 at x 1000 to 1400 um,
  from the channel up to the lane row. Most nets named there were
  ``u_lane1/in_y0`` and ``in_h0``: the lane's 64 antenna 0
  inputs took 312 um of its 741 um south edge, and the 95 TopMetal1 tracks
  over that stretch of D0 could not carry them with the lane's own outputs
  and the antenna 1 write data crossing there. Antenna 1's inputs, spread
  over the whole north edge, left row D1 without overflow.
- The tie cells, one per tied SRAM pin (4,096), fill the first row beside
  each SRAM's pins, but the overflow did not follow them: channel B has as
  many and had almost no overflow, so we left them.
- Inside rows H0 and D0 near their pin edges, vertical overflow came from
  nets that drop from TopMetal1 to Metal5 over the macro to run along it.

The lane's south buses are now interleaved bit by bit over the whole edge
(noise variance, antenna 0 data, antenna 0 channel, LLR outputs, with the
clock in the middle). The top's first global routes then overflowed by 226
tracks and the last incremental route by 212 (``demod-route-6b``), on
TopMetal1 (115), Metal2 (54), Metal3 (49) and Metal5 (7), mostly at the pin
edges of rows H0 and D0.

Attempts that were not kept
---------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow after the first global routes
     - Why not kept
   * - ``demod-grt-6c``
     - Metal5 and TopMetal1 capacity over each SRAM cut by 30%, to send crossings through the gaps between SRAMs
     - 1,394 tracks
     - the tightest area moved to the gap between row D0 and the lanes
   * - ``demod-grt-6d``
     - Metal2 kept free 40% for 45%, TopMetal1 5% for 15%
     - 716 tracks
     - TopMetal1 has about four tracks to a gcell, so any share from 1% to 25% takes one of the four; the Metal2 change moved the placement
   * - ``demod-grt-6e``
     - every register on the net of one SRAM pin moved to that pin after global placement
     - 1,798 tracks
     - pilot unit registers that read the banks were pulled away from their logic
   * - ``demod-grt-6f``
     - as 6e, registers of the bank array only
     - 1,571 tracks
     - the antenna 1 write data now crossed the lane row through the 40 um lane channels on Metal2
   * - ``demod-grt-6g``
     - as 6e, read data registers only
     - 2,400 tracks
     - the pin edges of D0 crowded; the read slack at global route rose only from +1.13 to +1.24 ns
   * - ``demod-grt-6h``
     - TopMetal1 kept whole in global routing
     - 33 tracks
     - the first call of the detailed router left 99 violations (88 Metal5 spacing), against 19

With these changes the detailed router's first call still left violations:
19 at 8 threads (``demod-route-6``, the same layout as ``demod-route-6b``)
and 46 at 4 threads (``demod-route-6t4``), all TopMetal1 and Metal5 spacing
and shorts where wires drop from TopMetal1 over rows H0 and D0 near their
pin edges. The second call cleared them in both, and ``demod-route-6``
passed the whole sign-off.

How thin that margin was showed when the final stage took the vias'
resistance from the technology LEF (``demod-route-6p``, not kept). That
changed the lane's timing views and so the top's synthesis and placement,
and the top's global route overflowed by 666 tracks, the first router call
left 1,023 violations and the third 230, at the same edges.

Channel A
---------

Channel B held no overflow worth the name in any run, while channel A
carries its half of the crossbar and also the write data to all four
columns and the LLRs on their way east. Channel A now takes 30.24 um, two
block steps, of channel B's height (234.36 and 173.88 um), so that the lane
row moves by whole steps and the die keeps its height. The top's first
global routes then overflowed by 65 tracks and the last incremental route by
61 (TopMetal1 49, Metal2 9, Metal3 7, scattered along the top edge of row D0
and over row D1), and the first call of the detailed router left no
violation at 8 threads (``demod-route-7``, ``demod-route-8``) and at 4
threads (``demod-route-7t4``, ``demod-route-8t4``). Each pair of builds gave
the same layout, byte for byte, so they show that the result does not hang
on the thread count, rather than two separate samples of the router.

In ``demod-route-7`` the rules report found one clock trunk net,
``clknet_10_92__f_clk``, reaching the pin of a tree cell over a 2.2 um jog
on Metal3 to the next free Metal4 track, where 2.0 um is allowed. The
router keeps trunks to Metal4 and Metal5 but lets ways into pins leave
them. The route stages now route such nets once more, first and alone;
this one then landed 1.0 um from its pin (``demod-route-8``).

The overflow left is mostly on TopMetal1, which has about four tracks to a
gcell, so that the 15% kept free for the detailed router takes one track in
four. Kept whole, TopMetal1 left the detailed router 99 violations
(``demod-grt-6h``). The global route therefore still ends with overflow,
and the item stays in signoff/pending.

Lane abstract
-------------

The abstract moves the part of an obstruction that lies within a pin into
the pin and leaves a gap of the layer's spacing beside the pin open. The
lane's own via enclosure on ``in_h1[23]`` stood 5 nm beside the pin on each
side, inside that gap, so the top's router saw neither it nor the step that
its wire made against it, and the rule deck found M4.b. The abstract now
adds to each pin's port every shape of the pin's own net within the gap
(88 shapes in the first lane build, 145 after the pins were interleaved),
and the route stages no longer route such nets again. The stages count the
top's wires that overlap a narrow lane pin without covering it or lying
within it: 55 in ``demod-route-8``, mostly via pads that overlap the pin
and the lane's own metal beside it. The top's DRC passed with them.

SRAM clock lead
---------------

The plan now derives the lead from the routed margins of ``demod-route-3``
and schedules 1.6 ns (doc/plan/floorplan.rst, Timing budgets). The tree
stage of ``demod-route-8`` found the SRAM tree 1.17 ns ahead of the bank
registers and put three buffers ahead of the registers' tree (1.574 ns;
five in ``demod-route-6``, where it started from 0.91 ns). After routing
the extracted wires read 1.737 ns, so the repair stage put one buffer
ahead of the SRAM tree, routed it and read 1.572 ns. The flat clock check
on sign-off's extraction reads 1.661 ns, 1.606 to 1.716 ns by pin.

.. list-table:: SRAM margins in the flow after the repair stage (ns)
   :header-rows: 1

   * - Corner
     - Input setup
     - Input hold
     - Read
   * - slow
     - +2.31
     - +0.43
     - +0.47
   * - fast
     - +5.84
     - +0.15
     - +5.32

The read slack is lower than the +0.97 ns of ``demod-route-3`` at a similar
lead. In ``demod-route-6`` its worst path ran from ``u_d0_c0`` ``B_DOUT[25]``
through two inverters on 0.33 pF to ``q_d0[25]``: global placement sets the
read data registers about 100 um from the pins, toward the crossbar muxes
that they drive. Moving them to the pins (``demod-grt-6g``) raised the read
slack at global route from +1.13 to +1.24 ns only, and overflowed it. Fast-corner input hold
ends at +0.15 ns, with 15 of the SRAM input pins behind a hold buffer of the
repair stages (two in ``demod-route-3``).

Flat hold
---------

Flat hold read +0.016 ns in ``demod-route-3`` against +0.060 ns at the top
alone. Its 96 worst endpoints were top ports into top registers, 94 of
them ``fft_data`` into ``u_fft_in.slot`` and two ``scan_in`` into SCD pins,
and none crossed a lane boundary. Launch and capture shared the top tree up
to ``clkbuf_3_0_0_clk``.

.. list-table:: Worst flat hold path, scan_in[1] to u_bank_array.d_wdata_q[0][11] (ns)
   :header-rows: 1

   * - Session
     - Launch
     - Capture
     - Slack
   * - top sign-off, its cell library, its reference register
     - 1.310
     - 1.452
     - +0.060
   * - flat, the same library and reference register
     - 1.311
     - 1.453
     - +0.060
   * - flat, the kit's library, sign-off's reference register
     - 1.291
     - 1.470
     - +0.020
   * - flat as the check runs
     - 1.286
     - 1.470
     - +0.016

Two differences of the sessions, not the lane views, made the gap. The
flat check and the flow read the kit's cell library, which gives input pins
a capacitance range and so takes early and late delays further apart than
sign-off's library does (0.035 ns on this path). And the port delays refer
to the register nearest the mean clock arrival, which flat includes the
lanes' registers in (0.005 ns). The lane boundary paths held +0.17 ns and
more flat. The flow's repair stage had read the constraints before any
wires, so its reference register arrived 0.04 ns later than the one chosen
on real wires, and it repaired these ports against a margin that sign-off
did not see. The repair stage now reads the routed extraction first, and
flat hold went from +0.016 to +0.099 ns.

After the change the worst flat hold paths are AHB and scan inputs into
``u_ahb_regs``, and the FFT inputs no longer lead:

.. list-table:: Worst flat hold paths at the fast corner (ns)
   :header-rows: 1

   * - Start
     - End
     - ``demod-route-3``
     - ``demod-route-8``
   * - ``scan_in[1]``
     - ``u_bank_array.d_wdata_q[0][11]`` (SCD)
     - +0.016
     - not among the worst
   * - ``fft_data[105]``
     - ``u_fft_in.slot[1][105]``
     - +0.020
     - not among the worst
   * - ``scan_in[15]``
     - ``u_ahb_regs.staged_mod1[8]``
     - not among the worst
     - +0.099
   * - ``hsize[1]``
     - ``u_ahb_regs.data_write``
     - not among the worst
     - +0.104
   * - ``haddr[11]``
     - ``u_ahb_regs.data_addr[9]``
     - not among the worst
     - +0.105

In ``demod-route-6`` the worst were the last flops of two chains into
``scan_out[0]`` and ``scan_out[1]``, at +0.073 ns.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``demod-route-3``
     - ``demod-route-8``, ``lane-route-4``
   * - Top die
     - 3252.48 x 2029.86 um, 6,602,080 um2
     - 3252.48 x 2007.18 um, 6,528,313 um2 (goal 6,550,000)
   * - Top utilization
     - 51.3%
     - 53.4%
   * - Top setup, hold (sign-off)
     - +0.469, +0.060 ns
     - +0.401, +0.113 ns
   * - Lane setup, hold (sign-off)
     - +0.937, +0.116 ns
     - +0.873, +0.112 ns
   * - Flat setup, hold
     - +0.204, +0.016 ns
     - +0.137, +0.099 ns
   * - Flat clock, slow corner
     - insertion 3.492 ns, skew 0.429 ns
     - insertion 3.783 ns, skew 0.482 ns
   * - SRAM clock lead (flat)
     - 1.607 ns, 0.9 ns scheduled
     - 1.661 ns, 1.6 ns scheduled
   * - Top global route overflow
     - 1,375 tracks
     - 65 after the first routes, 61 at the end
   * - First detailed route call
     - clean in that run, 251 violations in a trial
     - clean at 8 and at 4 threads
   * - Top wires landing partly on a lane pin
     - 3 after the reroute
     - 55, none rerouted, DRC clean
   * - Rules report, scan shift, reset check, floorplan check
     - pass
     - pass

The ``make signoff`` of ``demod-route-8`` took 33 minutes; both whole
sign-offs passed (lane 28 items, top 30), and so did every own check.
runs/signoff.csv holds its rows.

Not run or not checked
----------------------

- The top's DRC ran the kit's main rules only, as before.
- The routing trials were judged at global route, and ``demod-grt-6h``
  through its first detailed route call; none was timed past global route.
- The tie cells were not shared between pins.
