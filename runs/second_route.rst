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
