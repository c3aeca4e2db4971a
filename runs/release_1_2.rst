Release 1.2
===========

Release 1.2 puts spare cells into both levels, shares the tie cells,
brings the flat insertion delay back inside its margin and closes the other
findings of the 1.1 review. The plan is doc/plan/spares.rst and the
review's rows S1 to S5 are in doc/design_review.rst.

Release 1.1 before any change
-----------------------------

We rebuilt release 1.1 from a clean checkout of 0fbb30f (``base-1.1``) and
measured it with the
scripts that this release adds: scripts/tie_census.tcl,
scripts/area_by_kind.tcl and scripts/flat_timing/clock_split.tcl, the last
on sign-off's extraction (``signoff run ... --only slack``, which gave the
release's slacks again: lane +1.032/+0.118 ns, top +0.244/+0.115 ns).

Tie cells. The lane's 875 flops without a reset take their reset from one
``sg13g2_tiehi`` through a tree of 155 buffers, not from 875 ties as the
plan had assumed. The top has one tie for every tied SRAM pin.

.. list-table:: Tie cells of release 1.1, by what they drive
   :header-rows: 1

   * - Level
     - Drives
     - Tie cells
     - Buffers behind them
     - Pins
   * - lane
     - flop reset pins
     - 1
     - 155
     - 875
   * - top
     - SRAM pins (BIST, masks, ``B_DIN``, write and read enables, delay pins)
     - 4,096
     - 0
     - 4,096
   * - top
     - flop reset pins and a few data pins
     - 4
     - 1,732
     - 6,582
   * - top
     - other data pins
     - 1
     - 1
     - 2

Cell area by kind (um2, fill left out):

.. list-table::
   :header-rows: 1

   * - Kind
     - Lane
     - Top
   * - registers
     - 58,509
     - 458,682
   * - clock gates
     - 278
     - 1,326
   * - clock tree
     - 2,702
     - 29,885
   * - logic
     - 151,375
     - 182,922
   * - port buffers
     - 1,422
     - 4,229
   * - repair buffers
     - 14,651
     - 145,854
   * - ties and the buffers behind them
     - 1,100
     - 42,170
   * - antenna diodes
     - 925
     - 468
   * - total
     - 230,962
     - 865,538

Clock tree. The latest register, a bank register of row H1, sits 5.087 ns
after the ``clk`` pin at the slow corner. Its clock path, stage by stage,
on sign-off's extraction:

.. list-table::
   :header-rows: 1

   * - Stage
     - Arrival (ns)
     - Of it
   * - ``clk`` pin to the idle gate's clock pin: four buffers of the port's tree
     - 1.228
     - 1.228
   * - through the idle gate
     - 1.483
     - 0.255
   * - seven delay buffers for the SRAM lead, then the core tree to the bank gate of column 0, row H1
     - 4.184
     - 2.701
   * - through the bank gate
     - 4.381
     - 0.197
   * - two levels below the gate to the register
     - 5.087
     - 0.706

To see where the 1.3 ns went we rebuilt release 1.0 as well (``base-1.0``,
commit ccd2284) and split both latest paths on the flow's own extraction,
which reads 3.407 ns at 1.0 and 4.562 ns at 1.1 (sign-off's extraction:
3.783 and 5.087 ns).

.. list-table:: Latest register's clock path on the flow's extraction, late arrivals (ns)
   :header-rows: 1

   * - Stage
     - 1.0
     - 1.1
   * - ``clk`` pin to the first stage
     - 0.039
     - 0.938, the port's tree to the idle gate (four buffers)
   * - idle gate
     - none
     - 0.253
   * - delay buffers for the SRAM lead
     - 0.418 (three, at the port)
     - 1.026 (seven, below the gate)
   * - registers' tree to the leaf, or to the unit gate
     - 2.949
     - 1.500
   * - unit gate (bank gate of column 0, row H1)
     - none
     - 0.200
   * - the two levels below the unit gate
     - none
     - 0.645
   * - latest register
     - 3.407 (``u_pilot_unit``)
     - 4.562 (bank register of row H1)

The largest new stage is the first: the tree builder took the idle gate
for one more sink of the port's tree and hung it from a leaf, so the
core's whole tree started 0.94 ns (1.23 ns on sign-off's extraction) after
the pin. The SRAM tree hangs below the gate too and is deeper than the
registers' short trees below their unit gates, so the lead needs 0.6 ns
more delay than at 1.0. The idle gate adds 0.25 ns, and the registers'
tree with its unit gate (2.345 ns) is 0.6 ns shorter than 1.0's. The lanes' registers also come 0.2 ns later than their views
predict (flat mean 4.91 ns against the pin's 3.96 ns plus the view's
0.748 ns), which adds to the skew, not to the latest register.

Spares
------

The place stage builds the clusters after global placement
(flow/common/spares.tcl, doc/plan/spares.rst). A regular grid over the
core, tried first, needed 12 clusters in the lane for 175 um and no grid up
to 25 clusters brought every top register within 370 um, because the top's
registers lie in bands: the south strip, the channels beside each SRAM row
and the columns at both ends. Centres added at the farthest register and
spread again after each reach the lane's registers with 8 clusters and the
top's with 29. The same search with a longer refinement, run offline on
an earlier placement, needed 25 for 380 um, so the top's share stays above
2% (2.94% of its 27,666 cells at synthesis), which signoff/pending lists.
On the placement of the second release build the same search needed 24
clusters (672 cells, 2.43%), and after the later stages one register lies
404.3 um from its nearest cluster, 4.3 um beyond the reach.

In one trial layout the legalizer split a top cluster across an SRAM row,
1,047 um apart, and the cluster's tie net ran 1,355 um. The place stage now
gathers a cluster that spreads over 100 um and legalizes it again, and
stops if it stays spread.

Ties
----

The place stage replaces synthesis's tie trees by shared ties
(flow/common/tie_share.tcl). Three choices came from the layouts:

- An SRAM tie along the whole pin edge (up to 48 pins over 170 um) left the
  detailed router working for minutes on each such net, "48 of 49 parts
  joined". A tie a bit, five pins in about 7 um, routed.
- At the top, ties of 300 um of row in channel A left 12 TopMetal1 and
  Metal5 spacing violations after detailed routing (``spares-1``); with
  100 um the top routed clean (``spares-2``). The channel is crowded from
  east to west, and those ties run east to west. The global route's
  overflow moved from draw to draw (917, 860, 337, 392, 307) and did not
  follow the span.
- The timing repair and legalization after the place stage moved tied
  cells into other rows: 8 lane ties and 292 top ties had loads beyond
  three adjacent rows in ``spares-2``. The tree stage now shares the ties
  again from where the cells stand, and the rules report holds a row tie's
  loads to three adjacent rows.

Insertion delay
---------------

The tree stage moves the idle gate's clock pin onto the port's own net
once the tree is built, and fixes the gate beside the pin. A trial layout
showed why the second is needed: the timing repair moves cells off the
supply rails that sag most, and it took the gate from the pin to (637,
1614) um with the core's whole tree behind it (``gate-moved``: registers'
mean arrival at global route 3.89 ns against 3.37 ns). The SRAM lead's
balance now takes a delay buffer out of the other trees where each holds
one, rather than adding one to every tree.

Area
----

.. list-table:: Attempts on the lane's area (utilization by the floorplan check)
   :header-rows: 1

   * - Attempt
     - Lane cells
     - Result
   * - shared ties: the one tie and its 146 buffers (1,100 um2 in 1.1) become 238 ties
     - 1,727 um2 of ties
     - 627 um2 more; there were never 875 ties to share
   * - global placement keeps none of its own repair buffers (``lane-keep-0``); it had kept 9,068 um2
     - 235,649 um2
     - the place stage's repair put back 828 buffers for 73 fanout faults and the tree stage the rest; no gain against 235,431
   * - hold repaired to 0.05 ns instead of 0.1 ns (``lane-hold-0.05``)
     - 234,050 um2, 59.8%
     - 817 um2 less, with the lane's hold at 0.046 ns on the flow's extraction; not kept, since the lane's flat hold across its boundary is the tighter

Downsizing was not tried: 99% of the area of the lane's logic gates is of
the smallest drive (its gates of drive 2 and above come to 1,314 um2), so
it could not give the 6,800 um2 that the lane lacks. The lane's 8 clusters cost
3,121 um2, its ties 1,727 um2. The best figure is 59.7%.

At the top the ties fell from 42,170 um2 (ties and the buffers behind them)
to 29,147 um2 and the spares add 11,313 um2. Hold repair at 0.05 ns instead
of 0.1 ns on estimated wires took 17,700 um2 off one draw at global route
(``top-hold-0.05``) but was not kept, since flat hold at the LLR output
ports fell to -0.004 ns (``release-1.2a``); in the release's draw the hold buffers
came to 8,961 (70,395 um2) all the same, 2,247 of them in chains on the
shift paths between the LLR stage's gated entries. The release's top holds
876,103 um2 of cells, 54.3% of its rows.

Lane pin metal
--------------

The review took the seven markers that the 1.1 top's DRC with the extra
rules left inside the lanes' outlines for the top's wires landed on the
lane's Metal2 and Metal3 beside a pin, which the abstract would have given
as part of the pin. Reading the abstract and the layout showed otherwise:
no pin of the 1.1 abstract has a Metal2 or Metal3 shape (all 216 signal
pins are Metal4 alone), and the top has no shape within 0.5 um of any of
the seven markers. They lie on the lane's own metal (nets ``in_h0[31]``,
``net2920`` and ``clknet_leaf_9_clk``).

What the abstract did leave open was the lane's row margin on Metal2 and
Metal3, 0.3 to 0.7 um inside its south and north edges, where the top's
router ran 729 wire segments, 203 Via2 and 263 Via3 of its own to reach
the pins. From this release the abstract closes every layer below the
pins, Metal1 to Metal3, over the whole outline (``abstract-closed``): the
top keeps no wire or via there, its route stayed clean, and the Metal2 to
Metal4 rules run on the top's own wiring inside the lanes left 265
markers, all on Metal4, against 561. These are pads and notch fills that
meet the rules once the lane's pin metal is merged; a run of the kit's
metal decks on the merged layout found none.

Route margin
------------

We read the top's congestion report of global routing again on each 1.2
layout. The overflow stays in channel A between rows H0 and D0, from x
800 to 1800 um, as at 1.1: the write data to all four columns, the LLRs on
their way east and half of the crossbar cross the channel from east to
west, and the overflow is horizontal, on Metal3 and Metal5. The shared
ties and the spares did not move it: over the 1.2 layouts it went 917,
860, 392, 337, 307 and 198 tracks, from draw to draw, while the ties' span
and the clusters stayed the same in the last four. The detailed router
cleared it every time but in ``spares-1``. The release ends with 198
tracks; ``demod_route_margin`` stays in signoff/pending with that figure.

One loader
----------

scripts/flat_timing/load.tcl now serves flat timing, the clock check, the
clock split and the lane-boundary report, with a view mode (``VIEW_LEF``
and ``VIEW_LIB``) in which the lanes are timed through their abstract and
Liberty view. On the 1.1 layouts flat timing and the clock check gave
byte-identical logs before and after. ``make lane-boundary-bad`` shows the
loader failing on each bad input:

.. code-block:: text

   lane boundary: FAIL at slow, cannot read .../bad/absent.lib
   lane boundary: FAIL at slow, VIEW_LEF and VIEW_LIB are given together or not at all
   lane boundary: FAIL at slow, cannot read .../bad/absent.spef
   lane boundary: FAIL at slow, no lane instance u_lane4          (flat and through the views)
   lane boundary: FAIL at slow, read_verilog build/lane/9_final.v: ... module eq_lane takes the place of ...
   lane boundary: FAIL at slow, link_design nutria_demod: [ERROR ORD-2010] No module nutria_demod has been read.

Lane boundary (S3)
------------------

The lane's logic was not resized, so the boundary changed only with the
spares, the ties and the clock tree. ``make lane-boundary`` on sign-off's
extraction, 1.1 rebuilt (``base-1.1``) against the release:

.. list-table:: Worst slack across the lane pins (ns)
   :header-rows: 1

   * - Case
     - Setup into the lanes
     - Setup out of the lanes
     - Hold into the lanes
     - Hold out of the lanes
   * - 1.1, flat
     - 0.475
     - 0.122
     - 0.142
     - 0.327
   * - 1.1, through the views
     - 0.475
     - 0.110
     - 0.100
     - 0.331
   * - 1.2 first build (c8de44c), flat
     - 0.786
     - 0.896
     - 0.198
     - 0.260
   * - 1.2 first build, through the views
     - 0.781
     - 0.837
     - 0.191
     - 0.282
   * - 1.2 (94f7e49), flat
     - 0.449
     - 1.013
     - 0.209
     - 0.272
   * - 1.2 (94f7e49), through the views
     - 0.441
     - 0.967
     - 0.204
     - 0.273

The report times paths across the lane pins. The one flat miss of the
first release build, -0.032 ns at the slow corner, lies inside the top and
is described under "Second release build". In the release the worst flat
setup path of the whole block, +0.449 ns, runs from the crossbar select
into ``u_lane1``, and the views give it within 0.008 ns.

First release build
-------------------

The first release build is commit c8de44c. Its runs carry the suffix
``1.2c`` in runs.rst. We cloned it into an empty folder and ran, with an
empty ``HOME`` and 8 threads:

.. code-block:: sh

   make signoff THREADS=8 SIGNOFF_RUN_ARGS=--record
   signoff run signoff/demod_drc.toml --only drc --out build/signoff/demod_drc
   make signoff-idle SIGNOFF_RUN_ARGS=--record
   signoff run signoff/lane.toml --release --out build/signoff/lane_release
   make handoff THREADS=6
   make handoff-bad
   make mutant-probes

The top's DRC with the extra rules ran beside the idle runs and the
hand-off. The top's release run was not made, since its ordinary run
fails. Two builds came before this one (``release-1.2a`` and
``release-1.2b`` in runs.rst), and their findings are in the commits
between 1e72db3 and c8de44c: hold at 0.05 ns left flat hold at -0.004 ns,
the ECO's route lengthened two lane outputs past 300 fF, 87 top ties had
cells beyond three rows, and the lead's balance took out a trunk net that
the ECO's stub check still named.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make signoff``, 12 steps
     - 9 passed, 3 failed
     - 42 min 42 s
   * - the lane's whole sign-off
     - SIGNOFF PASS, 28 checks
     - 6 min 38 s
   * - the top's whole sign-off
     - SIGNOFF FAIL, 29 checks passed, DRC failed
     - 19 min 57 s
   * - flat timing
     - setup -0.032 ns at the slow corner, hold +0.076 ns at the fast corner
     -
   * - clock check
     - insertion 4.136 ns and skew 0.515 ns at the slow corner; SRAM lead 1.628 ns on the mean, 1.576 to 1.696 ns by pin
     -
   * - floorplan check
     - utilization 59.7% (lane) and 54.2% (top) over 58% and 53%; spares full and fixed, every register within reach (lane 223.2 um, top 373.6 um)
     -
   * - scan shift, reset checks, rules report, gating check
     - passed; 122 spare flops shift in the chains; every tie within its pins, wire and rows
     -
   * - ``make signoff-idle``
     - lane SIGNOFF PASS; top SIGNOFF FAIL on the same DRC marker; idle power 1.367 mW (top) and 0.003 mW (lane)
     - 25 min 18 s
   * - top's DRC with the extra rules
     - SIGNOFF FAIL (the run checks DRC alone): DRC failed on the M4.b marker of the ordinary run alone; the raw reports hold six more markers inside the lanes' outlines, on the lane's own metal near its south edge
     - 79 min 58 s
   * - ``signoff run signoff/lane.toml --release``
     - SIGNOFF PASS, 29 checks
     - 4 min 33 s
   * - ``make handoff``, ``make handoff-bad``
     - passed: every view written and read back, each check failing on its bad input
     - 4 min 2 s, 5 s
   * - ``make mutant-probes``
     - passed: mutants 16, 24, 90, 94 and 95 each caught by a bench of the project's own
     - 7 s

Lines from the reports:

.. code-block:: text

   SIGNOFF PASS lane: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF FAIL demod (not signed off): 29 passed; failed: drc; not applicable: frozen, rebuilt, faults, record
   fail rule/M4.b: 1 of '5.17. M4.b: Min. Metal4 space or notch: 0.21 um.' at (1825.57, 1346.29) in nutria_demod
   flat timing: FAIL at slow, setup slack -0.032 ns
   flat timing: PASS at fast, hold slack 0.076 ns
   clock tree: PASS at slow, insertion delay 4.136 ns, skew 0.515 ns
   memory clock lead: 1.628 ns on the mean, 1.576 to 1.696 ns by pin, against 1.60 within 0.10 and 1.37 to 3.60 by pin
   registers: 10850 on clk, 3748 of them in 4 lanes, 120 spare flops and 60 spare clock gates among them
   scan shift: 48 chains, 11028 flops of which 122 spares, 759 cycles at the shift clock
   ties: PASS, checked 4045 tie cells with 12014 pins, at most 46 pins and 141.300 um of wire, 0 at fault
   FAIL utilization 54.2% over the ceiling of 53% for a routed layout
   spare reach: 7222 registers, the worst u_llr_out.g_entry\[12\].stored\[10\]$_DFF_P_ at 373.6 um from cluster 12, limit 400 um

The floorplan check's line "spare share" divides the spares by the
layout's cells (812 of 51,232 at the top); the share against the cells at
synthesis, 2.94%, is the place stage's.

The Metal4 notch lies where the top's wire lands on a north pin of
``u_lane2``. With Metal1 to Metal3 closed in the lane's abstract, the
router reaches the north pins from Metal5 through a Metal4 pad at the
lane's edge, and sign-off checks the top with the lane as a black box. The
first build of the release passed DRC with the same flow, so the notch
depends on the draw. The flat setup miss was first read as the recovery
paths of the core reset, which head the report but pass (+0.820 ns). The
failing path lies inside the top, and the next section gives its cause.

Second release build
--------------------

The three misses of the first build were traced to their causes and fixed
in the flow. The RTL, the spares, the ties and the lane's layout did not
change. The lane's abstract did, and with it the top's draw.

Markers inside the lanes. Sign-off checks the top with the lane as a black
box. From the lane's GDS it keeps each metal shape, merged with the rest of
its layer, that lies within 3 um of the top's own metal. That merge keeps
shapes with different properties apart, and our GDS merge wrote every wire
with its net's name as a property while the pads of its vias had none. A
wire and the pads on it therefore stayed separate shapes, only some of them
were kept, and a pad alone or a wire without its pads broke the Metal2 and
Metal3 area and notch rules: the six markers of the first build. The GDS
merge now writes no names as properties (81654c4). The lane's GDS is the
same in geometry; the XOR of every layer against the first build is empty.

Metal4 notch. The notch at the north pin ``in_y1[15]`` of ``u_lane2`` lay
between a via pad of the top's and the lane's own wire. The abstract had
joined the pin's own metal to the port only within 0.21 um of the pin, and
opened a gap of 0.21 um round that part in the obstructions, so the rest of
the wire lay unseen in the gap. The top's wire ended flush with the part,
and its Via4 pad, 10 nm wider than the wire, stood 5 nm past the end and
0.175 um above the unseen wire. We tried three abstracts on the same flow:

- the part within 0.21 um, with the obstruction abutting it where the wire
  runs on (``abstract-abut``): the router left 15 violations on TopMetal1
  over row H0, away from the lanes, and 99 lane pins where no wire ended
  half its width inside the pin;
- the whole of the pin's own Metal4 wire in the port
  (``abstract-whole-wire``): the router reached into the lane through the
  gaps round those wires and left 5 violations on Metal5 inside
  ``u_lane2``;
- the parts within 1 um of the pin, with the obstruction abutting a part
  where the wire runs on (``abstract-1um``, bdefbf1): the top routed
  clean, and its DRC passed without the notch.

Flat setup. The first build's flat miss is not the reset recovery that
heads the report (+0.820 ns) but a path inside the top, from
``u_write_path.beat_parity`` to ``u_pilot_unit.h_wdata[233]``. The ECO had
left it at +0.37 ns on the flow's own extraction; the top's sign-off gave
+0.157 ns and flat timing -0.032 ns. Its loss lies in stages that drive
long wires at a slow slew, where the 12% that sign-off adds to the
extracted capacitance weighs most: an ``xor2_1`` drove 140 fF at 1.8 ns and
took 1.66 ns. The rest of the gap between the top's sign-off and flat
timing, on a path that never enters a lane, follows a difference in the
libraries:
sign-off reads the flow platform's copy of the standard-cell Liberty
(revision 0.1.3), and the flow and flat timing read the kit's (0.1.4),
whose pin capacitances are given as ranges with a higher upper bound.

On the layout of ``abstract-1um`` we raised the ECO's setup margin:

.. list-table:: Setup slack at the slow corner (ns), one draw
   :header-rows: 1

   * - ECO setup margin
     - Flow, after the ECO
     - Top's sign-off
     - Flat
   * - 0.3 (first build, its own draw)
     - +0.370
     - +0.157
     - -0.032
   * - 0.45 (``abstract-1um``)
     - +0.497
     - -0.041, ``u_write_path.d_waddr[5]`` to ``u_pilot_unit.u_noise.first_last``
     - -0.117
   * - 0.75 (``eco-0.75``, 8f71df5)
     - +0.822
     - passed
     - +0.449

The path that missed at 0.45 ns ran through two ``buf_1`` and an
``a22oi_1``, each driving 160 to 200 fF at 1.2 to 1.6 ns, and lost 0.71 ns
from the flow's extraction to sign-off's. A slew limit of 1.0 ns on the
top's data nets before routing (``data-slew-1.0``) would take such stages
out at their cause, but it added 29,000 um2 of cells at global route, 3.4%,
and the router stood at 12 violations when we stopped it, so it was not
kept.

The second build is commit 94f7e49, and its runs carry the suffix ``1.2e``
in runs.rst. The first try of this build, at
8f71df5 (``release-1.2d``), was stopped in the top's sign-off: the layout
no longer had the notch, and sign-off fails a pending row under which
nothing fails, so the rows went first. We cloned 94f7e49 into an empty
folder and ran, with an empty ``HOME``:

.. code-block:: sh

   make signoff THREADS=8 SIGNOFF_RUN_ARGS=--record
   signoff run signoff/lane.toml --release --out build/signoff/lane_release
   signoff run signoff/demod.toml --release --out build/signoff/demod_release
   make signoff-idle SIGNOFF_RUN_ARGS=--record
   make handoff THREADS=8
   make handoff-bad
   make mutant-probes THREADS=4
   signoff run signoff/demod_drc.toml --only drc --out build/signoff/demod_drc

The top's DRC with the extra rules ran beside the other runs. Its first
start, before the lane's sign-off had written its report, stopped at once
for want of it, and it was started again. The lane's layout is the first
build's (the same DEF); its GDS differs in the properties alone. The top's
final DEF is the one of ``eco-0.75``, byte for byte.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make signoff``, 12 steps
     - 10 passed, 2 failed
     - 38 min 36 s
   * - the lane's whole sign-off
     - SIGNOFF PASS, 28 checks
     - 6 min 18 s
   * - the top's whole sign-off
     - SIGNOFF PASS, 30 checks
     - 18 min 7 s
   * - flat timing
     - setup +0.449 ns at the slow corner, hold +0.047 ns at the fast corner
     -
   * - clock check
     - insertion 4.026 ns and skew 0.467 ns at the slow corner; SRAM lead 1.667 ns on the mean, 1.614 to 1.740 ns by pin
     -
   * - floorplan check
     - utilization 59.7% (lane) and 53.2% (top) over 58% and 53%; one top register 404.3 um from its nearest cluster; spares full and fixed
     -
   * - rules report
     - lane passed; top: one clock net on Metal2 beyond a pin stub, one tie with loads over eight rows
     -
   * - scan shift, reset checks, gating check
     - passed; 112 spare flops shift in the chains
     -
   * - ``signoff run signoff/lane.toml --release``
     - SIGNOFF PASS, 29 checks
     - 4 min 55 s
   * - ``signoff run signoff/demod.toml --release``
     - SIGNOFF PASS, 31 checks
     - 20 min 6 s
   * - ``make signoff-idle``
     - lane SIGNOFF PASS, 28 checks; top SIGNOFF PASS, 30 checks; idle power 1.623 mW (top) and 0.003 mW (lane)
     - 26 min 5 s
   * - ``make handoff``, ``make handoff-bad``, ``make mutant-probes``
     - ``make handoff`` failed at its first step, the rules report, which it hands over (no views built); ``make handoff-bad`` passed, each check failing on its bad input; ``make mutant-probes`` passed, mutants 16, 24, 90, 94 and 95 each caught
     - 50 s, 3 s, 8 s
   * - top's DRC with the extra rules
     - SIGNOFF PARTIAL (the run checks DRC alone), DRC passed; the raw reports of all nine decks hold no marker, inside the lanes or elsewhere
     - 86 min 27 s

Lines from the reports:

.. code-block:: text

   SIGNOFF PASS lane: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS demod: 30 passed; not applicable: frozen, rebuilt, faults, record
   flat timing: PASS at slow, setup slack 0.449 ns
   flat timing: PASS at fast, hold slack 0.047 ns
   clock tree: PASS at slow, insertion delay 4.026 ns, skew 0.467 ns
   memory clock lead: 1.667 ns on the mean, 1.614 to 1.740 ns by pin, against 1.60 within 0.10 and 1.37 to 3.60 by pin
   registers: 10835 on clk, 3748 of them in 4 lanes, 110 spare flops and 55 spare clock gates among them
   scan shift: 48 chains, 11018 flops of which 112 spares, 759 cycles at the shift clock
   FAIL utilization 53.2% over the ceiling of 53% for a routed layout
   FAIL register u_llr_out.g_entry\[13\].stored\[27\]$_DFF_P_ lies 404.3 um from the nearest full spare cluster (c18), over 400 um
     clock net _01196_: Metal2 (3178.940 384.620) to (3179.140 387.340) beyond the pin stubs
     tie tie_hi_2027 sg13g2_tiehi: 4 pins, 121.080 um of wire, loads on rows at 366.660 um, rows at 393.120 um, at fault: loads
   SIGNOFF PASS lane: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS demod: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS lane_idle: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS demod_idle: 30 passed; not applicable: frozen, rebuilt, faults, record
   PASS  drc          3 of 3 items passed, 5187 s
   SIGNOFF PARTIAL demod_drc (not signed off): 1 passed; not run: lock, design, bench, ...

The two faults of the rules report came with the new draw and were found
once the release runs had started. The clock net joins the clock gate of
``u_llr_out.g_entry[5]`` to the root buffer of its tree one row above, in
2.52 um of Metal2, which no single pin's 2 um stub covers. The tie's loads
span eight rows after the legalization that follows the tree stage's
sharing. Both, the utilization and the spare reach stand in
signoff/pending.

Third release build
-------------------

The second build left two faults in the rules report and one top register
4.3 um beyond the spare reach. The RTL, the spares, the ties of the place
and tree stages and the lane's layout stayed as they were, and the top's
placement, tree and global route are those of the second build, byte for
byte. Only the route and ECO stages changed.

Clock net on Metal2. The clock gate of ``u_llr_out.g_entry[5]`` drives the
root buffer of its tree in the row above. Every route call joined the two
pins, whose ends lie 2.1 um apart, with a 2.52 um Metal2 wire: the wire
between two pins counts as a way into a pin, and the trunk layers do not
bind those. Routing the net again, first and alone, kept the wire. The
finishing step of the route and ECO stages now moves the one load of such
a net beside its driver, on the side of the driving pin, legalizes it and
routes both of the load's nets again (7dcbda2). The legalizer put the
buffer back in the row above, 0.48 um east of where it stood, and the new
route climbs to Metal4 between the pins, with Metal2 and Metal3 only
within the stubs. The stage logs read:

.. code-block:: text

   clock trunk stubs: clkbuf_0__01196_ placed beside u_llr_out.g_entry\[5\].u_entry_gate.u_cell for net _01196_
   clock trunk stubs: 0 nets with Metal1 to Metal3 beyond 2.0 um of a pin

Tie over eight rows. The tree stage had shared the four reset pins of
``tie_hi_2027`` within three rows. The legalizations after it moved
``u_read_seq.first_delay[8]`` and ``first_delay[9]`` apart, to the rows at
393.12 and 366.66 um, eight rows in all. The ECO's legalizations are the last of
the flow, so the ECO now splits a row tie whose loads span more than seven
rows: the largest band keeps the tie, and each other band gets a tie of its
own in its middle row, after which both nets are routed again (079638e).
The band, six row steps, moved into the flow's settings, where the rules
report reads it. The rules report had no bad case for this part of its tie
rule, so ``tie_rows.def`` now ties a flop in the first row and an inverter
in the eighth to one tie, and fails on the loads alone (a13cef3).

.. code-block:: text

   tie bands: tie_hi_49421 takes 1 loads of tie_hi_2027, rows 393.12 to 393.12 um
   clock layers: PASS, checked 715 of 1800 clock nets above the leaf level with 16367 shapes on Metal1 to Metal3, 0 at fault
   ties: PASS, checked 4028 tie cells with 11784 pins, at most 46 pins and 154.200 um of wire, 0 at fault

Spare reach. The place stage spreads the clusters until every register
lies within 380 um of the register that a cluster is placed at, and 24
clusters reach 363 um. Measured from the clusters' legalized boxes, as the
floorplan check measures, the farthest register already stood 404 um from
cluster 18 after the spares' own legalization: the box of c18 settled some
20 um from its register, and the register itself moved 17 um. We tried
two more placements of the spares on the second build's flow:

.. list-table:: Spare reach at the top
   :header-rows: 1

   * - Attempt
     - Clusters
     - Reach after the spares' legalization
     - Outcome
   * - cover of 380 um from the registers that the clusters are placed at (the release)
     - 24, 2.43%
     - 404 um
     - 404.3 um in the final layout; routed clean
   * - cover of 370 um measured on the legalized boxes, a cluster added at the farthest register while any lies beyond (``spare-reach-370``)
     - 25, 2.53%
     - 363 um
     - global route overflow 811 tracks, and the detailed route left 6 shorts on TopMetal1 and Metal5 in channel A near (1008, 576) um after three calls
   * - cover of 350 um from the start (``spare-cover-350``)
     - 29, 2.94%
     - not measured
     - routed clean with 964 tracks of overflow, but the ECO left 6 nets over the antenna ratio and the final stage stopped

Each placement of the spares draws the top's layout anew, and with it the
congestion of channel A (``demod_route_margin``). Neither new draw reached
a layout, so the release keeps the second build's draw and the reach stays
in signoff/pending with its figure.

Mutant 31 of the lane. The lane's draw of release 1.2 left one fault alive:
bit 0 of the negative limit in ``saturate_normal`` of ``lane_scale``, on the
path of ``normal_im``. The limit becomes -2^18 + 1, and the stage-5
product with any of the three modulation scales, all below 4096, shifted
right by 12 bits, is the same for either limit, so no port sees it. A unit
testbench of ``lane_scale`` (``tests/lane/tb_lane_scale.sv``) checks the
stage-4 registers and the outputs against its own reference, and
``make mutant-probes`` now catches it there, with six probes in all.

Release 1.2 is commit f23440e. We cloned it into an empty folder and ran
the same commands as for the second build, with an empty ``HOME``. The
top's DRC with the extra rules started once the lane's whole sign-off had
written its report.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make signoff``, 12 steps
     - 11 passed, 1 failed
     - 40 min 57 s
   * - the lane's whole sign-off
     - SIGNOFF PASS, 28 checks
     - 6 min 55 s
   * - the top's whole sign-off
     - SIGNOFF PASS, 30 checks
     - 18 min 59 s
   * - flat timing
     - setup +0.436 ns at the slow corner, hold +0.044 ns at the fast corner
     -
   * - clock check
     - insertion 4.026 ns and skew 0.467 ns at the slow corner; SRAM lead 1.665 ns on the mean, 1.619 to 1.741 ns by pin
     -
   * - floorplan check
     - utilization 59.7% (lane) and 53.2% (top) over 58% and 53%; one top register 404.3 um from its nearest cluster; spares full and fixed
     -
   * - rules report
     - passed at both levels
     -
   * - scan shift, reset checks, gating check
     - passed; 112 spare flops shift in the chains
     -
   * - ``signoff run signoff/lane.toml --release``
     - SIGNOFF PASS, 29 checks
     - 6 min 4 s
   * - ``signoff run signoff/demod.toml --release``
     - SIGNOFF PASS, 31 checks
     - 20 min 46 s
   * - ``make signoff-idle``
     - lane SIGNOFF PASS, 28 checks; top SIGNOFF PASS, 30 checks; idle power 1.623 mW (top) and 0.003 mW (lane)
     - 28 min 9 s
   * - ``make handoff``, ``make handoff-bad``, ``make mutant-probes``
     - all passed: every view written and read back; each hand-off check failed on its bad input; mutants 16, 24, 31, 90, 94 and 95 each caught
     - 3 min 33 s, 4 s, 9 s
   * - top's DRC with the extra rules
     - SIGNOFF PARTIAL (the run checks DRC alone), DRC passed; the raw reports of all nine decks hold no marker, inside the lanes or elsewhere
     - 87 min 57 s

Lines from the reports:

.. code-block:: text

   SIGNOFF PASS lane: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS demod: 30 passed; not applicable: frozen, rebuilt, faults, record
   flat timing: PASS at slow, setup slack 0.436 ns
   flat timing: PASS at fast, hold slack 0.044 ns
   clock tree: PASS at slow, insertion delay 4.026 ns, skew 0.467 ns
   memory clock lead: 1.665 ns on the mean, 1.619 to 1.741 ns by pin, against 1.60 within 0.10 and 1.37 to 3.60 by pin
   rules report: PASS on eq_lane, build/lane/9_final.odb
   rules report: PASS on nutria_demod, build/demod/9_final.odb
   FAIL utilization 53.2% over the ceiling of 53% for a routed layout
   FAIL register u_llr_out.g_entry\[13\].stored\[27\]$_DFF_P_ lies 404.3 um from the nearest full spare cluster (c18), over 400 um
   SIGNOFF PASS lane: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS demod: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS lane_idle: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS demod_idle: 30 passed; not applicable: frozen, rebuilt, faults, record
   pin order: PASS, 408 pins on the south edge in the neighbors' order and 195 on the west edge
   read check: PASS, 603 signal pins of nutria_demod in the abstract, Liberty at 3 corners, netlist, parasitics and both modes' constraints read
   PASS  drc          3 of 3 items passed, 5273 s

The top's route stage differs from the second build's by the root buffer
of ``_01196_``, 0.48 um east, and the routes of its two nets. The ECO
starts from that route, so its repairs differ in detail (49,402 placed
cells against 49,406), and it adds ``tie_hi_49421``. Against the second
build, the top's setup
slack moved from +0.591 to +0.577 ns, its hold slack from +0.074 to
+0.071 ns, and flat timing from +0.449 and +0.047 to +0.436 and +0.044 ns.
The lane is the second build's, byte for byte.
