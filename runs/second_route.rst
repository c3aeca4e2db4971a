Second routing of both levels
=============================

This pass took the misses of the first routing (first_route.rst) and the
specification's 40 um limit on the lane channels, which the first pass had
broken.

Changes
-------

- Lane channels of 83 sites (39.84 um) between equally spaced lanes, with
  the 95 um SRAM gaps kept: the lane is 741.12 um wide, one SRAM column less
  the channel. Rows are sized so that the lane ends near 58% and the top near
  53% after repair.
- Clock trunks held to Metal4 and Metal5 net by net, and the top's ``clk``
  and ``hclk`` pins on Metal5.
- An antenna diode beside each lane data input inside the lane, buffers kept
  on every top data input, and a final stage that fails on any antenna
  violation.
- TopMetal1 keeps 15% of its capacity out of the global route, which took
  the top's detailed route from 44 shorts at the SRAM row edges to none.
- A repair stage on the routed top (``8_eco``) with sign-off's margins. It
  takes the via resistance of the technology LEF, ten times that of the
  flow's RC script, which had hidden 0.35 ns of hold at the SRAM inputs and
  the slew of long reset nets, and it repairs slew and load with a 20%
  margin, because sign-off's extracted capacitance is about 12% higher than
  the flow's.
- The lane's valid pipeline as a packed vector, so that the RTL comparison
  of sign-off names its registers as synthesis does.

Lane (``lane-route-2``)
-----------------------

The whole sign-off passes:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  rtl          6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          9 of 9 items passed
   figures: synth_cells=17139 cell_area_um2=2.2773e+05 core_area_um2=3.922e+05 power_mw=13.758
            setup_slack_ns=0.92326 hold_slack_ns=0.10601
   SIGNOFF PASS lane: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

The rules report passes on the lane (clock layers, reserved tracks, 1,142
padded cells), and so do the scan shift of its 8 chains and the floorplan
check (utilization 58.1%).

Top (``demod-route-2``)
-----------------------

The outline is 3252.48 x 2029.86 um with lane channels of 39.84 um, and the
cells fill 53.8% of the rows after routing (57,250 cells, 893,042 um2 in
1,661,471 um2). Global routing ended with an overflow of 1,101 tracks, all
of which detailed routing and the repair stage cleared (no router
violations, no antenna violations).

The whole sign-off, with its own extraction, passed every check that
finished. It was stopped after about 30 minutes of DRC, inside the kit's
extra rule decks, so the top has no DRC verdict and no record row yet:

.. code-block:: text

   PASS  slack        48 of 48 items passed
   PASS  electrical   19 of 19 items passed
   PASS  antenna      1 of 1 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          11 of 11 items passed
   PASS  ir           2 of 2 items passed
   PASS  rtl          7 of 7 items passed

.. list-table:: Worst slack by mode and corner (ns)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - slow
     - +0.244
     - +0.263
   * - func
     - typical
     - +2.339
     - +0.134
   * - func
     - fast
     - +2.988
     - +0.049
   * - shift
     - slow
     - +6.626
     - +0.263
   * - shift
     - fast
     - +7.940
     - +0.049

Static IR drop is 0.15% on VDD and 0.14% on VSS, against 1.5% at the top.

The project's own checks on the final layouts, with the flow's extraction.
The flow's RC script gives vias a tenth of the technology LEF's resistance,
so the flat figures are optimistic. The repair stage on the routed top uses
the LEF's values, which is what closed hold at the SRAM inputs at sign-off.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing over the top and its four lanes
     - setup +0.342 ns at the slow corner, hold +0.021 ns at the fast corner
   * - Clock tree, flat over 10,660 registers (3,684 in the lanes)
     - insertion delay 2.719 ns and skew 0.570 ns at the slow corner, 1.248 ns and 0.252 ns at the fast; SRAM clock pins 1.09 ns ahead of the bank registers at the slow corner, 0.42 ns at the fast
   * - Scan shift through every chain of the final netlists
     - 48 chains, 10,897 flops, all pass
   * - Four-state reset check on the final netlists
     - no unknown control output, pass
   * - Floorplan check (placed)
     - pass at both levels
   * - Rules report
     - reserved tracks and padding pass; clock layers fail, 445 shapes on Metal1 to Metal3 on 242 clock nets, all listed ones on the SRAM clock tree's root net ``sram_clock``

The clock-layer miss is listed in signoff/pending. Five long trunks of the
SRAM clock tree, which is built apart from the registers' tree, leave
Metal4 and Metal5 in the crowded channel A (``sram_clock`` by 298 um,
``clknet_0_sram_clock`` by 167 um). Rerouting them alone found no room.
Not run on this layout: DRC to its end, flat timing on the sign-off's
extraction, and ``make signoff`` in one go.
