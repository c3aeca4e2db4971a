Runs
====

Every run that decided something has a record beside this table. Slacks are
at the slow corner (1.08 V, 125 C) for setup and at the fast corner (1.32 V,
-40 C) for hold, with 5% OCV derates, the setup uncertainty of 0.25 ns and
ideal clocks before the clock tree. Parasitics before routing are estimated
from placement. Area is the standard-cell area (macros and lane blocks
excluded) and the utilization of the rows left for cells.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
     - Record
   * - ``lane-bits``
     - lane
     - synthesis at 10, 12 and 14 bits
     - 0.13, 0.18, 0.08 (estimate)
     - 0
     - not run
     - not run
     - not run
     - 10,962, 13,932 and 17,137 cells
     - lane_bits.rst
   * - ``lane-place-1``
     - lane
     - placement, scan stitched
     - +1.030
     - 0
     - +0.085
     - not routed
     - not routed
     - 18,068 cells, 221,560 um2, 59.7% of a 700.80 x 529.20 um core
     - trial_placement.rst
   * - ``demod-synth-1``
     - demod
     - synthesis, count by unit
     - -1.86 (before repair)
     - -348.6
     - not run
     - not run
     - not run
     - 35,962 cells, 7,213 registers
     - trial_placement.rst
   * - ``demod-place-1``
     - demod
     - placement, scan stitched
     - +0.391
     - 0
     - -0.665
     - not routed
     - not routed
     - 49,226 cells, 821,584 um2, 59.6% of the rows of a 3051.84 x 1973.16 um die
     - trial_placement.rst
   * - ``lane-route-1``
     - lane
     - routed, GDS, whole sign-off
     - +0.946 (sign-off)
     - 0
     - +0.107
     - 0
     - 0 (router and KLayout)
     - 226,520 um2
     - first_route.rst
   * - ``demod-route-1``
     - demod
     - routed, GDS, whole sign-off stopped in DRC
     - -0.085 (sign-off)
     - -0.085
     - +0.036
     - 603
     - 0 (router), KLayout stopped before its verdict
     - 53,409 cells, 870,928 um2, 54.3% of the rows of a 3211.68 x 2029.86 um die
     - first_route.rst
   * - ``lane-route-2``
     - lane
     - routed, GDS, whole sign-off PASS
     - +0.923 (sign-off)
     - 0
     - +0.106
     - 0
     - 0 (router and KLayout)
     - 227,727 um2, 58.1% of a 741.12 x 529.20 um core
     - second_route.rst
   * - ``demod-route-2``
     - demod
     - routed, GDS, whole sign-off
     - +0.244 (sign-off), +0.342 flat
     - 0
     - +0.049 (sign-off), +0.021 flat
     - 1,101 before detailed routing
     - 0 (router), KLayout stopped before its verdict
     - 57,250 cells, 893,042 um2, 53.8% of the rows of a 3252.48 x 2029.86 um die
     - second_route.rst
   * - ``demod-grt-trials``
     - demod
     - global and detailed route, five settings
     - not timed
     - not timed
     - not timed
     - not compared
     - 92, 92, 49, 53 and 0 router violations
     - as ``demod-route-3``
     - third_route.rst
   * - ``demod-route-3a``
     - demod
     - make signoff from a clean checkout, whole sign-off FAIL
     - +0.425 (sign-off)
     - 0
     - +0.057
     - not compared
     - 0 (router), 1 KLayout marker (M4.b at a lane pin)
     - 865,210 um2; flat clock skew 0.743 ns
     - third_route.rst
   * - ``demod-cts-trials``
     - demod
     - clock tree bound and wire settings, through the repair stage
     - +0.317 (flow, bound 0.12 ns)
     - 0
     - +0.046 (flow)
     - not compared
     - 0 (router)
     - flat clock skew 0.430 ns at a bound of 0.12 ns
     - third_route.rst
   * - ``lane-route-3``
     - lane
     - make signoff from a clean checkout, whole sign-off PASS
     - +0.937 (sign-off)
     - 0
     - +0.116
     - 0
     - 0 (router and KLayout)
     - 227,773 um2, 57.8% of a 741.12 x 529.20 um core
     - third_route.rst
   * - ``demod-route-3``
     - demod
     - make signoff from a clean checkout, whole sign-off PASS
     - +0.469 (sign-off), +0.204 flat
     - 0
     - +0.060 (sign-off), +0.016 flat
     - 1,375 before detailed routing
     - 0 (router and KLayout main rules)
     - 853,227 um2, 51.3% of the rows of a 3252.48 x 2029.86 um die
     - third_route.rst
   * - ``demod-route-4``
     - demod
     - SRAM tree delayed to the planned lead, through the repair stage; not kept
     - +0.779 (flow)
     - 0
     - +0.051 (flow)
     - not compared
     - 0 (router); a wire 5 nm beside a lane pin, where demod-route-3a broke M4.b
     - as ``demod-route-3``
     - third_route.rst
   * - ``demod-route-5``
     - demod
     - pins 0.30 um wide and the SRAM tree delayed, through detailed routing; not kept
     - not timed
     - not timed
     - not timed
     - not compared
     - 251 router violations, TopMetal1 and Metal5 at the SRAM row edges
     - not measured
     - third_route.rst
   * - ``demod-grt-6a``
     - demod
     - outline goal, derived grid and lane abstract, through global route
     - +0.390 (flow, global route)
     - 0
     - +0.100 (flow)
     - 803 after the first routes, 1,111 after repair
     - not routed
     - 3252.48 x 2007.18 um die
     - fourth_route.rst
   * - ``lane-route-4b``
     - lane
     - lane pins interleaved, routed, final
     - +0.593 (flow)
     - 0
     - +0.092 (flow)
     - not compared
     - 0 (router)
     - 392,201 um2 core
     - fourth_route.rst
   * - ``demod-route-6b``
     - demod
     - as 6a with the lane pins interleaved and the SRAM lead scheduled, routed, final, sign-off IR
     - +0.320 (flow)
     - 0
     - +0.103 (flow)
     - 226 after the first routes, 212 after repair
     - 19 after the first router call, 0 after the second
     - 3252.48 x 2007.18 um die
     - fourth_route.rst
   * - ``demod-grt-6c``
     - demod
     - Metal5 and TopMetal1 over the SRAMs cut by 30%, through global route; not kept
     - not compared
     - not compared
     - not compared
     - 1,394 after the first routes
     - not routed
     - as ``demod-route-6b``
     - fourth_route.rst
   * - ``demod-grt-6d``
     - demod
     - Metal2 40%, TopMetal1 5% kept free, through global route; not kept
     - not compared
     - not compared
     - not compared
     - 716 after the first routes
     - not routed
     - as ``demod-route-6b``
     - fourth_route.rst
   * - ``demod-grt-6e``
     - demod
     - registers on one SRAM pin's net moved to it, through global route; not kept
     - not compared
     - not compared
     - not compared
     - 1,798 after the first routes
     - not routed
     - as ``demod-route-6b``
     - fourth_route.rst
   * - ``demod-grt-6f``
     - demod
     - as 6e, bank array registers only; not kept
     - +0.454 (flow, global route)
     - not compared
     - not compared
     - 1,571 after the first routes
     - not routed
     - as ``demod-route-6b``
     - fourth_route.rst
   * - ``demod-grt-6g``
     - demod
     - as 6e, read data registers only; not kept
     - +0.028 (flow, global route)
     - not compared
     - not compared
     - 2,400 after the first routes
     - not routed
     - as ``demod-route-6b``
     - fourth_route.rst
   * - ``demod-grt-6h``
     - demod
     - TopMetal1 kept whole in global routing, through the first router call; not kept
     - not compared
     - not compared
     - not compared
     - 33 after the first routes
     - 99 after the first router call
     - as ``demod-route-6b``
     - fourth_route.rst
   * - ``demod-route-6t4``
     - demod
     - the flow of ``demod-route-6`` at 4 threads, routed, final
     - +0.396 (flow)
     - 0
     - +0.101 (flow)
     - 236 after the first routes, 187 after repair
     - 46 after the first router call, 0 after the second
     - 3252.48 x 2007.18 um die
     - fourth_route.rst
   * - ``lane-route-4``
     - lane
     - make signoff from a clean checkout (ece691c, 7f27fbf and 5013a4e, the same lane), whole sign-off PASS
     - +0.873 (sign-off)
     - 0
     - +0.112
     - not compared
     - 0 (router and KLayout)
     - 226,029 um2, 57.6% of a 741.12 x 529.20 um core
     - fourth_route.rst
   * - ``demod-route-6``
     - demod
     - make signoff from a clean checkout at ece691c, whole sign-off PASS
     - +0.282 (sign-off), +0.112 flat
     - 0
     - +0.119 (sign-off), +0.073 flat
     - 226 after the first routes, 212 after repair
     - 19 after the first router call, 0 after the second; 0 KLayout (main rules)
     - 875,517 um2, 54.3% of the rows of a 3252.48 x 2007.18 um die
     - fourth_route.rst
   * - ``demod-route-6p``
     - demod
     - as ``demod-route-6`` with the vias' LEF resistance in the final stage, which changed the lane's views; not kept
     - not timed
     - not timed
     - not timed
     - 666 after the first routes
     - 1,023 after the first router call, 230 after the third
     - as ``demod-route-6``
     - fourth_route.rst
   * - ``demod-route-7``
     - demod
     - channel A 30.24 um taller, make signoff from a clean checkout at 7f27fbf, whole sign-off PASS, rules report FAIL (one clock trunk)
     - +0.401 (sign-off), +0.137 flat
     - 0
     - +0.113 (sign-off), +0.099 flat
     - 65 after the first routes, 61 after repair
     - 0 after the first router call; 0 KLayout (main rules)
     - 860,017 um2, 53.4% of the rows of a 3252.48 x 2007.18 um die
     - fourth_route.rst
   * - ``demod-route-7t4``
     - demod
     - the flow of ``demod-route-7`` at 4 threads, routed, final
     - +0.370 (flow)
     - 0
     - +0.103 (flow)
     - 65 after the first routes, 61 after repair
     - 0 after the first router call
     - the same layout as ``demod-route-7``
     - fourth_route.rst
   * - ``demod-route-8``
     - demod
     - make signoff from a clean checkout at 5013a4e, whole sign-off PASS, every own check PASS
     - +0.401 (sign-off), +0.137 flat
     - 0
     - +0.113 (sign-off), +0.099 flat
     - 65 after the first routes, 61 after repair
     - 0 after the first router call; 0 KLayout (main rules)
     - 860,017 um2, 53.4% of the rows of a 3252.48 x 2007.18 um die
     - fourth_route.rst
   * - ``demod-route-8t4``
     - demod
     - the flow of ``demod-route-8`` at 4 threads, routed, final
     - +0.370 (flow)
     - 0
     - +0.103 (flow)
     - 65 after the first routes, 61 after repair
     - 0 after the first router call
     - the same layout as ``demod-route-8``
     - fourth_route.rst
   * - ``lane-release``
     - lane
     - release 1.0: make signoff from a clean checkout at ccd2284 and signoff --release, both SIGNOFF PASS; the layout of ``lane-route-4``
     - +0.873 (sign-off)
     - 0
     - +0.112
     - not compared
     - 0 (router and KLayout)
     - 226,029 um2, 57.6% of a 741.12 x 529.20 um core
     - release.rst
   * - ``demod-release``
     - demod
     - release 1.0: make signoff from a clean checkout at ccd2284, every own check PASS, signoff --release, both SIGNOFF PASS, make handoff; the layout of ``demod-route-8``
     - +0.401 (sign-off), +0.137 flat
     - 0
     - +0.113 (sign-off), +0.099 flat
     - 65 after the first routes, 61 after repair
     - 0 after the first router call; 0 KLayout (main rules)
     - 860,017 um2, 53.4% of the rows of a 3252.48 x 2007.18 um die
     - release.rst
   * - ``power-1.0``
     - both
     - release 1.0 built again from a clean checkout at ccd2284, whole sign-off of both levels and the idle configurations of runs/power_1_0
     - +0.873 lane, +0.401 top (sign-off)
     - 0
     - +0.112 lane, +0.113 top
     - as ``demod-release``
     - as ``demod-release``
     - the layouts of release 1.0; 197.889 mW workload, 74.148 mW idle
     - power.rst
   * - ``lane-gated-1``
     - lane
     - gated RTL through the 1.0 flow, whole sign-off
     - not recorded
     - 0
     - not recorded
     - not recorded
     - 0
     - 17,735 cells, 204,271 um2 at synthesis; outline 401,230 um2 against 393,000 (fail)
     - gating_flow.rst
   * - ``demod-gated-1``
     - demod
     - gated RTL through the 1.0 flow, routed
     - not recorded
     - not recorded
     - not recorded
     - 773
     - 17 router violations
     - 1,881 + 2,133 hold buffers
     - gating_flow.rst
   * - ``demod-gated-2``, ``-3``
     - demod
     - global route (delay buffers on the always-on leaf nets, then on one root)
     - not recorded
     - not recorded
     - not recorded
     - 1,222 and 1,372
     - not routed
     - not recorded
     - gating_flow.rst
   * - ``demod-gated-4``
     - demod
     - routed (delay buffers on the always-on branch)
     - not recorded
     - not recorded
     - not recorded
     - 90
     - 226 router violations
     - not recorded
     - gating_flow.rst
   * - ``demod-gated-5`` to ``-7``
     - demod
     - routed (lane views with sign-off's scaling, abstract gaps)
     - not recorded
     - not recorded
     - not recorded
     - 642 to 1,006
     - 1 to 52 router violations
     - not recorded
     - gating_flow.rst
   * - ``demod-gated-8``
     - demod
     - routed, final; first whole sign-off at 2723768
     - +0.346 (flow); -0.082 flat
     - not recorded
     - +0.103 (flow)
     - 942
     - 0
     - not recorded
     - gating_flow.rst
   * - ``demod-release-1.1a``
     - both
     - make signoff from a clean checkout at 65a8d3e, 11 of 12 steps
     - not recorded
     - 0
     - not recorded
     - not recorded
     - 0
     - top sign-off failed one capacitance item (314.8 fF against 300)
     - gating_flow.rst
   * - ``demod-release-1.1b``
     - both
     - make signoff from a clean checkout at 71e39fe; lane SIGNOFF PASS, top one capacitance item (318.4 fF)
     - +1.032 lane, +0.250 top, +0.126 flat
     - 0
     - +0.118 lane, +0.115 top, +0.074 flat
     - 125
     - 0
     - 865,420 um2 at the top
     - gating_flow.rst
   * - ``demod-release-1.1c``
     - both
     - make signoff from a clean checkout at 35168a1 on a new machine, every step passing, top SIGNOFF OPEN on the pending capacitance item; idle configurations
     - +1.032 lane, +0.250 top, +0.126 flat
     - 0
     - +0.118 lane, +0.115 top, +0.074 flat
     - 125
     - 0
     - the layouts of ``demod-release-1.1b``; 164.363 mW workload, 1.436 mW idle
     - gating_flow.rst, power.rst
   * - ``demod-outputs-1``
     - demod
     - lane outputs at the lane's ends, routed, stopped
     - +0.424 (flow)
     - not recorded
     - -0.053 (flow, before the ECO's repair)
     - 981
     - 0
     - not recorded
     - gating_flow.rst
   * - ``demod-outputs-2``
     - demod
     - as ``demod-outputs-1`` with a buffer at the foot of each gap; detailed routing failed
     - not recorded
     - not recorded
     - not recorded
     - 1,210
     - 20 router violations
     - not recorded
     - gating_flow.rst
   * - ``demod-outputs-3``
     - demod
     - the routed top of ``demod-release-1.1c`` with the ECO buffer where the wire leaves the SRAM row; whole sign-off
     - +0.244 (sign-off)
     - 0
     - +0.115 (sign-off)
     - 125
     - 0 (router and KLayout, main rules)
     - 865,538 um2
     - gating_flow.rst
   * - ``lane-release-1.1``
     - lane
     - release 1.1: make signoff from a clean checkout at a92b85e and signoff --release, both SIGNOFF PASS
     - +1.032 (sign-off)
     - 0
     - +0.118
     - not compared
     - 0 (router and KLayout)
     - 230,962 um2, 58.7% of the rows of a 741.12 x 530.04 um die
     - release_1_1.rst
   * - ``demod-release-1.1``
     - demod
     - release 1.1: make signoff from a clean checkout at a92b85e, every own check, signoff --release, idle configurations, make handoff
     - +0.244 (sign-off), +0.122 flat
     - 0
     - +0.115 (sign-off), +0.074 flat
     - 125
     - 0 (router and KLayout, main rules)
     - 865,538 um2, 53.7% of the rows of a 3252.48 x 2010.96 um die
     - release_1_1.rst
   * - ``demod-drc-1.1``
     - demod
     - the top's whole DRC with the kit's extra rules on the layout of ``demod-release-1.1``
     - not run
     - not run
     - not run
     - not run
     - 0 (sign-off, with the extra rules); 7 deck markers inside the lanes, left to their own DRC
     - not run
     - release_1_1.rst
   * - ``base-1.1``
     - both
     - release 1.1 rebuilt from 0fbb30f to GDS, sign-off's slack check alone
     - lane +1.032, top +0.244
     - 0
     - lane +0.118, top +0.115
     - 125
     - not run
     - lane 230,962 um2, top 865,538 um2 (scripts/area_by_kind.tcl)
     - release_1_2.rst
   * - ``spares-1``
     - both
     - spares and shared ties (rows of 300 um at both levels), the idle gate on the port's net; the top stopped at detailed routing
     - not run
     - not run
     - lane +0.076 (flow)
     - 917
     - 12 router violations, TopMetal1 and Metal5 spacing in channel A
     - lane 235,431 um2 (9 clusters)
     - release_1_2.rst
   * - ``lane-keep-0``
     - lane
     - GDS, global placement keeping none of its own repair buffers
     - +0.809 (flow)
     - 0
     - +0.093 (flow)
     - not run
     - 0
     - 235,649 um2
     - release_1_2.rst
   * - ``spares-2``
     - both
     - GDS; the top's row ties at 100 um
     - lane +0.653 (flow)
     - 0
     - lane +0.091 (flow)
     - 860
     - 0
     - lane 233,854 um2, 59.7%; top 864,386 um2, 53.6% (floorplan check)
     - release_1_2.rst
   * - ``lane-hold-0.05``
     - lane
     - GDS, hold repaired to 0.05 ns
     - +0.772 (flow)
     - 0
     - +0.046 (flow)
     - not run
     - 0
     - 234,050 um2, 59.8%
     - release_1_2.rst
   * - ``top-hold-0.05``
     - demod
     - global route, hold repaired to 0.05 ns on estimated wires; stopped there
     - not run
     - not run
     - not run
     - 337
     - not run
     - 819,900 um2 at global route, against 837,616 in ``spares-2``
     - release_1_2.rst
   * - ``gate-moved``
     - demod
     - global route; stopped after the timing repair had moved the idle gate to (637, 1614) um
     - not run
     - not run
     - not run
     - 392
     - not run
     - 844,991 um2 at global route
     - release_1_2.rst
   * - ``abstract-closed``
     - demod
     - GDS of the 1.1 design with the lane's abstract closed on Metal1 to Metal3
     - +0.548 (flow)
     - 0
     - +0.094 (flow)
     - 988
     - 0 router violations; Metal2 to Metal4 rules on the top's own wiring inside the lanes: 265 markers, against 561 with the 1.1 abstract
     - not measured
     - release_1_2.rst
   * - ``release-1.2a``
     - both
     - ``make signoff`` from a clean checkout of 1e72db3 (hold repaired to 0.05 ns at the top), 8 of 12 steps
     - lane +1.006, top +0.374, flat +0.144
     - 0
     - lane +0.114, top +0.045, flat -0.004 (LLR output ports)
     - 307
     - 0; sign-off's electrical check failed on u_lane3/out_llr[14] and [15] at 332 fF against 300
     - lane 59.7%, top 54.3%; 87 top ties beyond three rows
     - release_1_2.rst
   * - ``release-1.2b``
     - both
     - ``make signoff`` from a clean checkout of 37619b0; stopped in the top's ECO stage on a trunk net that the lead's balance had taken out
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - release_1_2.rst
   * - ``lane-release-1.2c``
     - lane
     - ``make signoff`` from a clean checkout of c8de44c: the lane's whole sign-off, SIGNOFF PASS
     - +1.006
     - 0
     - +0.114
     - not measured
     - 0
     - 234,001 um2, 59.7% (floorplan check)
     - release_1_2.rst
   * - ``demod-release-1.2c``
     - demod
     - the same run: the top's whole sign-off, SIGNOFF FAIL on one DRC marker; flat timing over the top and lanes
     - +0.157 (flat -0.032)
     - 0 (flat -0.032)
     - +0.103 (flat +0.076)
     - 198
     - 1 (M4.b at a north pin of u_lane2)
     - 874,114 um2, 54.2% (floorplan check)
     - release_1_2.rst
   * - ``demod-idle-1.2c``
     - both
     - ``make signoff-idle`` on the layouts of ``demod-release-1.2c``: lane SIGNOFF PASS, top SIGNOFF FAIL on the same DRC marker
     - as the release
     - as the release
     - as the release
     - not measured
     - top 1 (M4.b)
     - idle power: top 1.367 mW, lane 0.003 mW
     - release_1_2.rst
   * - ``lane-release-bars-1.2c``
     - lane
     - ``signoff run signoff/lane.toml --release`` on the lane of ``demod-release-1.2c``
     - +1.006
     - 0
     - +0.114
     - not measured
     - 0
     - 234,001 um2, 59.7%
     - release_1_2.rst
   * - ``demod-drc-1.2c``
     - demod
     - the top's whole DRC with the kit's extra rules on the layout of ``demod-release-1.2c``
     - not run
     - not run
     - not run
     - not run
     - 1 (M4.b, as in the ordinary run); raw reports: 6 more markers inside the lanes, on the lane's own metal near its south edge
     - not run
     - release_1_2.rst
   * - ``abstract-abut``
     - demod
     - detailed routing, from 81654c4 with the lane's own metal joined to a pin within 0.21 um and the obstruction abutting it where the wire runs on; failed
     - +0.354 (global route)
     - 0
     - +0.100 (global route)
     - 724
     - 15 router violations on TopMetal1 over row H0; 99 lane pins where no wire ends half its width inside the pin
     - 838,389 um2 at global route
     - release_1_2.rst
   * - ``abstract-whole-wire``
     - demod
     - detailed routing, with the whole of each pin's own Metal4 wire in the port; failed
     - +0.079 (global route)
     - 0
     - +0.100 (global route)
     - 143
     - 5 router violations on Metal4 and Metal5 inside u_lane2
     - not measured
     - release_1_2.rst
   * - ``abstract-1um``
     - demod
     - the top's whole sign-off on the layout of 108938e (parts within 1 um, ECO setup margin 0.45 ns)
     - -0.041 (flat -0.117)
     - -0.041
     - +0.053 in the flow (flat +0.047)
     - 805
     - 0; no Metal4 notch at the lane pins
     - 855,702 um2 at global route
     - release_1_2.rst
   * - ``data-slew-1.0``
     - demod
     - detailed routing, with the top's data nets held to 1.0 ns of slew before routing; stopped
     - +0.511 (global route)
     - 0
     - +0.100 (global route)
     - 1991
     - 12 router violations when stopped
     - 883,714 um2 at global route
     - release_1_2.rst
   * - ``eco-0.75``
     - demod
     - the top's sign-off on the layout of ``abstract-1um`` with the ECO's setup margin at 0.75 ns (8f71df5)
     - slack check passed (flat +0.449)
     - 0
     - slack check passed (flat +0.047)
     - 805
     - see ``demod-release-1.2e``
     - see ``demod-release-1.2e``
     - release_1_2.rst
   * - ``release-1.2d``
     - both
     - ``make signoff`` from a clean checkout of 8f71df5; stopped in the top's sign-off, since the pending list still held the Metal4 notch's rows, under which nothing failed
     - not run
     - not run
     - not run
     - 805
     - not run
     - not run
     - release_1_2.rst
   * - ``lane-release-1.2e``
     - lane
     - ``make signoff`` from a clean checkout of 94f7e49: the lane's whole sign-off, SIGNOFF PASS
     - +1.006
     - 0
     - +0.114
     - not measured
     - 0
     - 234,001 um2, 59.7% (floorplan check)
     - release_1_2.rst
   * - ``demod-release-1.2e``
     - demod
     - the same run: the top's whole sign-off, SIGNOFF PASS; flat timing over the top and lanes
     - +0.591 (flat +0.449)
     - 0
     - +0.074 (flat +0.047)
     - 805
     - 0
     - 857,066 um2, 53.2% (floorplan check)
     - release_1_2.rst
   * - ``lane-release-bars-1.2e``
     - lane
     - ``signoff run signoff/lane.toml --release`` on the lane of ``demod-release-1.2e``: SIGNOFF PASS
     - +1.006
     - 0
     - +0.114
     - not measured
     - 0
     - 234,001 um2, 59.7%
     - release_1_2.rst
   * - ``demod-release-bars-1.2e``
     - demod
     - ``signoff run signoff/demod.toml --release`` on the layout of ``demod-release-1.2e``: SIGNOFF PASS
     - +0.591
     - 0
     - +0.074
     - 805
     - 0
     - 857,066 um2, 53.2%
     - release_1_2.rst
   * - ``demod-idle-1.2e``
     - both
     - ``make signoff-idle`` on the layouts of ``demod-release-1.2e``: lane SIGNOFF PASS, top SIGNOFF PASS
     - as the release
     - as the release
     - as the release
     - not measured
     - 0
     - idle power: top 1.623 mW, lane 0.003 mW
     - release_1_2.rst
   * - ``demod-drc-1.2e``
     - demod
     - the top's whole DRC with the kit's extra rules on the layout of ``demod-release-1.2e``
     - not run
     - not run
     - not run
     - not run
     - 0; DRC passed, and the raw reports of every deck hold no marker
     - not run
     - release_1_2.rst
   * - ``eco-stub-ties``
     - demod
     - route, ECO and final stages of ``demod-release-1.2e`` with the clock stub move and the tie bands (079638e); rules report
     - +0.822 (flow, after the ECO)
     - 0
     - +0.074 (flow)
     - 805
     - 0; rules report passed at both levels
     - 1,612,191 um2 of rows, as ``demod-release-1.2e``
     - release_1_2.rst
   * - ``spare-reach-370``
     - demod
     - detailed routing, with the spare reach measured on the legalized clusters at 370 um (25 clusters); stopped by the route stage
     - +0.651 (global route)
     - 0
     - +0.083 (global route)
     - 811
     - 6 router violations (TopMetal1 and Metal5 shorts in channel A)
     - 845,258 um2 at global route
     - release_1_2.rst
   * - ``spare-cover-350``
     - demod
     - final stage, with the spares spread to 350 um (29 clusters); stopped on 6 nets over the antenna ratio after the ECO
     - +0.786 (flow, after the ECO)
     - 0
     - +0.099 (flow)
     - 964
     - 0 router violations; 6 antenna nets
     - 834,751 um2 at global route
     - release_1_2.rst
   * - ``lane-release-1.2``
     - lane
     - ``make signoff`` from a clean checkout of f23440e: the lane's whole sign-off, SIGNOFF PASS; the lane's layout of ``lane-release-1.2e``, byte for byte
     - +1.006
     - 0
     - +0.114
     - not measured
     - 0
     - 234,001 um2, 59.7% (floorplan check)
     - release_1_2.rst
   * - ``demod-release-1.2``
     - demod
     - the same run: the top's whole sign-off, SIGNOFF PASS; flat timing over the top and lanes; rules report clean at both levels
     - +0.577 (flat +0.436)
     - 0
     - +0.071 (flat +0.044)
     - 805
     - 0
     - 857,086 um2, 53.2% (floorplan check)
     - release_1_2.rst
   * - ``lane-release-bars-1.2``
     - lane
     - ``signoff run signoff/lane.toml --release`` on the lane of ``demod-release-1.2``: SIGNOFF PASS
     - +1.006
     - 0
     - +0.114
     - not measured
     - 0
     - 234,001 um2, 59.7%
     - release_1_2.rst
   * - ``demod-release-bars-1.2``
     - demod
     - ``signoff run signoff/demod.toml --release`` on the layout of ``demod-release-1.2``: SIGNOFF PASS
     - +0.577
     - 0
     - +0.071
     - 805
     - 0
     - 857,086 um2, 53.2%
     - release_1_2.rst
   * - ``demod-idle-1.2``
     - both
     - ``make signoff-idle`` on the layouts of ``demod-release-1.2``: lane SIGNOFF PASS, top SIGNOFF PASS
     - as the release
     - as the release
     - as the release
     - not measured
     - 0
     - idle power: top 1.623 mW, lane 0.003 mW
     - release_1_2.rst
   * - ``demod-drc-1.2``
     - demod
     - the top's whole DRC with the kit's extra rules on the layout of ``demod-release-1.2``
     - not run
     - not run
     - not run
     - not run
     - 0; DRC passed, and the raw reports of every deck hold no marker
     - not run
     - release_1_2.rst
   * - ``draw-1.3a``
     - both
     - final stage, development build with the two-pass hold repair, the lane's input budget, the 100 um scan tiles, the spares on legalized clusters and the three-multiplier lane, on Liberty 0.1.4 and a lane of 139 rows
     - +0.814 (flow, top)
     - 0
     - +0.073 (flow, top)
     - 255
     - 0
     - lane 226,473 um2 (58.2% of 139 rows), top 835,303 um2, 51.8% (floorplan check)
     - release_1_3.rst
   * - ``draw-1.3b``
     - both
     - final stage, as ``draw-1.3a`` on Liberty 0.1.3
     - +0.816 (flow, top)
     - 0
     - +0.078 (flow, top)
     - 651
     - 0
     - lane 226,834 um2 (58.3% of 139 rows), top 808,212 um2, 50.1% (floorplan check)
     - release_1_3.rst
   * - ``lane-release-1.3``
     - lane
     - ``make signoff`` from a clean checkout of 74bed7e: the lane's whole sign-off, SIGNOFF PASS
     - +0.554
     - 0
     - +0.114
     - not measured
     - 0
     - 226,952 um2, 57.9% (floorplan check)
     - release_1_3.rst
   * - ``demod-release-1.3``
     - demod
     - the same run: the top's whole sign-off, SIGNOFF PASS; flat timing over the top and lanes; rules report and floorplan check clean at both levels
     - +0.587 (flat +0.467)
     - 0
     - +0.101 (flat +0.096)
     - 196
     - 0
     - 817,271 um2, 50.7% (floorplan check)
     - release_1_3.rst
   * - ``lane-release-bars-1.3``
     - lane
     - ``signoff run signoff/lane.toml --release`` on the lane of ``demod-release-1.3``: SIGNOFF PASS
     - +0.554
     - 0
     - +0.114
     - not measured
     - 0
     - 226,952 um2, 57.9%
     - release_1_3.rst
   * - ``demod-release-bars-1.3``
     - demod
     - ``signoff run signoff/demod.toml --release`` on the layout of ``demod-release-1.3``: SIGNOFF PASS
     - +0.587
     - 0
     - +0.101
     - 196
     - 0
     - 817,271 um2, 50.7%
     - release_1_3.rst
   * - ``demod-idle-1.3``
     - both
     - ``make signoff-idle`` on the layouts of ``demod-release-1.3``: lane SIGNOFF PASS, top SIGNOFF PASS
     - as the release
     - as the release
     - as the release
     - not measured
     - 0
     - idle power: top 1.279 mW, lane 0.003 mW
     - release_1_3.rst
   * - ``demod-drc-1.3``
     - demod
     - the top's whole DRC with the kit's extra rules on the layout of ``demod-release-1.3``
     - not run
     - not run
     - not run
     - not run
     - 0; DRC passed, and the raw reports of every deck hold no marker
     - not run
     - release_1_3.rst
   * - ``draw-1.4a``
     - demod
     - detailed route, development build of release 1.4 (new binding and status flags) with the lane of 1.3
     - +0.331 (flow, global route)
     - 0
     - +0.098 (flow, global route)
     - 798
     - 34 router violations after three calls
     - not measured
     - release_1_4.rst
   * - ``draw-1.4b``
     - demod
     - as ``draw-1.4a`` with placement seed 2 (the first release build of 7c73134, stopped)
     - not recorded
     - not recorded
     - not recorded
     - 816
     - 16 router violations after three calls
     - not measured
     - release_1_4.rst
   * - ``draw-1.4-seeds``
     - demod
     - as ``draw-1.4a`` with placement seeds 3, 4 and 5; detailed route for 3 and 4, final stage for 4
     - +0.198, +0.807 and +0.929 (flow, global route); seed 4 +0.783 (flow, final)
     - 0
     - +0.100 (flow, global route)
     - 337, 498 and 778
     - 6, 0 and not routed
     - not measured
     - release_1_4.rst
   * - ``draw-1.4c``
     - demod
     - final stage, as ``draw-1.4a`` with the registers of the SRAM pins moved to the channel side at the halo
     - +0.767 (flow, ECO stage)
     - 0
     - +0.107 (flow, ECO stage)
     - 467
     - 0 router violations; one antenna fault at the final stage
     - not measured
     - release_1_4.rst
   * - ``draw-1.4d``
     - demod
     - final stage, as ``draw-1.4c`` with the registers three rows back from the halo; the release's layout
     - +0.172 (sign-off slack check)
     - 0
     - +0.068 (sign-off slack check)
     - 475
     - 0
     - as the release
     - release_1_4.rst
   * - ``lane-release-1.4``
     - lane
     - ``make signoff`` from a clean checkout of bf5b7eb: the lane's whole sign-off, SIGNOFF PASS; final DEF and GDS byte-identical to release 1.3
     - +0.554
     - 0
     - +0.114
     - not measured
     - 0
     - 226,952 um2, 57.9% (floorplan check)
     - release_1_4.rst
   * - ``demod-release-1.4``
     - demod
     - the same run: the top's whole sign-off, SIGNOFF PASS; flat timing over the top and lanes; rules report and floorplan check clean at both levels
     - +0.172 (flat +0.172)
     - 0
     - +0.068 (flat +0.068)
     - 475
     - 0
     - 812,866 um2, 50.4% (floorplan check)
     - release_1_4.rst
   * - ``lane-release-bars-1.4``
     - lane
     - ``signoff run signoff/lane.toml --release`` on the lane of ``demod-release-1.4``: SIGNOFF PASS
     - +0.554
     - 0
     - +0.114
     - not measured
     - 0
     - 226,952 um2, 57.9%
     - release_1_4.rst
   * - ``demod-release-bars-1.4``
     - demod
     - ``signoff run signoff/demod.toml --release`` on the layout of ``demod-release-1.4``: SIGNOFF PASS
     - +0.172
     - 0
     - +0.068
     - 475
     - 0
     - 812,866 um2, 50.4%
     - release_1_4.rst
   * - ``demod-idle-1.4``
     - both
     - ``make signoff-idle`` on the layouts of ``demod-release-1.4``: lane SIGNOFF PASS, top SIGNOFF PASS
     - as the release
     - as the release
     - as the release
     - not measured
     - 0
     - idle power: top 1.437 mW, lane 0.003 mW
     - release_1_4.rst
   * - ``demod-drc-1.4``
     - demod
     - the top's whole DRC with the kit's extra rules on the layout of ``demod-release-1.4``
     - not run
     - not run
     - not run
     - not run
     - 0; DRC passed, and the raw reports of every deck hold no marker
     - not run
     - release_1_4.rst
