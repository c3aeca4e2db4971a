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
     - from the cell area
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
     - as channel A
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
  a site, about 741 um, and its height follows from the area.
- Width of the top. Four lanes at a pitch of the lane width plus a channel
  of at most 40 um (a whole number of sites, 39.84 um), plus a margin at
  each end for the rings and the west pins. Each SRAM row holds four
  macros at the same pitch, so the gaps between SRAMs come to about 95 um.
  The first routing showed that 55 um gaps leave too few north-south
  tracks across the SRAM rows, so the lanes were widened to keep the gaps
  at 95 um and the lane channels at 40 um.
- Height of the top. Four SRAM rows (4 x 219.77 um), the lane row, the
  south strip and the two channels. The channels take the rest of the top's
  cells. Placement and clock tree repair add about 20% to the synthesized
  cell area (buffers on the long SRAM and crossbar nets, hold and clock
  buffers), so the floorplan sizes the channels for 45% of the synthesized
  area, which ends near the 53% target after routing. The outline comes to
  about 3.2 x 2.0 mm, close to 3:2.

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
clock, reset and scan on the south edge.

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

Timing budgets
~~~~~~~~~~~~~~

Times are at the slow corner (1.08 V, 125 C) with 5% OCV derates and the
setup uncertainty of 0.25 ns, so a core cycle leaves 8.445 ns.

- SRAM read. Read data arrive 6.62 ns after the macro clock. With the output
  register beside the pins (setup about 0.1 ns) and 5% derate on the access
  (0.33 ns), about 1.3 ns is left for clock skew and wire. The macro clocks
  are scheduled 0.9 ns ahead of the bank registers, which returns 0.9 ns to
  this path.
- SRAM input hold. ``A_DIN`` needs 1.03 ns of hold with a sharp clock, and
  a register gives 0.35 ns clock-to-output, so a common clock misses by
  0.68 ns on some 900 pins. The 0.9 ns early macro clock turns this into
  0.22 ns of slack before uncertainty. Retiming latches on the SRAM inputs
  are the fallback, hold buffers on 900 pins are not the plan.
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
0.7 ns over every register, counted flat across the lanes. The top's tree
balances against the lanes' own insertion delay, and taps the SRAM clock
pins from an earlier point to give them their 0.9 ns lead. Neither tree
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
