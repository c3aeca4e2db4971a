Third routing and sign-off of both levels
=========================================

This pass took the open items of the second routing (second_route.rst): the
SRAM clock trunks below Metal4, the top's DRC without a verdict, flat timing
on the flow's extraction only, and ``make signoff`` not yet run from a clean
checkout. Every figure below comes from ``make signoff THREADS=8
SIGNOFF_RUN_ARGS=--record`` in a clean clone of the repository
(``demod-route-3``), unless a run is named beside it. That run rebuilt both
levels from their RTL, ran the whole sign-off of each, then every check of
the project's own, and wrote runs/signoff.csv.

Changes
-------

- The router's own commands and options are procs of tools/pnr_commands.tcl,
  so that the stages in flow/ keep to OpenROAD's commands; no change of
  result was intended, and none was compared.
- The SRAM clock tree is built without the tree builder's non-default rule.
  Its doubled spacing left a trunk one Metal5 track in four between the
  reserved tracks, and the router ran the five SRAM trunk nets on Metal4
  against its direction, dipping to Metal3 under each Metal4 strap. The
  rules report of ``demod-route-2`` counted 445 such shapes on these five
  nets and one leaf net of the registers' tree; 242 was its count of nets
  above the leaf level, not of nets at fault. The route stage already routed
  the trunks first, and a trial that also gave them a length bound, on the
  same global route, left the same shapes.
- Global routing keeps 15% of Metal5 free, for 10% before (trials below).
- The route and repair stages route once more every net whose wire stands
  beside a lane pin of the least width, and list those left.
- The clock tree's own skew is bounded at 0.12 ns, for 0.25 ns before
  (trials below).
- The top's DRC runs the kit's main rules; the extra rules are left out, as
  sign-off's release run does for designs over 10,000 cells. The lane's
  runs both.
- ``make signoff`` judges utilization and channel widths on the final
  layouts.

Global route trials (``demod-grt-trials``)
------------------------------------------

Each trial started from the same placed top with the SRAM tree already
without its non-default rule. The first call of the detailed router is
followed by up to two more and the in-place mend of the last markers.

.. list-table::
   :header-rows: 1

   * - Metal5 kept free
     - TopMetal1 kept free
     - Router calls
     - Violations left
   * - 10%
     - 15%
     - 3
     - 92 (51 TopMetal1 shorts, 22 Metal5 shorts, spacing), at the row edges of H0 and D0
   * - 10%
     - 30%
     - 3
     - 92, the same global route: TopMetal1's straps already take more than 30%
   * - 10%
     - 45%
     - 3
     - 49 after the third call; stopped
   * - 10%
     - 15%
     - 6
     - 53 after the fifth call; stopped
   * - 15%
     - 30%
     - 3
     - 0 after the first call

The setting kept is 15% on Metal5 with TopMetal1 at 15%, which gives the
same global route as the last trial.

First run of make signoff (``demod-route-3a``)
----------------------------------------------

With the trunks and Metal5 mended, the first clean-checkout run passed both
levels' sign-off but for these:

- DRC of the top: one marker of rule M4.b (Metal4 space or notch, 0.21 um)
  at (2286.38, 1330.37), at the north edge of ``u_lane2``. The top's wire
  to pin ``in_h1[23]`` stood 5 nm to the side of the pin, so that it and the
  lane's own metal under the pin left a notch of 0.175 um. The router knows
  the pin from the lane's abstract alone and could not see it. The new
  check of the route stages listed seven nets beside lane pins on that
  layout, this one among them; routing them again put four on their pins,
  this one too. The three left (``scan_in[0]`` of ``u_lane0``,
  ``scan_out[7]`` of ``u_lane2`` and ``u_lane3``) stood beside their pins in
  the layout that passed DRC as well.
- The record check, on a pending row that no longer covered a fault.
- The flat clock check: skew 0.743 ns at the slow corner, against 0.7. The
  top's registers spread from 2.41 to 3.07 ns in two groups, and the lanes'
  from 2.33 to 2.59 ns. The tree had met its bound of 0.25 ns on estimated
  wires (0.084 ns after the tree stage); routing, and the vias' resistance
  in the repair stage, spread the top's registers over 0.59 ns by the
  flow's own figures. The late branch had slower stages all the way down,
  with larger wire delays between them.
- The floorplan check on the placed top: 48.9% against 53% at most 4
  points below. The rows are sized for the utilization after the tree and
  repair, so the check now reads the final layouts.

Clock tree trials (``demod-cts-trials``)
----------------------------------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Top registers after repair (flow, slow corner)
     - Flat skew at sign-off (slow)
   * - bound 0.25 ns (as in ``demod-route-3a``)
     - 2.345 to 2.936 ns, spread 0.591 ns
     - 0.743 ns
   * - clock wire resistance doubled, and tripled with 30% more capacitance, for the tree builder
     - the same tree; the builder did not take the setting
     - not run
   * - bound 0.12 ns
     - 3.009 to 3.322 ns, spread 0.313 ns
     - 0.430 ns, insertion 3.492 ns
   * - 250 um between buffers
     - stopped after the bound of 0.12 ns passed
     - not run

Sign-off (``demod-route-3``, ``lane-route-3``)
----------------------------------------------

.. code-block:: text

   SIGNOFF PASS lane: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record
   SIGNOFF PASS demod: 30 passed; not applicable: frozen, rebuilt, faults, record
   demod figures: synth_cells=35950 cell_area_um2=8.5323e+05 core_area_um2=6.4634e+06
                  power_mw=198.76 setup_slack_ns=0.46879 hold_slack_ns=0.059792
   demod: PASS drc 3 of 3 (590 KLayout rules, the kit's extra rules not run)
          PASS lvs 11 of 11 (137,093 instances, 53,228 nets, 605 ports)
          PASS ir 2 of 2 (VDD 0.179%, VSS 0.125%, at most 1.5%)
          PASS electrical 19 of 19 (worst slew 0.504 ns of 0.595 at an SRAM A_DIN)

.. list-table:: Worst slack by mode and corner (ns)
   :header-rows: 1

   * - Mode
     - Corner
     - Lane setup
     - Lane hold
     - Top setup
     - Top hold
   * - func
     - slow
     - +0.937
     - +0.366
     - +0.469
     - +0.240
   * - func
     - typical
     - +1.855
     - +0.210
     - +2.384
     - +0.123
   * - func
     - fast
     - +2.086
     - +0.116
     - +3.315
     - +0.060
   * - shift
     - slow
     - +23.758
     - +0.366
     - +7.008
     - +0.240
   * - shift
     - fast
     - +24.405
     - +0.116
     - +8.069
     - +0.060

The project's own checks, run by the same ``make signoff`` on the final
layouts, with sign-off's extraction where they time:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing over the top and its four lanes
     - setup +0.204 ns at the slow corner, hold +0.016 ns at the fast corner
   * - Clock tree, flat over 10,660 registers (3,684 in the lanes)
     - slow: insertion delay 3.492 ns, skew 0.429 ns; fast: 1.572 ns and 0.221 ns. SRAM clock pins ahead of the bank registers by 1.607 ns on the mean at the slow corner (1.550 to 1.656 by pin), 0.664 ns at the fast
   * - Scan shift through every chain of the final netlists
     - lane 8 chains, 921 flops; top 48 chains, 10,897 flops; all pass
   * - Four-state reset check, RTL and final netlists
     - no unknown control output, pass
   * - Rules report
     - pass at both levels: clock nets above the leaf level only on Metal4 and Metal5 beyond 2 um pin stubs (236 nets at the top, 25 in the lane), reserved Metal5 tracks clear, 7,392 and 1,142 padded cells
   * - Floorplan check (final)
     - lane 57.8%, top 51.3%, channels and pin sides pass

The top's global route left an overflow of 1,375 tracks, which the three
calls of the detailed router cleared. Two SRAM input pins are driven by a
hold buffer of the repair stages, of 4,960 with a signal; the final stage's
report gives 0.162 ns as the worst hold slack over the SRAM inputs.

With the tighter tree the SRAM clock pins lead their bank registers by
1.6 ns, where the plan schedules about 0.9 ns: the SRAM tree is the same,
and the registers' tree is 0.6 ns later. The sign-off slack above holds
with it. The SRAM tree's delay buffers are placed at the tree stage from
estimated wires, and were not set again after routing.

SRAM clock lead trial (``demod-route-4``, not kept)
---------------------------------------------------

The tree stage delays the registers' tree when the SRAM tree alone leads by
too little; a trial let it also delay the SRAM tree when it leads by too
much. Four delay buffers ahead of the SRAM tree took the mean lead over the
bank registers at the tree stage from 1.384 to 0.835 ns. After the repair
stage the flow read the registers at 2.917 to 3.226 ns and the SRAM pins at
2.086 to 2.244 ns, 0.91 ns apart on the means, with setup slack +0.779 ns in
place of +0.318 ns and SRAM input hold +0.051 ns.

Its route left 13 top wires beside narrow lane pins after the second
routing, among them the one at ``u_lane2/in_h1[23]``, 5 nm to the side as in
``demod-route-3a``. The lane's own wire there stands a few nanometres beside
the pin and ends 0.275 um below the pin's top, and the abstract leaves the
layer's spacing beside a pin open, so the top's router sees neither. A
patch of the top's wire along the whole pin, tried on that layout, came
within 0.205 um of the abstract's obstruction beside the pin and broke the
router's spacing check at 38 places. The trial was not kept, and the lead
stands in signoff/pending. The mend lies in the lane's abstract or in its
pins, so that the top's wires cannot land beside them.

Wider pins with the SRAM clock lead (``demod-route-5``, not kept)
-----------------------------------------------------------------

A second trial drew the pins placed along the block edges 0.30 um wide in
place of the layer's least width of 0.20 um, so that the lane's via
enclosures (0.21 um) and a top wire a few nanometres off centre would both
lie within the pin, together with the SRAM tree delay of ``demod-route-4``.
The lane routed clean. The top's tree stage met a lead of 0.839 ns with one
delay buffer, but its detailed route ended with 251 violations (135 shorts
and 60 spacing faults on TopMetal1, 41 on Metal5), at the edges of rows H0
and D0 in channel A, where the crowding of ``demod-grt-trials`` had been.
The trial was not kept.
