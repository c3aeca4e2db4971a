Release 1.3
===========

Release 1.3 takes the area pools of release 1.2 at their causes, so that
one build passes sign-off and every own check at both levels. It repairs
hold with delay cells where they pay, sets the lane's input budget from the
top's measured arrivals, shortens the scan steps between gated branches,
forms the lane's conjugate products with three multipliers, reads the
Liberty revision that sign-off reads and widens the top's spare share to
keep the reach. The review's rows D1 to D5 are in doc/design_review.rst.

Release 1.2 before any change
-----------------------------

We rebuilt release 1.2 from a clean archive of f23440e. Both final DEFs
matched the release's sums in doc/spares/layout.sha256. The repair pools,
the hold fix sizes, the prediction for delay cells and the lane's fanout
nets are in runs/repair_pools.rst. In short, the top's hold cells were
7,207 (57,760 um2), 1,895 of them on shift paths, and most of the
functional ones stood on the paths from the FFT and AHB inputs, where the
delay cells must stay off. The lane's 358 hold cells all stood behind its
crossbar inputs, one to three buffers each.

Liberty revisions
-----------------

The flow read the kit's standard-cell Liberty (revision 0.1.4), and
sign-off reads the flow platform's copy (0.1.3). We compared the two for
the 58 masters in the layouts and the three delay cells, at the slow,
typical and fast corners. Area, limits, arcs and every constraint table are
the same. Delay and transition tables differ in five cells only (a21oi_1,
a21oi_2, a22oi_1, nand4_1, o21ai_1), by at most 4.2 ps and 15 ps. But 0.1.4
gives nearly every input pin a range of capacitance (5% to 30% above and
below the nominal value, 65% above on the ``GATE`` pin of ``slgcp_1``),
and the timer takes the maximum for setup and the minimum for hold. We
timed a routed lane of the development of this release with each revision,
in OpenSTA, with fixed port delays in place of the budgets, so that only
the change counts:

.. list-table:: Lane slack, 0.1.4 less 0.1.3 (ns)
   :header-rows: 1

   * - Corner
     - Setup, worst and mean
     - Hold, worst and mean
     - Hold at ends under 0.1 ns
   * - slow
     - -0.489, -0.095
     - -0.160, -0.047
     - -0.037
   * - fast
     - -0.242, -0.049
     - -0.083, -0.023
     - -0.021

With the ranges taken out of 0.1.4 every slack matched 0.1.3 within 0.3
ps. The flow's hold repair therefore padded paths that sign-off did not
need, so from this release the flow reads revision 0.1.3 (a99a60e).

Hold repair with delay cells
----------------------------

The hold repair takes, for a whole run, the one cell with the most delay
per area at the fast corner. The flow now repairs hold in two passes at the
tree and global-route stages (flow/common/hold_repair.tcl): the delay cell
``sg13g2_dlygate4sd3_1`` alone to the margin less 0.05 ns, then buffers
alone to the full 0.1 ns. The paths from the level's inputs are cut for the
first pass, and a delay cell that lands on an input's cone becomes a
``buf_1`` before the second (none did in the release). Every hold cell is
set ``dont_touch`` after each repair, the ECO's included, so no later step
resizes or removes it, and every stage reports its hold cells by master.

.. list-table:: The top's hold cells at the end of each stage, release 1.3
   :header-rows: 1

   * - Stage
     - Cells
     - um2
   * - tree (33 delay cells)
     - 1,618
     - 12,583
   * - global route (312 more delay cells)
     - 2,427
     - 21,310
   * - ECO on extracted wires
     - 3,211
     - 27,234

The final top holds 2,525 ``buf_1``, 308 ``buf_2``, 32 ``buf_4`` and 346
``dlygate4sd3_1`` as hold cells (18,325, 2,794, 465 and 5,650 um2), and the
lane holds 2 ``buf_1``. How much each change of the release gave was not
measured apart, since no build ran without the delay cells. ``draw-1.3a``,
with every change but the Liberty revision, ended with 4,518 hold cells
(42,706 um2), and the release with 3,211 (27,234 um2). The split's model,
applied to the fixes left, finds that ``sd3`` cells first on all of them
would cost 5,267 um2 more, since most are one or two cells. The release's
split (``make repair-pools``):

.. list-table:: The top's hold cells by cause
   :header-rows: 1

   * - Cause
     - 1.2
     - 1.3
   * - functional paths
     - 5,268 (43,384 um2)
     - 2,777 (23,511 um2)
   * - of which ``u_fft_in.g_slot[*].stored[*]``, behind the FFT inputs
     - 2,796 (24,422 um2)
     - 1,976 (14,884 um2)
   * - of which ``u_param_ctl.wr_data[*]``, behind the AHB inputs
     - 1,632 (12,465 um2)
     - 283 (4,041 um2)
   * - scan shift paths
     - 1,895 (14,051 um2)
     - 419 (3,605 um2)
   * - both
     - 44 (325 um2)
     - 15 (118 um2)

The top's repair cells as a whole fell from 18,520 (153,471 um2) to 12,951
(111,343 um2), and the lane's from 2,590 (18,371 um2) to 1,866 (12,458
um2). Of the functional hold area left, 14,884 um2 stands before the FFT
input registers, whose minimum input delay of 0.0 ns is the chip's budget,
and the delay cells stay off those paths.

Lane boundary hold
------------------

``make lane-inputs`` times the top and its four lanes flat at the fast
corner on sign-off's extraction and gives the earliest data arrival at each
crossbar bus of the lanes, after the lane's mean clock arrival. On release
1.2 the earliest was 0.271 ns (``in_sigma2`` of ``u_lane3``), the others
0.323 to 0.578 ns. The lane's constraints and its port budget now put the
crossbar inputs' minimum input delay at 0.15 ns, the earliest less 0.12 ns,
in both modes. The lane's hold repair then added 2 cells where it had added
358.

The lane-boundary report before and after, on the flow's own extraction
of both releases (``FLAT_PARASITICS=flow``) and on sign-off's. For 1.2 the
sign-off's extraction of the release was at hand but its lane views were
not, so only the flat sessions ran there:

.. list-table:: Worst slack across the lane pins (ns), flat and through the views
   :header-rows: 1

   * - Path
     - 1.2, flow
     - 1.3, flow
     - 1.2, sign-off
     - 1.3, sign-off
   * - setup into the lanes, slow corner
     - +0.959, +0.972
     - +0.906, +0.938
     - +0.627, not run
     - +0.583, +0.586
   * - setup out of the lanes, slow corner
     - +1.466, +1.327
     - +1.247, +1.081
     - +1.106, not run
     - +0.467, +0.398
   * - hold into the lanes, fast corner
     - +0.233, +0.196
     - +0.178, +0.177
     - +0.282, not run
     - +0.166, +0.113
   * - hold out of the lanes, fast corner
     - +0.384, +0.383
     - +0.361, +0.371
     - +0.310, not run
     - +0.294, +0.294

The worst setup into the lanes is the crossbar select ``xbar_sel`` into
``u_lane3``, and the worst setup out of the lanes in 1.3 is a path from
``out_llr`` to a scan output. Flat hold over the top and its lanes passes
at +0.096 ns.

The budget is not held in the release, though. The top's draw moved the
crossbar data earlier: ``make lane-inputs`` on release 1.3 gives the
earliest arrival at 0.087 ns after the lane's mean clock arrival, at
``in_h1`` of ``u_lane2`` (0.162 to 0.309 ns on the other buses), against
the lane's 0.15 ns. The top's hold repair aims at the hold arcs of the
lane's views, which the lane writes from its own timing, not at the
budget, and it had no cause to delay the data further. The lane's worst
hold at the fast corner, +0.114 ns, lies on a scan input, so its crossbar
inputs kept at least that much against 0.15 ns and keep at least about
+0.05 ns at 0.087 ns. Flat timing gives +0.166 ns into the lanes. The
miss is listed in signoff/pending as ``lane_input_budget``.

Scan shift hold at the top
--------------------------

In release 1.2 the chains stepped between the LLR stage's 15 gated entries
1,049 times in 2,188 entry flops, because the stitch's tiles of about 50 um
held about one flop of each entry. The top's tiles are now about 100 um.
The stitch runs before the clock tree, so it cannot order the steps by the
branches' latencies, and a lockup latch (29 to 31 um2) at each of some 500
steps would cost more than the hold cells it saves, so no latch was added
at these steps. Restitching the LLR chains after the tree was not tried.

.. list-table:: Scan shift hold at the top
   :header-rows: 1

   * - Figure
     - 1.2
     - 1.3
   * - steps between LLR entries in the chains
     - 1,049
     - 540
   * - hold cells on shift paths
     - 1,895 (14,051 um2)
     - 419 (3,605 um2)
   * - hold cells on the shift paths into ``u_llr_out.g_entry[*]``
     - 1,122 (8,263 um2)
     - 141 (1,123 um2)
   * - lockup latches
     - 1
     - 1
   * - chain wire, Manhattan estimate after global placement
     - 263.4 mm
     - 303.0 mm

The shift check passes through every chain of the release
(``make signoff``, scan-shift).

Lane logic
----------

The lane lacked 6,819 um2 for 58%, more than its repair pools could give.
``lane_combine`` now forms each antenna's conjugate product from three
multipliers and one shared term, ``y_re (h_re - h_im)``, with the same
integers as four multipliers. Synthesis of the lane alone at the same
settings fell from 201,851 to 198,449 um2 (0.1.4) and to 198,094 um2 with
revision 0.1.3. ``make lane-combine-test`` compares the stage with the four
products written out for every input at six edge values (1,679,616 cases)
and 100,000 random ones, and passes on the old RTL and the new. Sign-off's
RTL check passes on the lane; 252 of its 2,800 compare points rest on
20,000 random cycles rather than a proof, among them bits of
``u_combine.denominator``. The locked testbench and the mutants pass in the lane's
sign-off.

Two more levers on the logic were tried at synthesis and left out: squares
written as folded partial products grew ``lane_combine`` from 91,933 to
97,271 um2, and synthesis for area gained 325 um2 on the lane.

A smaller netlist had cost the lane a row: its outline was sized from the
synthesized area and capped by the area goal, and 198,094 um2 gave 139 rows
instead of 140. The rows now fill the outline that the area goal allows,
140 rows as in release 1.2 (296c66c).

Spares
------

The place stage measures the reach again on the legalized clusters and
adds a cluster at the farthest register while any lies beyond the cover.
The top's bound is 1% to 3% of its cells at synthesis
(doc/plan/spares.rst), which the floorplan check now enforces at both
levels against the netlist of synthesis.

Route margin
------------

The top's global route ended with these overflows against the derated
capacity, every edge with free tracks left and the detailed router clean:

.. list-table:: Global route overflow at the top over the draws of release 1.3
   :header-rows: 1

   * - Draw
     - Inputs
     - Overflow (tracks)
   * - ``draw-1.3a``
     - Liberty 0.1.4, lane of 139 rows
     - 255
   * - ``draw-1.3b``
     - Liberty 0.1.3, lane of 139 rows
     - 651
   * - ``demod-release-1.3``
     - Liberty 0.1.3, lane of 140 rows
     - 196

The median is 255 tracks and the worst 651, against 143 to 917 over the
nine draws of 1.2. In the release 152 of the 196 tracks lie between y =
300 and 600 um, which is channel A between rows H0 and D0, and 120 of them
on horizontal edges: the write data to all four columns, the LLRs on their
way east and half of the crossbar, as in 1.2. The hold cells taken out
stood beside their registers and carried none of that traffic, so the
figure moved with the draw, not with the hold repair. The top's draw was
not made stable against a lane change (for example by synthesizing the
top against a lane model that changes only with the lane's budgets);
``demod_route_margin`` stays in signoff/pending.

Release build
-------------

Release 1.3 is commit 74bed7e. We cloned it into an empty folder and ran,
with an empty ``HOME`` and 8 threads:

.. code-block:: sh

   make signoff THREADS=8 SIGNOFF_RUN_ARGS=--record
   signoff run signoff/lane.toml --release --out build/signoff/lane_release
   signoff run signoff/demod.toml --release --out build/signoff/demod_release
   make signoff-idle THREADS=8 SIGNOFF_RUN_ARGS=--record
   make handoff THREADS=8
   make handoff-bad
   make mutant-probes THREADS=4
   make lane-boundary lane-inputs lane-inputs-bad repair-pools repair-pools-bad

and the top's DRC with the extra rules (``signoff run
signoff/demod_drc.toml --only drc --out build/signoff/demod_drc``) beside
them once the lane's sign-off had passed. The lane's and the top's final
DEFs are byte-identical to those of the development build before it, run
at 6 threads.

.. code-block:: text

   lane-final             PASS   200
   demod-final            PASS   639
   signoff-lane           PASS   514
       SIGNOFF PASS lane: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   signoff-demod          PASS   1003
       SIGNOFF PASS demod: 30 passed; not applicable: frozen, rebuilt, faults, record
   scan-shift             PASS   6
       scan shift: 48 chains, 11016 flops of which 110 spares, 759 cycles at the shift clock
   flat-timing            PASS   11
       flat timing: PASS at slow, setup slack 0.467 ns
       flat timing: PASS at fast, hold slack 0.096 ns
   clock-check            PASS   11
       clock tree: PASS at slow, insertion delay 4.044 ns, skew 0.655 ns
       clock tree: PASS at fast, insertion delay 1.864 ns, skew 0.407 ns
   rules-report           PASS   2
   signoff-floorplan      PASS   1
       floorplan of eq_lane meets its targets
       floorplan of nutria_demod meets its targets
   gating-test            PASS   5
   12 steps passed, 0 failed

   SIGNOFF PASS lane: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS demod: 31 passed; not applicable: frozen, rebuilt, faults

The idle configurations passed at both levels (``SIGNOFF PASS lane_idle:
28 passed``, ``SIGNOFF PASS demod_idle: 30 passed``), with idle power of
1.279 mW at the top and 0.003 mW in a lane. ``make handoff`` wrote every
view and read each back, and ``make handoff-bad`` failed each check on its
bad input. ``make lane-inputs-bad`` and ``make repair-pools-bad`` failed as
they must.

The mutant draws. The ordinary runs left the lane's faults 7 and 31 and the
top's 13, 16, 24, 90, 94 and 95 alive, as in 1.2 but for 7, which is
equivalent to the design (doc/plan/verification.rst). The top's release run
draws more and also left 107 (``pair`` of ``pilot_fetch`` never reset).
``make mutant-probes`` at 74bed7e caught the six that had probes. A probe
for 107 came after the release (a71c4bf, ``tests/pilot/tb_fetch_reset.sv``),
and ``make mutant-probes`` at a71c4bf caught all seven:

.. code-block:: text

   mutant 16: caught by recip +vectors=tests/cases/lane/recip.hex, FATAL: tests/lane/tb_lane_recip.sv:68: FAIL: 8379 mismatches in 17144 denominators
   mutant 31: caught by scale +random=1000, ERROR: tests/lane/tb_lane_scale.sv:199: normal_im of case 3: -262143, expected -262144
   mutant 107: caught by fetch , FAIL: 1 fetch control registers not zero after reset

The top's DRC with the kit's extra rules passed in 4,710 s (``PASS  drc
3 of 3 items passed``), and none of the raw reports of its nine decks
(front, back, wells and the six of the extra rules) holds a marker.

CI (``.ci/run``) passed 14 of 14 parts in 547 s on a clean clone of
a71c4bf.
