First routing of both levels
============================

These runs took both levels through the clock tree, global and detailed
routing, fill, the final netlist and a merged GDS, and then through the
whole sign-off. The lane went first, and its LEF and Liberty views from the
final stage fed the top.

Lane (``lane-route-1``)
-----------------------

The lane routed with no router violations. Sign-off, with its own
extraction, gave setup +0.946 ns and hold +0.107 ns, and passed DRC, LVS,
antennas, IR drop, the grid, power, gate simulation, coverage and the
mutants. Two checks failed:

.. code-block:: text

   FAIL  rtl          4 of 5 items passed
         fail registers: 46 of 921 registers' next states differ from the RTL: out_llr[0], ...
   ERROR record       runs/signoff.csv has no row for lane

The 46 registers were the valid pipeline and the registers behind it. The
valid pipeline was an unpacked array, which the sign-off's front end
flattens with element 0 as the highest bit, while synthesis names each
register by its element. The names of the two netlists therefore crossed.
The RTL now declares it as a packed vector, so both agree.

Top: floorplan for routing
--------------------------

The first top floorplan (53% utilization at the floorplan, 55 um SRAM gaps,
40 um lane channels) did not route: global routing ended with an overflow
of 48,900, mostly north to south across the SRAM rows, which only the gaps
and TopMetal1 can cross. Three changes took it to an overflow of 603 and no
router violations:

- SRAM gaps of 95 um, so each gap carries more Metal2 and Metal4 tracks.
- TopMetal1 tracks on the 3.28 um pitch of the kit's technology LEF. The
  2.28 um pitch left some 3,500 violations over the SRAMs.
- Channels sized at 45% utilization at the floorplan, which repair and
  the clock tree bring to 54.3% after routing (870,928 um2 of cells in
  1,602,872 um2 of rows).

The same pass widened the lane channels to 80 um, which breaks the
specification's limit of 40 um. The next pass keeps the 95 um SRAM gaps and
makes the lane wider instead.

Top (``demod-route-1``)
-----------------------

The SRAM clock pins are taken off the clock net before the tree is built
and get a tree of their own from the clock port, with delay buffers ahead
of the registers' tree until the SRAMs lead their bank registers by about
0.9 ns. After routing the lead was about 1.03 ns at the slow corner, and the
worst SRAM input hold slack 0.091 ns, so R6 holds without hold buffers on
the SRAM inputs.

.. code-block:: text

   SRAM clock: u_bank_array.u_d0_c0.u_macro leads its 82 bank registers by 0.971 ns
   clk slow SRAM pins: 32 pins, 1.292 to 1.319 ns, mean 1.309, spread 0.027
   SRAM inputs: worst hold slack 0.100 ns over 4928 pins

The whole sign-off was stopped during DRC. Routing, LVS, clocks, IR drop,
power, gate simulation, coverage, the mutants and the grid passed. These
failed:

.. code-block:: text

   FAIL  slack        setup/func/slow_1p08V_125C: -0.08466 ns, u_read_seq.xbar_sel[3]$_DFF_P_/Q to u_lane1/in_h1[26]
   FAIL  electrical   slew u_pilot_unit.h_we[6]$_DFF_PP0_/D 2.535 ns (at most 2.507); port_buffers: rst_n
   FAIL  antenna      40 nets break an antenna rule: _02147_ on Metal4 at u_lane1/in_h0[29] (ratio 272.13, at most 200.00) ...

The configuration items that also failed (unread AHB inputs, unlisted
crossings, scan not listed as inserted) were set in signoff/demod.toml
afterwards.

The project's own checks on the routed layouts:

.. list-table::
   :header-rows: 1

   * - Check
     - Lane
     - Top
   * - No clock trunk below Metal4
     - fail, 73 shapes on 23 of 139 clock nets
     - fail, 529 shapes on 260 of 1,207 clock nets
   * - Reserved Metal5 tracks
     - pass
     - pass
   * - Padding
     - pass, 1,153 cells
     - pass, 7,384 cells
   * - Flat setup and hold (flow extraction)
     - 
     - setup -0.258 ns in the pilot unit, hold +0.023 ns
   * - Insertion delay and skew, flat
     - 
     - 2.645 ns and 0.564 ns at the slow corner

The flat setup miss is inside the top, from ``u_pilot_unit.anchor[1][18]``
to ``u_pilot_unit.h_wdata[95]``, with the capture clock 0.38 ns earlier than
the launch clock. The block-level run does not see it, because it times
the lane by its Liberty view.
