Floorplan
---------

The floorplan follows the data. Sixteen SRAMs of 685.49 x 219.77 um lie in
four rows of four, and every row blocks Metal1 to Metal4. Long buses
therefore run east to west on Metal5, in the channels and over the macros,
and cross an SRAM row north to south only in the gaps between macros or on
TopMetal1. Metal5 is horizontal (pitch 0.42 um) and TopMetal1 vertical
(pitch 3.28 um, as the kit's technology LEF gives it).

.. list-table:: Bands, south to north
   :header-rows: 1

   * - Band
     - Contents
     - Height (um)
   * - south strip
     - FFT input buffer and control (west), ``ahb_regs`` (west end), ``llr_out`` (east), pin escape
     - 100
   * - row H0
     - ``H[0][0..3]``, mirrored, pins north
     - 219.77
   * - channel A
     - antenna 0: bank registers of D0 and H0, write muxes, pilot datapath, crossbar half; ``perm_unit``
     - from the cell area, 30.24 um over the mean of the two channels
   * - row D0
     - ``D[0][0..3]``, pins south
     - 219.77
   * - lane row
     - ``u_lane0`` to ``u_lane3``, west to east, 40 um channels
     - lane height
   * - row D1
     - ``D[1][0..3]``, mirrored, pins north
     - 219.77
   * - channel B
     - antenna 1, mirror image of channel A
     - channel A's height less 60.48 um
   * - row H1
     - ``H[1][0..3]``, pins south
     - 219.77

Column ``c`` of every SRAM row sits at the same x as lane ``c``, so the
lane pitch is the lane width plus the 40 um channel, and the SRAM of a
column is centred over its lane. The macro halo is 10 um.

Sizes
~~~~~

Utilization is standard-cell area over the area left for standard cells,
which is the core less the macros, the lanes and their halos. The targets
are 58% in a lane and 53% at the top.

- Lane. With ``A_lane`` the synthesized cell area of one lane, scan flops
  included, the lane core is ``A_lane / 0.58``. The lane is as wide as one
  SRAM column less the lane channel, ``685.49 + 95 - 40`` um rounded up to
  a site, about 741 um, and its height follows from the area. The rows keep
  one site (0.48 um) from the west and east edges and one track (0.42 um)
  from the south and north edges, because the cells' wells reach 0.24 um
  past the ends of a row and the rails 0.22 um past the outer rows, and the
  lane's abstract must bound its layout.
- Width of the top. Four lanes at a pitch of the lane width plus a channel
  of at most 40 um (a whole number of sites, 39.84 um), plus a margin at
  each end for the rings and the west pins. Each SRAM row holds four
  macros at the same pitch, so the gaps between SRAMs come to about 95 um.
  The first routing showed that 55 um gaps leave too few north-south
  tracks across the SRAM rows, so the lanes were widened to keep the gaps
  at 95 um and the lane channels at 40 um.
- Height of the top. Four SRAM rows (4 x 219.77 um), the lane row, the
  south strip and the two channels. The channels take the rest of the top's
  cells. Placement, the clock tree and repair added 18.3% to the cell area
  of the floorplan in ``demod-route-3`` (buffers on the long SRAM and
  crossbar nets, hold and clock buffers), and 30% to the smaller gated
  netlist of release 1.1, which adds the always-on branch's delay and hold
  buffers, so the floorplan sizes the rows for 53% of that area plus 30%.
  Channel A, which carries the write data to all four columns and the LLRs
  on their way east besides its half of the crossbar, takes 30.24 um of
  channel B's height. The outline comes to 3252.48 x 2010.96 um,
  6,540,607 um2, within the goal of 6,550,000 um2 (2007.18 um high at
  release 1.0).

The figures are fixed from the measured cell areas at RTL freeze. Runs that
measured them are named in runs/runs.rst.

Pins
~~~~

The FFT link (256 data bits, ``fft_valid``, ``fft_sos``, ``fft_sof``,
``fft_ready``) sits on the west half of the south edge, and the LLR link
(144 data bits, ``llr_valid``, ``llr_first``, ``llr_last``, ``llr_ready``) on
the east half, bit 0 westmost on each bus, in that order, about 408 pins at
a pitch of some 7 um. AHB-Lite, clocks, resets, ``scan_en``, ``test_mode`` and
the scan ports sit on the west edge. A lane has its antenna 0 inputs and its
outputs on the south edge, its antenna 1 inputs on the north edge, and
clock, reset and scan on the south edge. The south buses (noise variance,
antenna 0 data and channel, LLRs) are interleaved bit by bit over the whole
edge, as the two north buses fill theirs, so that the top's wires cross
row D0 on TopMetal1 all along the lane.

Layers and rules
~~~~~~~~~~~~~~~~

- Signals use Metal1 to TopMetal1 at the top and Metal1 to Metal5 in a lane.
  TopMetal2 belongs to the chip.
- Every fourth Metal5 track is kept free over the whole outline, for the
  chip's own routing. Routing blockages on those tracks keep signals off them,
  and Metal5 straps are no wider than the space between two reserved tracks.
- Clock nets above the leaf level use Metal4 and Metal5 only.
- Every cell with six or more signal pins gets one placement site of padding
  on each side. The cells are found by a query of the library, not by name.
- The registers on an SRAM's pins stand in the channel that its pins face.
  Global placement does not see the row between a register and its pin, so
  the place stage moves any that it puts behind the row, with the buffers
  between them and the pin, to the pin's x, three rows back from the halo,
  where the rows next to the pins stay free for the ties of the tied pins.

Timing budgets
~~~~~~~~~~~~~~

Times are at the slow corner (1.08 V, 125 C) with 5% OCV derates and the
setup uncertainty of 0.25 ns, so a core cycle leaves 8.445 ns.

- SRAM read. Read data arrive 6.62 ns after the macro clock. With the output
  register beside the pins (setup about 0.1 ns) and 5% derate on the access
  (0.33 ns), about 1.3 ns is left for clock skew and wire before the macro
  clock's lead over the bank registers, which adds to it.
- SRAM input hold. ``A_DIN`` needs 1.03 ns of hold with a sharp clock, and
  a register gives 0.35 ns clock-to-output, so a common clock misses by
  0.68 ns on some 900 pins. An early macro clock turns this into slack.
  Retiming latches on the SRAM inputs are the fallback, hold buffers on 900
  pins are not the plan.
- SRAM clock lead. The lead adds to the read paths and to input hold and
  takes from input setup. On the routed top of ``demod-route-3``, at a lead
  of 1.52 ns on the flow's extraction, the worst slacks were 0.97 ns on the
  read paths, 2.55 ns for input setup and 0.47 ns for input hold at the
  slow corner, and 0.17 ns for input hold at the fast corner, where the
  lead is about 0.45 of the slow one. Input hold at the fast corner then
  bounds the lead from below at 1.37 ns for the 0.1 ns hold margin of the
  repairs, and input setup from above at 3.6 ns for 0.5 ns of slack. We
  schedule 1.6 ns, within 0.1 ns, which leaves the fast corner's input
  hold 0.1 ns over the margin and the read paths about 1 ns. A longer lead
  would need delay ahead of the registers' whole tree, and each nanosecond
  of it comes off the insertion delay budget of 5.1 ns. The plan's first
  figure, 0.9 ns, met slow-corner hold alone and would have left the read
  paths 0.35 ns and fast-corner input hold short.
- Crossbar hop. The bank output register drives a four-way mux placed at the
  lane's x and the lane input register. The longest hop, column 0 to lane 3,
  is about 2.5 mm with repeaters, some 3.1 ns, in one cycle.
- Ports. FFT inputs arrive 3.5 ns after the clock and the LLR outputs must
  be valid 4.3 ns before the next edge. Both links are registered at the
  port. AHB inputs and outputs have 9 ns of the 20 ns ``hclk`` period.
- Latency. From address issue (cycle 0) to the port (cycle 14), 15 cycles,
  as in the pipeline table.
- Skid depth. A data beat is issued only when the LLR stage has a free place
  for it and for every beat in flight. Fourteen beats can be in flight
  between issue and the skid buffer, so 16 places keep one beat a cycle with
  ``llr_ready`` high and lose nothing when it falls.

Clocking
~~~~~~~~

``clk`` enters on the west edge. Its tree uses Metal4 and Metal5 above the
leaves and must keep the insertion delay within 5.1 ns and the skew within
0.7 ns over every register, counted flat across the lanes. From release
1.2 the flow holds the insertion delay to 4.85 ns, spare flops and gates
included, to keep a margin against the 5.1 ns. The top's tree
balances against the lanes' own insertion delay, and taps the SRAM clock
pins from an earlier point to give them their 1.6 ns lead. From release
1.1 both the registers' tree and the SRAM tree start at the idle gate's
output, and only the always-on registers hang from the port side, balanced
to the same latency (see "Clock gating"). The tree builder takes the idle
gate for one more sink of the port's tree, and at release 1.1 it hung the
gate four buffers (1.23 ns) below the port, which every register below the
gate carried. From release 1.2 the gate's clock pin moves to the port's net
once the tree is built. The lead is
built at the tree stage on estimated wires, with delay buffers ahead of
whichever tree is early, and measured again on the extracted wires of the
routed top, where a buffer goes in ahead of one tree while it is more than
0.1 ns off. Where the other trees already hold a delay buffer at the
gate's output, one of those is taken out instead. Neither tree
takes the builder's non-default rule of doubled spacing: with every fourth
Metal5 track reserved, that rule leaves one Metal5 track in four to a trunk,
which then runs on Metal4 against its direction and dips to Metal3 under the
straps. ``hclk`` feeds
``ahb_regs`` alone. In the ``shift`` mode both clocks run at 25 MHz.

Power
~~~~~

TopMetal1 straps carry the top grid and its pins. Thin Metal5 straps cross
the SRAMs' Metal4 supply pins and form each lane's grid and pins, joined
from TopMetal1. The static IR drop limit of 2.5% per rail is shared out as
1.5% at the top and 1.0% in a lane, because the two drops add.

We size the straps from these shares. Static analysis sees neither the
switching current, which a grid without decap cells takes in peaks of two
to three times the mean, nor the current density limits, so we hold each
level's static drop to a third of its share: 0.5% (6 mV) at the top and
0.33% (4 mV) in a lane. Sign-off feeds the top from its TopMetal1 straps,
where the chip's TopMetal2 lands, and a lane from its Metal5 pins.

The drop along a strap is small at these currents. A strap fed from both
ends at a pitch ``L``, with sheet resistance ``R``, width ``w`` and a
current ``i`` per um of its length, drops ``i R L^2 / 8w`` at its middle.
The top's cells draw 77.5 mW and each SRAM 4.1 mW (sign-off's power
analysis of ``demod-route-3``), about 39 nA per um2 of the top's rows. A
Metal5 strap of 0.9 um at a pitch of 40.32 um between TopMetal1 straps
151.2 um apart then drops 0.5 mV, and the Metal4 and Metal1 runs below it
less. Most of the drop is in the via stacks, 20 ohm a cut from Metal1 to
Metal5 and 4 ohm a cut to TopMetal1, whose current grows with the area
that each stack serves. The grid of ``demod-route-3`` (Metal5 at 20.16 um,
TopMetal1 at 75.6 um) dropped 0.18% at worst, beside the clock root
buffers at the west edge. Doubling both pitches doubles the current in
each Metal5 stack and quadruples it in each TopVia1 array, while the stacks
below Metal4, which carry most of the drop near that buffer, stay as they
are. Sign-off's analysis of the new grid (``demod-route-6b``) reads 0.17%
on VDD and 0.24% on VSS, again beside the clock root.

The SRAMs set a bound of their own. Each Metal4 supply pin must be crossed
by a Metal5 strap of its net, and the shortest, ``VDD!`` of the periphery,
is 47.0 um long, so the Metal5 pitch of a net stays below 47 um. Current density holds with margin: the largest currents
in the new grid are 0.11 mA in a stack below Metal5 and 0.35 mA in a
TopVia1 array, against 0.4 mA and 1.4 mA a cut in the technology LEF.

.. list-table:: Power grid
   :header-rows: 1

   * - Level
     - Layer
     - Width (um)
     - Pitch of a net (um)
     - Use
   * - top
     - Metal1
     - 0.44
     - 3.78
     - rails
   * - top
     - Metal4
     - 1.20
     - 25.2
     - straps across the rows
   * - top
     - Metal5
     - 0.90
     - 40.32 (24 reserved-track periods)
     - straps across the rows and over the SRAMs' supply pins
   * - top
     - TopMetal1
     - 2.20
     - 151.2
     - straps and the top's supply pins
   * - lane
     - Metal1
     - 0.44
     - 3.78
     - rails
   * - lane
     - Metal4
     - 1.60
     - 100.8
     - straps
   * - lane
     - Metal5
     - 0.90
     - 50.4
     - straps and the lane's supply pins

In a lane the same reasoning gives a Metal4 pitch of 100.8 um, which
drops 0.13% on VDD and 0.12% on VSS (``lane-route-4b``). Its Metal5
straps stay at 50.4 um, because they are the lane's pins and each must
meet the top's TopMetal1 straps several times. The drop from a TopMetal1
join along a lane's Metal5 strap falls between the two runs of sign-off,
since each feeds its level from its own pins. By the formula above it is
about 0.5 mV (0.04%) for a lane's 13.8 mW, within what the two shares
leave.

Halving the straps gives back a sixth of the Metal5 tracks that the grid
held between the reserved tracks, and half of the TopMetal1 tracks under
straps, where channel A and the SRAM row edges had the least room.
