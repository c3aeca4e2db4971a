Nutria-DEMOD integration notes
==============================

Nutria-DEMOD (``nutria_demod``) is the 802.16e downlink PUSC subchannel
demodulator of the subscriber-station modem. It takes the output of the
FFT neighbor and passes 6-bit LLRs to the decoder, at one symbol per 256
cycles of a 115 MHz clock. It is a hard block on IHP SG13G2. Inside it,
sixteen 512x32 two-port SRAMs stand in four rows, and four hardened
equalizer lanes (``eq_lane``, instances ``u_lane0`` to ``u_lane3``) stand in
a row between them. The rest is standard cells.

The figures below come from release 1.4 (commit bf5b7eb), whose runs
are ``demod-release-1.4`` for the top and ``lane-release-1.4`` for the
lane, unless a table names another. Both levels pass their whole sign-off,
and flat timing, the rules report and the floorplan check pass. Release
1.4 changes what the interface states of the binding of queued parameter
sets and of the status flags around ``hresetn``; the ports, their timing
and the register map are those of release 1.0. The lane is that of release
1.3, byte for byte.
Both levels hold clusters of spare cells (see "Spare cells").

Placement
---------

=============  ==========================================================
Figure         Value
=============  ==========================================================
Outline        3252.48 x 2010.96 um (x by y)
Area           6,540,607 um2
Aspect         1.62:1
Core rows      3232.32 x 1980.72 um, 10.08 um inside the west and east edges, 15.12 um inside the south and north edges
Lanes          four of 741.12 x 530.04 um, west to east in one row, 39.84 um apart, at R0
SRAMs          sixteen of 685.49 x 219.77 um, four rows of four, each centred over its lane's column
=============  ==========================================================

We laid the block out to be placed at R0, with its south edge facing the
FFT neighbor and the decoder. A mirror about the y axis would put the LLR
link west of the FFT link and reverse the bit order of both buses. The
south edge should lie on a multiple of 1.68 um (four Metal5 tracks) from
the chip's Metal5 track origin, so that the tracks kept free in the block
continue the chip's, and the west edge on a multiple of 0.48 um, so that
the south pins stay on Metal4 tracks.

The whole outline is a keep-out for the chip's cells and for its wires on
Metal1 to TopMetal1. We set no halo outside the outline. The chip may route
over the block on TopMetal2 anywhere, and on Metal5 along the reserved
tracks only (see "Layers kept for the chip").

Pins
----

The south edge holds the two data links. The FFT link takes the west half
and the LLR link the east half, so the FFT link lies wholly west of the
LLR link. Bit 0 of each bus is westmost, and the handshake pins follow the
data bits in the order of the table. The west edge holds AHB-Lite, the
clocks, the resets, scan and ``test_mode``. The north and east edges hold
no pins. Positions are from the south-west corner in ``demod-release-1.1``.

=================  =========  ==================  =====================  ======================
Edge               Layer      Span (um)           Pitch (um)             Ports, in order along the edge
=================  =========  ==================  =====================  ======================
south, west half   Metal4     x 13.2 to 1623.1    about 6.2 (260 pins)   ``fft_data[0]`` to ``[255]``, ``fft_valid``, ``fft_sos``, ``fft_sof``, ``fft_ready``
south, east half   Metal4     x 1631.8 to 3236.9  about 10.9 (148 pins)  ``llr_data[0]`` to ``[143]``, ``llr_valid``, ``llr_first``, ``llr_last``, ``llr_ready``
west, south end    Metal3     y 19.5 to 573.1     about 5.9 (95 pins)    ``hclk`` (Metal5), ``hresetn``, ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hburst``, ``hprot``, ``hready``, ``hwdata``, ``hreadyout``, ``hresp``, ``hrdata``
west               Metal3     y 577.3 to 815.4    2.52 (96 pins)         ``scan_in[0]`` to ``[47]``, ``scan_out[0]`` to ``[47]``
west, lane row     Metal3     y 1066.6 to 1096.4  about 10 (4 pins)      ``test_mode``, ``scan_en``, ``clk`` (Metal5), ``rst_n``
=================  =========  ==================  =====================  ======================

Each group is spread evenly over its stretch of the edge and snapped to
the track grid of its layer (0.48 um on Metal4, 0.42 um on Metal3). The two
clock pins sit on Metal5, where their trees start, on a track midway
between two reserved tracks and clear of the supply straps.

The hand-off folder holds ``pin_order.csv``, generated from the final DEF.
It lists each port with its direction, edge, layer, position and order on
its edge. ``make handoff`` fails when the south edge breaks the order above.

Supplies
--------

The block has one supply pair, ``VDD`` and ``VSS``, at 1.2 V nominal. The
SRAMs' array and periphery supplies join them inside. The supply pins are
the TopMetal1 straps of the top grid, 2.20 um wide with a strap of each net
every 151.2 um, ``VDD`` and ``VSS`` alternating 75.6 um apart. They run
north to south over the core rows, and the chip joins them from TopMetal2.
The lanes' grids are joined to these straps inside the block, so the chip
sees no lane supply pin.

The specification allows a static IR drop of 2.5% per rail in total and
gives 1.5% of it to the top and 1.0% to a lane, because the drops of the
two levels add. Sign-off measured the static drop with ideal supplies at
the block's own pins. Its configuration sets no power source, and its
report names the sources as the 26 pin shapes of ``VDD`` and the 33 of
``VSS`` on TopMetal1 at the top, and the 11 and 10 Metal5 pin shapes of a
lane.

=====================  =======  ===============  ===============  ================
Level                  Share    VDD              VSS              Run
=====================  =======  ===============  ===============  ================
top                    1.5%     0.38% (4.53 mV)  0.37% (4.50 mV)  ``demod-release-1.4``
lane                   1.0%     0.11% (1.35 mV)  0.10% (1.20 mV)  ``lane-release-1.4``
top and lane together  2.5%     0.49%            0.47%
=====================  =======  ===============  ===============  ================

The block takes 0.49% of the 2.5% on ``VDD`` and 0.47% on ``VSS``, which
leaves 2.01% and 2.03% to the chip's grid up to the TopMetal1 straps. The
top's worst drop on both rails lies at the lanes, in the middle of the
lane row (y about 1,080 um), where at 1.0 it lay at the west edge. The
lane's abstract now gives its supply pins as whole Metal5 straps (11 of
``VDD`` and 10 of ``VSS``), where that of 1.0 gave 33 and 30 short pieces
at the outline. The drop
along a lane's Metal5 straps from their TopMetal1 joins falls between the
two runs, and the plan estimates it at about 0.04%.

Power
-----

Sign-off's power analysis at the typical corner (1.20 V, 25 C) on the
activity of the testbench's workload run gives these figures
(runs/power.rst):

.. list-table::
   :header-rows: 1

   * - State
     - Top with lanes
     - One lane
     - Run
   * - burst (16 symbols in 41.8 us, full rate)
     - 164.5 mW
     - 11.44 mW
     - ``demod-release-1.4``
   * - idle (``clk`` and ``hclk`` running, no traffic, every LLR delivered)
     - 1.437 mW
     - 0.003 mW
     - ``demod-idle-1.4``

The block demodulates a subframe in one burst and is idle for the rest of
the frame, so its average draw is close to the idle figure. In idle the
core's clock is stopped by a clock gate at the root of its tree. What still
runs is the clock branch to the gate and to a small always-on part (reset
and handshake synchronizers, the idle control and the FFT link's control)
and the AHB registers on ``hclk``. The chip keeps ``clk`` running, because
the block needs it to see the first beat of a burst.

The gating is internal and cannot be seen at the ports. ``fft_ready``,
``llr_valid`` and every transfer behave exactly as at release 1.0, cycle
for cycle, and no port tells whether the core's clock runs. The gate opens
on the edge that takes the first FFT beat, on a parameter set, on a status
change and in core reset, and it closes 18 cycles after the last LLR beat
of a burst has been taken, once nothing else is pending. The plan's section
"Clock gating" gives the conditions in full.

``test_mode`` is the test enable of every clock gate in the block, the
lanes' included. With ``test_mode`` high every gate is open, so every
register is clocked in the ``shift`` mode and in capture.

When the gate opens, the block's draw rises within a few cycles from the
idle figure to that of a burst, a step of about 136 mA at 1.2 V on the
burst's average, and falls by as much when it closes. The peak within a
cycle lies above the average. Dynamic IR drop was not analysed, so the
chip's grid and decoupling near the block must be sized for this step.

Layers kept for the chip
------------------------

- TopMetal2 is untouched. The top routes on Metal1 to TopMetal1 and the
  lanes on Metal1 to Metal5.
- Every fourth Metal5 track is kept free over the whole outline, lanes and
  SRAMs included. Track ``n`` lies at 0.210 + 0.420 ``n`` um above the
  block's south edge and is reserved where ``n`` is a multiple of 4, which
  makes 1,197 of the top's 4,788 tracks. The rules report passes on them at
  both levels (``demod-release-1.4``, ``lane-release-1.4``). Each Metal5 shape keeps
  half a wire width plus the layer's spacing for its width from the centre
  of a reserved track, and the 0.90 um Metal5 straps sit midway between two
  of them.
- The LEF abstracts of both levels leave the reserved tracks open. Each
  Metal5 obstruction is cut along them, 0.68 um wide, so the chip's router
  can use them across the block.

Clocks
------

========  =========  ==================  ======================  =====================
Clock     Mode       Period              Uncertainty (setup,     Use
                                         hold)
========  =========  ==================  ======================  =====================
``clk``   ``func``   8.695 ns (115 MHz)  0.25 ns, 0.05 ns        core, shared with the FFT neighbor and the decoder
``hclk``  ``func``   20 ns (50 MHz)      0.5 ns, 0.05 ns         AHB-Lite registers, asynchronous to ``clk``
both      ``shift``  40 ns (25 MHz)      as in ``func``          scan shift
========  =========  ==================  ======================  =====================

The chip balances its ``clk`` tree against both neighbors. The block's own
tree, measured flat over the top and its four lanes on sign-off's
extraction, is given below in ns from the ``clk`` pin. It covers 10,832
registers on ``clk``, 3,740 of them in the lanes, always-on and gated
alike, with the 108 spare flops and 54 spare clock gates of the ``clk``
clusters among them. The specification allows 5.1 ns of insertion delay
and 0.7 ns of skew, and the releases since 1.2 hold the insertion delay to
4.85 ns.
The idle gate stands beside the ``clk`` pin on the pin's own net, at the
root of the core's tree, and the always-on registers are balanced to the
same latency as the rest.

======================  =========  ========  =====  =====  ==============================
Corner                  Insertion  Earliest  Mean   Skew   SRAM clock pins ahead of the
                        (latest)                           bank registers
======================  =========  ========  =====  =====  ==============================
slow (1.08 V, 125 C)    4.153      3.561     3.789  0.593  1.623 (1.516 to 1.726 by pin)
fast (1.32 V, -40 C)    1.823      1.555     1.694  0.268  0.714 (0.671 to 0.738 by pin)
======================  =========  ========  =====  =====  ==============================

The port budgets refer to the register nearest the mean clock arrival at
the top's registers (``at_mean_arrival`` in the constraints), and the
hand-off constraints name such a register. In release 1.4 sign-off finds
``u_pilot_unit.u_fetch.stored[2][17]`` at the slow corner,
``u_llr_out.g_entry[11].stored[110]`` at the typical corner and
``u_llr_out.g_entry[5].stored[135]`` at the fast corner, and the hand-off
constraints, written in a session of their own, name
``u_param_ctl.wr_data[47]`` on ``clk`` and
``u_ahb_regs.staged_mod0[22]`` on ``hclk``.
Sign-off's clock arrival figures put the mean arrival 3.581 ns after the
``clk`` pin at the slow corner, 2.318 ns at the typical corner and 1.602 ns
at the fast corner (3.512, 2.268 and 1.570 ns at 1.3). For ``hclk`` they
give 0.745, 0.477 and 0.328 ns. The chip's tree must
deliver ``clk`` to the neighbors' registers balanced to that point.

The SRAM clock pins run about 1.6 ns ahead of the bank registers at the
slow corner, a scheduled lead that measures 1.623 ns flat on the mean. It is built and
checked inside the block and needs nothing from the chip.

``hclk`` and ``clk`` are asynchronous. The crossings between them lie
inside the block, through two-flop synchronizers and held handshakes, and
the constraints bound those paths to one core period. The chip needs no
phase relation between the two clocks.

Resets
------

- ``rst_n`` is the core reset, active low. It may change at any time and is
  synchronized to ``clk`` inside, on assertion and on release, so ``clk``
  must run for the core to enter reset. Alone it clears the parameter
  queue, the buffer halves and the beats in flight, and sets the FFT input
  to resynchronize. ``fft_ready`` and ``llr_valid`` are low while the core
  is in reset and in the first cycle after it. The AHB registers and a
  pending parameter set are kept.
- ``hresetn`` is the AHB reset, active low. The block uses it as it comes,
  asserted asynchronously and released synchronously to ``hclk``, so the
  chip must release it on an ``hclk`` edge. It is timed as an AHB input,
  with recovery and removal checks. Alone it restores the AHB registers to
  their reset values. The held parameter copy, the core's queue and the
  symbols in flight are kept, and a set pending at the reset is taken by
  the core at most once.
- In test mode (``test_mode`` high) ``rst_n`` bypasses its synchronizer and
  reaches the core directly.

The interface, section "Resets", gives the behavior edge by edge.

Scan
----

Both levels have full scan with muxed-D flops, and the SRAMs are not
scanned. Each chain holds flops of one clock root. At the top, the
always-on registers and those below the idle gate are kept apart in each
chain, and one lockup latch stands where a chain passes from one tree to
the other. Clock gates are not scan flops, and ``test_mode`` holds every
gate open while shifting.

======================  =========  ========  ===============
Chains                  Level      Clock     Length (flops)
======================  =========  ========  ===============
0 to 13                 top        ``clk``   502 to 503
14 and 15               top        ``hclk``  119 to 120
16 + 8i to 23 + 8i      lane i     ``clk``   117 to 118
======================  =========  ========  ===============

The block has 48 chains and 11,020 scan flops, 114 of them spare flops.
The longest chain holds 503 flops, within the limit of 600, so a full load
takes 503 shift cycles, about 20 us at 25 MHz. In the ``shift`` mode ``scan_en`` and ``test_mode``
are high and both clocks run at 25 MHz. In functional mode both are held
low. The shift check passes on all 48 chains of the final netlists.

Spare cells
-----------

From release 1.2 both levels hold clusters of spare cells for a change in
the metal and via layers alone. Each cluster has 28 cells: two scan flops
(``sg13g2_sdfrbpq_1``), two 2:1 muxes, four NAND2, four NOR2, two AOI21,
two XOR2, four inverters, two ``sg13g2_buf_2``, two ``sg13g2_dlygate4sd3_1``
for hold, two ``sg13g2_antennanp`` diodes, one clock gate
(``sg13g2_slgcp_1``) and the cluster's own ``sg13g2_tielo``. Each lane
holds 7 clusters and the top 29, so that every register lies within 250 um
of a cluster in a lane (210.9 um at most) and within 400 um at the top
(369.9 um at most). The cells are named
``spare_c<cluster>_<cell>_<n>`` (for example ``spare_c3_nand2_1``), and
doc/spares/lane.csv and doc/spares/demod.csv list each with its place, its
tie cell and the clock and reset nets of its flops and gate.

The spare flops and gates are clocked by their domain's tree: the top's
cluster at ``ahb_regs`` by ``hclk``, every other cluster by the core's tree
below the idle gate, a lane's by its ``clk``. The flops take their domain's
reset and ``scan_en`` and sit in the scan chains. Every other input is tied
low by the cluster's tie, and the outputs are open, but for the flops' scan
path. They draw leakage and, for the flops and gates, clock power.

A metal-only change uses them so:

- a new register bit: cut the spare flop's ``D`` from its tie, wire its
  next-state logic from the cluster's gates and take ``Q`` to its loads.
  The flop stays in its chain, and its clock, reset and scan enable are
  already in place and balanced;
- a changed condition or mux: wire the cluster's gates in front of the
  existing register and cut the old net;
- hold and load: the delay cells and buffers of the same cluster;
- antennas: the cluster's two diodes, or a change of layer;
- every changed net stays within the cluster's reach, 250 um in a lane and
  400 um at the top.

The SHA-256 sums of both levels' final DEF and GDS are in
doc/spares/layout.sha256, so that a later change can show that its rebuilt
start is this base.

Timing views and modes
----------------------

The block has two modes, ``func`` and ``shift``. Sign-off timed both at the
slow, typical and fast corners, with 5% OCV derates on cells and wires.
Budgets are in ns against the reference register of their clock, and the
minimum delay of each is 0.0 ns.

========================================================  ========  ==============  ===============
Ports                                                     Clock     ``func``        ``shift``
========================================================  ========  ==============  ===============
``fft_data``, ``fft_valid``, ``fft_sos``, ``fft_sof``     ``clk``   input 3.5       input 3.5
``fft_ready``                                             ``clk``   output 4.3      output 4.3
``llr_data``, ``llr_valid``, ``llr_first``, ``llr_last``  ``clk``   output 4.3      output 4.3
``llr_ready``                                             ``clk``   input 3.5       input 3.5
AHB-Lite inputs with ``hresetn``, outputs                 ``hclk``  9.0 in and out  9.0 in and out
``scan_in``, ``scan_out`` 14 and 15                       ``hclk``  2.0 in and out  10.0 in and out
the other ``scan_in``, ``scan_out``                       ``clk``   2.0 in and out  10.0 in and out
``rst_n``, bounded without a clock                        none      at most 8.695   at most 20.0
========================================================  ========  ==============  ===============

The 16 exceptions of the two modes are the case settings of ``scan_en``
and ``test_mode``, the bound and hold cut on ``rst_n``, and the bounds and
hold cuts between ``clk`` and ``hclk``. Each has its reason in the
constraints.

==================  ===================  ==================  ==================
Slack (ns)          Top                  Lane                Flat, top and lanes
==================  ===================  ==================  ==================
setup, func, slow   +0.172               +0.554              +0.172
hold, func, fast    +0.068               +0.114              +0.068
setup, shift, slow  +6.049               +23.369             not run
hold, shift, fast   +0.068               +0.114              not run
==================  ===================  ==================  ==================

Hand-off folder
---------------

``make handoff`` builds ``build/handoff/``. The Liberty views are written
from the routed top, one corner to a session, with the hand-off extraction
of that corner. Their arcs refer to the ``clk`` pin, so they carry the
block's insertion delay. At the slow corner, for example, ``fft_valid``
asks about 2.2 ns of setup and 2.1 ns of hold against the ``clk`` pin, and
``llr_valid`` leaves about 4.2 ns after it. The constraints are the block's for each mode, with the
clocks, uncertainty, port budgets and the exceptions with their reasons,
but without driving cells, loads or derates, which are the chip's to set.
The target ends with a read check, and any warning of a reader fails it.

=============================================  =======================================================================  ================================
File                                           Content                                                                  Read by
=============================================  =======================================================================  ================================
``gds/nutria_demod.gds``                       the top, with the lanes and SRAMs merged                                 KLayout
``gds/eq_lane.gds``                            the lane                                                                 KLayout
``lef/nutria_demod.lef``, ``lef/eq_lane.lef``  abstracts of both levels, reserved tracks open                           OpenROAD
``lib/nutria_demod_slow.lib``                  the top at 1.08 V, 125 C                                                 OpenROAD
``lib/nutria_demod_typ.lib``                   the top at 1.20 V, 25 C                                                  OpenROAD
``lib/nutria_demod_fast.lib``                  the top at 1.32 V, -40 C                                                 OpenROAD
``verilog/eq_lane.v``                          netlist of the lane                                                      as part of ``nutria_demod.v``
``verilog/nutria_demod.v``                     the lane's module and then the top's                                     OpenROAD, linked by hierarchy
``verilog/nutria_demod.pg.v``                  the same with supplies, for LVS at chip level                            not read back
``spef/``                                      ``eq_lane`` and ``nutria_demod``, one file per corner (slow, typ, fast)  OpenROAD
``sdc/nutria_demod_func.sdc``, ``_shift.sdc``  constraints of the two modes                                             OpenROAD
``pin_order.csv``                              the pin list above, port by port                                         compared with the top's LEF pins
``rules/``                                     the rules report of both levels                                          not read back
``SHA1SUMS``                                   checksums of the files above
=============================================  =======================================================================  ================================

The SPEF files of a level come from one extraction of the routed layout,
with the vias' resistance from the technology LEF. The extraction rules are
nominal, so the slow and fast files take their capacitance times 1.12 and
0.88, as sign-off does, and the typical file takes it as extracted.

Not run
-------

- The top's DRC in its sign-off runs the kit's main rules (590 rules).
  The kit's extra rules ran in a run of their own on the 1.1 layout
  (``demod-drc-1.1``, passed), on the 1.2 layout (``demod-drc-1.2``,
  passed, with no marker in any deck's raw report; runs/release_1_2.rst)
  on the 1.3 layout (``demod-drc-1.3``, passed, with no marker in any
  deck's raw report; runs/release_1_3.rst) and on the 1.4 layout
  (``demod-drc-1.4``, the same; runs/release_1_4.rst).
  The lane's DRC runs both decks.
  Density was checked at neither level.
- The top's DRC and LVS take the lanes and SRAMs as black boxes. The lanes
  pass their own sign-off, and the SRAMs are the kit's.
- IR drop is static only. Dynamic IR drop, electromigration and signal
  integrity (crosstalk) were not analysed. Power comes from an activity
  run without cell delays, so glitch power is left out.
- Flat timing ran in the ``func`` mode only, setup at the slow corner and
  hold at the fast corner.
- Equivalence and the comparison with the RTL ran with ``scan_en`` and
  ``test_mode`` low and do not compare ``scan_out``. At release 1.1, 40 of
  the top's 27,525 compare points and 251 of the lane's 2,800 rested on
  20,000 random cycles instead of a proof. At release 1.3 the lane's count
  is 252 of 2,800, among them bits of ``u_combine.denominator``, and
  the top's was not counted again.
- The clock crossing check is structural and did not search the ``shift``
  mode.
- Scan was checked for shifting only. Capture and fault coverage were not
  checked.

The items open in the sign-off's pending list are listed in the README,
"Closed and open", with their figures and causes in signoff/pending.
