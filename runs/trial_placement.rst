Trial placement of both levels
==============================

These runs took the full-size RTL through synthesis, floorplan, power
grid, global placement, scan stitching and placement at 8.695 ns, the lane
first and then the top with the lanes as hardened blocks read from the
lane's placed LEF and Liberty views. Slacks include the scan flops, 5% OCV
and the setup uncertainty of 0.25 ns, with ideal clocks and parasitics
estimated from placement. Clock gates are not yet in the netlist.

Lane (``lane-place-1``)
-----------------------

The lane synthesized to 17,141 cells with 921 registers. The floorplan
makes the lane one SRAM column wide, 700.80 um, and takes the height from
the cell area at 58%, which gave 529.20 um and 57.7% at the floorplan.
Placement repair added 927 cells and the utilization rose to 59.7%.

.. code-block:: text

   scan: 8 chains, 115 to 116 flops, 0 lockup latches, 24.7 mm of chain wire
   worst slack max 1.030
   tns max 0.000
   worst slack min 0.085

The lane meets the period with 1.03 ns to spare, so no RTL change was made.

Top: synthesis by unit (``demod-synth-1``)
------------------------------------------

The top synthesized to 35,962 standard cells with 7,213 registers, besides
the 16 SRAMs and four lanes. Each unit was also synthesized alone, with the
same library and clock, to find where the cells go:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
   * - ``pilot_unit``
     - 10,029
     - 1,099
   * - ``llr_out``
     - 9,627
     - 2,351
   * - ``write_path``
     - 3,291
     - 585
   * - ``param_ctl``
     - 2,836
     - 705
   * - ``fft_in``
     - 2,310
     - 522
   * - ``read_xbar``
     - 1,856
     - 0
   * - ``perm_unit``
     - 1,713
     - 166
   * - ``bank_array``
     - 1,242
     - 1,224
   * - ``ahb_regs``
     - 910
     - 237
   * - ``read_seq``
     - 815
     - 184

The top is 2.6 times the 14,000 cells of the first estimate and 1.28 times
the planned 28,000, inside the sign-off ceiling of 1.5 times the plan
(42,000). The skid buffer of ``llr_out`` (16 beats of 144 bits in
registers, with its read multiplexer) and the two pilot datapaths make up
more than half. The skid depth is set by the beats in flight between read
issue and the port (doc/plan.rst, section Timing budgets), so it cannot
shrink without a shorter pipeline.

Top placement (``demod-place-1``)
---------------------------------

The outline came to 3051.84 x 1973.16 um (1.55:1), with channels A and B
185.22 um high and 52.3% of the rows used at the floorplan. Global
placement started at -4.9 ns on long SRAM and crossbar nets. Repair added
13,264 cells, mostly buffers on those nets, and left 59.6% of the rows
used.

.. code-block:: text

   scan: 16 chains, 118 to 499 flops, 0 lockup latches, 203.4 mm of chain wire
   worst slack max 0.391
   tns max 0.000
   worst slack min -0.665

The worst setup paths run from the SRAM read ports to the bank output
registers, which have the 6.62 ns access time against them. The crossbar
hop into the lanes has 1.40 ns to spare at its worst (lane 0, ``in_h1``),
so R8 holds at placement. The hold misses are at the SRAM data and address
inputs at the fast corner, the case of R6, which the 0.9 ns early SRAM clock
of the clock tree is to mend. Hold is not repaired before the clock tree.

Not yet checked in these runs: routing congestion, clock tree, hold after
the clock tree, and any sign-off check beyond the bench.
