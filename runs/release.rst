Release 1.0
===========

Release 1.0 is commit ccd2284. We cloned it into an empty folder and ran,
with an empty ``HOME`` and 8 threads:

.. code-block:: sh

   make signoff THREADS=8 SIGNOFF_RUN_ARGS=--record
   signoff run signoff/lane.toml --release
   signoff run signoff/demod.toml --release
   make handoff THREADS=8
   make handoff-bad

The runs are ``lane-release`` and ``demod-release`` in runs.rst. Every step
passed. The final DEF and GDS of both levels are the same, byte for byte,
as those of ``lane-route-4`` and ``demod-route-8`` at 5013a4e, and
``--record`` wrote a runs/signoff.csv equal to the committed one.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make signoff``, 11 steps (both levels built, both whole sign-offs, every own check)
     - 11 passed, 0 failed
     - 27 min 40 s
   * - ``signoff run signoff/lane.toml --release``
     - SIGNOFF PASS
     - 4 min 9 s
   * - ``signoff run signoff/demod.toml --release``
     - SIGNOFF PASS
     - 15 min 0 s
   * - ``make handoff``
     - every view written and read back
     - 2 min 25 s
   * - ``make handoff-bad``
     - each check failed on its bad input
     - 2 s

Verdicts
--------

The ordinary runs inside ``make signoff``::

   SIGNOFF PASS lane: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS demod: 30 passed; not applicable: frozen, rebuilt, faults, record

The release runs::

   SIGNOFF PASS lane: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS demod: 31 passed; not applicable: frozen, rebuilt, faults
   figures: bench_symbol_cycles=256 synth_cells=36039 die_area_um2=6.5283e+06 core_area_um2=6.3901e+06
     cell_area_um2=8.603e+05 wire_length_um=5.9768e+06 power_mw=197.89 period_ns=8.695 setup_slack_ns=0.40112
     hold_slack_ns=0.11309 timed_endpoints=33534 exceptions=16 excepted_endpoints=1884

The release bars found nothing that the ordinary runs had not. The release
adds the ``record`` check, which compared the run's figures with
runs/signoff.csv and passed (15 items in the lane, 16 at the top). Every
other check gave the same verdict and item count as in the ordinary run.
The top's DRC ran the kit's main rules in both, which the release run
gives as its own rule for a design of over 10,000 cells and the ordinary
run takes from ``[decks] extra_rules = false``. No testbench of the
project is an extra bench, so the release counted the same bench runs.

The project's own checks in the same ``make signoff``::

   flat timing: PASS at slow, setup slack 0.137 ns
   flat timing: PASS at fast, hold slack 0.099 ns
   clock tree: PASS at slow, insertion delay 3.783 ns, skew 0.482 ns
   clock tree: PASS at fast, insertion delay 1.677 ns, skew 0.260 ns
   rules report: PASS on eq_lane, build/lane/9_final.odb
   rules report: PASS on nutria_demod, build/demod/9_final.odb
   floorplan of eq_lane meets its targets
   floorplan of nutria_demod meets its targets

Scan shift through all 48 chains and the four-state reset check on the
RTL and both netlists passed as well.

Hand-off
--------

``make handoff`` wrote the folder from the final databases and read every
view back::

   abstract: 5 Metal5 obstructions cut into 1198 along the reserved tracks (1.68 um apart, 0.68 um open)
   abstract: 220 Metal5 obstructions cut into 3019 along the reserved tracks (1.68 um apart, 0.68 um open)
   pin order: PASS, 408 pins on the south edge in the neighbors' order and 195 on the west edge
   read check: PASS, 603 signal pins of nutria_demod in the abstract, Liberty at 3 corners, netlist,
     parasitics and both modes' constraints read
   read check: build/handoff/gds/eq_lane.gds, eq_lane spans (-0.24,-0.22;741.36,529.42) with 58 cells
     below it, its abstract (0,0;741.12,529.2)
   read check: build/handoff/gds/nutria_demod.gds, nutria_demod spans (0,0;3252.48,2007.18) with 80 cells
     below it, its abstract (0,0;3252.48,2007.18)

The lane's layout reaches 0.24 um past its outline, where the rails and
wells of the rows at its edges end. The top's DRC passes with the lanes in
place, and the GDS check allows 0.25 um for it.

``make handoff-bad`` then gave::

   pin order: south pin 0 is fft_data[1], the interface puts fft_data[0] there
   pin order: FAIL, 408 / 195 / 0 / 0 signal pins on the south, west, north and east edges
   read check: FAIL, read_lef build/handoff_bad/short_lef/lef/nutria_demod.lef: ODB-0292
   read check: FAIL, build/handoff/gds/eq_lane.gds has the top cells ['eq_lane'], not nutria_demod

The head of the pin order and both rules reports, as generated, are in
pin_order_head.txt and rules_report.txt beside this record.

Not run and open
----------------

- The top's DRC ran the kit's main rules only, and density was checked at
  neither level.
- The hand-off's netlist with supplies and its rules reports are written
  but not read back by a tool.
- Dynamic IR drop, electromigration and signal integrity were not
  analysed.
- The top's global route still ends with 61 tracks of overflow
  (``demod_route_margin`` in signoff/pending).
