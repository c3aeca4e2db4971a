Release 1.4
===========

Release 1.4 mends two faults of release 1.3 that show at the ports and one
release gate of ``make signoff``: a queued set ahead of the symbol no
longer stops the FFT link, ``FFT_ERROR`` and ``SET_WAIT`` are no longer
lost just after ``hresetn``, and the sign-off steps of ``make signoff``
pass only on ``SIGNOFF PASS``. The RTL change was laid out anew, not as an
ECO on the 1.3 database, and the new layout needed one change of the top's
placement, which moves the registers of the SRAM pins that global placement
put behind their row.

Binding of queued sets
----------------------

Software committed A (subframe 0, symbols 0 to 1) and then B (symbols 3 to
4), and the FFT neighbor sent symbols 0, 1 and 2. At the start of symbol 2
A lay behind and was removed, B was ahead, and beat 0 waited with
``SET_WAIT`` set. Software answered with C (symbol 2 to 2), which was taken
behind B, and ``fft_ready`` stayed low for good. ``param_ctl`` looked at
the second entry only once the first had been removed as behind, so a first
entry ahead of the symbol made every start wait, and nothing removed it.
The same held for a set far behind (129 or more subframes), which the
modulo-256 compare reads as ahead, and for an older set ahead of symbol 0
with a newer one covering it. A set behind the symbol in second place also
stayed queued behind a covering head and held a place.

A start now removes every queued set that lies behind the symbol, the
second entry too (``param_queue`` removes the first, the second or both),
and binds the older of the remaining sets that covers the symbol; a first
set ahead stays. The decision still reads the registered flags, so the
full-rate path is unchanged. The interface ("Parameter sets") and the plan
("Binding") state the rule and its limit: two sets queued, both ahead of
the next symbol, leave no room for the set it needs, and the input then
waits until a core reset. The reference model binds by the same rule, and
all 42 case files regenerate byte-identical, the 39 locked ones among
them.

The new case ``binding_order`` of the top-level testbench has four parts:
the case above, an older set ahead of symbol 0, a set 129 subframes back at
the head, and a newer set behind the symbol removed while the older one
covers, which makes room for a third set at once. On the 1.3 RTL it fails
at its first part:

.. code-block:: text

   BENCH FAIL ... binding_order: LLR link stuck: 2 of 5 symbols out, beat 0

and each part alone fails too; on the 1.4 RTL it passes (``bench:
binding_order: 18 symbols, 3240 LLR beats checked``). Sign-off's bench
takes at most 12 runs (its design check failed with 13: ``bench/runs: 13
runs (at most 12)``), so ``make binding-test`` runs the case, and CI runs
that target. A copy of the RTL that keeps a newer set behind the symbol
while the older one covers failed the case (``got 00000200, expected
00000100``).

Status flags after hresetn
--------------------------

``ahb_status`` gave ``FFT_ERROR`` and ``SET_WAIT`` as the synchronized
core event and the alignment count of ``ahb_regs``, which stays low for 7
``hclk`` cycles after ``hresetn``. The core holds an event for five ``clk``
cycles (43 ns), so an event in the first 2 to 3 ``hclk`` cycles after the
release crossed and ended before the count was done, and was lost. The
alignment belongs to the set handshake and to the snapshot of ``QUEUED``
and ``SUBFRAME``, which may answer the state before the reset. The flags
no longer take it. The interface's table of requests that meet gives the
outcome at the release: an event after it sets its flag, and an event up to
four ``hclk`` cycles before it may.

The control unit bench had no make target, and two of its checks had not
followed the interface (``STATUS`` reads 0x00FF_0000 after ``hresetn``,
since ``SUBFRAME`` reads 255); they were corrected. It gains a test: while
the input resynchronizes, a beat with ``fft_sof`` and without ``fft_sos``
comes 0 to 4 ``hclk`` cycles after the release of a two-cycle ``hresetn``,
and ``FFT_ERROR`` must read 1 ten ``hclk`` cycles later; a start that waits
six cycles in the same window must set ``SET_WAIT``. On the 1.3 RTL:

.. code-block:: text

   STATUS 00ff0000 after an error 0 hclk cycles after hresetn, FFT_ERROR alone expected
   STATUS 00ff0000 after an error 1 hclk cycles after hresetn, FFT_ERROR alone expected
   STATUS 00ff0000 after an error 2 hclk cycles after hresetn, FFT_ERROR alone expected

and ``SET_WAIT`` lost at 0 cycles. On the 1.4 RTL it passes, also with
``hclk`` shifted by 1.7, 3.3, 7.1 and 12.9 ns. The check that a set is not
taken twice across ``hresetn`` now leaves ``SET_WAIT`` out, because its
symbol waits for the set until about the reset. ``make control-test`` runs
the bench, and CI runs that target. The bench has one clock ratio (115 and
50 MHz).

Verdict of make signoff
-----------------------

The steps ``signoff-lane``, ``signoff-demod`` and ``signoff-idle`` judged
the exit status of sign-off, which is 0 for ``SIGNOFF OPEN`` too. Each now
passes only when the last line of its run begins with ``SIGNOFF PASS``.
Logs that end in ``SIGNOFF OPEN`` and in ``SIGNOFF PASSED`` fail the step,
and one that ends in ``SIGNOFF PASS (28 checks)`` passes it. The verdicts
of release 1.3 were all ``SIGNOFF PASS``.

Layout
------

The change went into a new layout run from synthesis. The lane's RTL and
scripts did not change, and its final DEF and GDS are byte-identical to
release 1.3's (doc/spares/layout.sha256 before this release). The top's
netlist is a new draw (27,516 cells against 27,445), and with it the
detailed router left 34 shorts and spacing faults at the TopMetal1
crossings of rows H0 and D0 over columns 1 and 2, through its three calls.
The global route had ended with 798 tracks of overflow: 667 on channel A's
horizontal edges and 362 on the crossings of the rows (55 and 19 in a
rebuild of release 1.3).

We first tried other placement seeds. A trial with seeds 2, 3 and 4 gave
193, 666 and 640 tracks and routed, and seed 2 went into the flow
(7c73134). That trial had edited the placement command of both levels, so
each seed also drew a new lane, new lane views and a new top netlist, and it
said nothing of the release's netlist. On the release's netlist with the
lane of 1.3, seed 2 left 16 router violations (816 tracks), and seeds 3, 4
and 5 gave 337, 498 and 778 tracks, of which seed 4 routed clean and seed 3
kept 6 violations. The seed went out again (961dec1).

The congestion map and the places gave the cause. Row H0's pins face
channel A, but 119 of its output, write data and address registers stood in
the south strip, behind the row, and each of their nets crossed the row
twice on TopMetal1. Global placement does not see the macro between a
register and its pin. The place stage now moves every register of an SRAM
pin that stands behind its row, with the buffers between it and the pin,
into the channel that the pins face, at the pin's x
(``flow/common/bank_registers.tcl``). Placed at the halo, the moved cells
took the rows of the BIST pins' ties, and a tie net into D0 column 2 kept an
antenna fault at the final stage (Metal2 ratio 216 against 200); three rows
back from the halo it did not.

.. list-table:: The top on the release's netlist
   :header-rows: 1

   * - Run
     - Placement
     - Overflow at the end of global route (tracks)
     - Router violations
     - Slack after the ECO stage (flow), setup and hold
   * - ``draw-1.4a``
     - seed 1, as 1.3
     - 798
     - 34 after three calls
     - not reached
   * - ``draw-1.4b``
     - seed 2
     - 816
     - 16 after three calls
     - not reached
   * - ``draw-1.4-seeds``
     - seeds 3, 4 and 5
     - 337, 498 and 778
     - 6 after three calls, 0 after three, not run
     - seed 4: +0.788 and +0.105 ns
   * - ``draw-1.4c``
     - seed 1, registers moved to the halo
     - 467
     - 0 in the first call
     - +0.767 and +0.107 ns; one antenna fault at the final stage
   * - ``draw-1.4d``
     - seed 1, registers moved three rows back
     - 475
     - 0 in the first call
     - +0.206 and +0.056 ns; sign-off's slack check +0.172 and +0.068 ns

The split by band comes from the report of the first global route, before
the repairs of that stage reroute: 667 tracks on channel A's horizontal
edges and 362 on the crossings of H0 and D0 in ``draw-1.4a``, 329 and 197 in
``draw-1.4c``, but 536 and 354 in ``draw-1.4d``, whose first route is as
crowded as that of ``draw-1.4a`` and still ends 323 tracks lower and routes
clean. The message of bf5b7eb gives the split of ``draw-1.4c`` beside the
overflow of ``draw-1.4d``. The move is not a fix of the route margin:
channel A still carries the write data, the LLRs and half of the crossbar,
and ``demod_route_margin`` stays in signoff/pending with the release's
figure.

Release build
-------------

Release 1.4 is commit bf5b7eb. We cloned it into an empty folder and ran,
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
   make control-test binding-test

and the top's DRC with the extra rules (``signoff run
signoff/demod_drc.toml --only drc --out build/signoff/demod_drc``) beside
them once the lane's sign-off had passed. The lane's final DEF and GDS are
byte-identical to release 1.3's, and the top's final DEF to that of
``draw-1.4d``.

.. code-block:: text

   lane-final             PASS   88
   demod-final            PASS   337
   signoff-lane           PASS   201
       SIGNOFF PASS lane: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   signoff-demod          PASS   595
       SIGNOFF PASS demod: 30 passed; not applicable: frozen, rebuilt, faults, record
   scan-shift             PASS   3
       scan shift: 48 chains, 11020 flops of which 114 spares, 759 cycles at the shift clock
   flat-timing            PASS   5
       flat timing: PASS at slow, setup slack 0.172 ns
       flat timing: PASS at fast, hold slack 0.068 ns
   clock-check            PASS   6
       clock tree: PASS at slow, insertion delay 4.153 ns, skew 0.593 ns
       clock tree: PASS at fast, insertion delay 1.823 ns, skew 0.268 ns
   rules-report           PASS   2
   signoff-floorplan      PASS   1
       floorplan of eq_lane meets its targets
       floorplan of nutria_demod meets its targets
   gating-test            PASS   4
   12 steps passed, 0 failed

   SIGNOFF PASS lane: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS demod: 31 passed; not applicable: frozen, rebuilt, faults

The idle configurations passed at both levels (``SIGNOFF PASS lane_idle:
28 passed``, ``SIGNOFF PASS demod_idle: 30 passed``), with idle power of
1.437 mW at the top and 0.003 mW in a lane. ``make handoff`` wrote every
view and read each back, and ``make handoff-bad``, ``make lane-inputs-bad``
and ``make repair-pools-bad`` failed as they must. ``make control-test``
and ``make binding-test`` passed.

The mutant draws of the ordinary, release and idle runs left the same
faults alive as in 1.3: the lane's 7 and 31 and the top's 13, 16, 24, 90,
94, 95 and 107. None lies in a line that release 1.4 changed (90 is in
``param_queue``, on the wake of the idle gate). ``make mutant-probes``
caught the seven that have probes; 13 and 7 are explained in the plan's
verification section.

The top's DRC with the kit's extra rules passed in 2,273 s (``PASS  drc
3 of 3 items passed``), and none of the raw reports of its nine decks
(front, back, wells and the six of the extra rules) holds a marker.

.. list-table:: Release 1.3 against 1.4
   :header-rows: 1

   * - Figure
     - 1.3 (74bed7e)
     - 1.4 (bf5b7eb)
   * - cells at synthesis, top (sign-off's count)
     - 27,445
     - 27,496
   * - cells placed, top
     - 44,515
     - 45,281
   * - cell area, top
     - 817,532 um2
     - 812,877 um2: registers 458,671, logic 178,199, repair buffers 98,067, clock tree 31,926, ties 29,139, spares 11,313, other 5,561
   * - utilization, top (floorplan check)
     - 50.7%
     - 50.4%
   * - spares, top
     - 27 clusters, 2.75% of the cells at synthesis, reach 372.1 um
     - 29 clusters, 2.95%, reach 369.9 um
   * - top hold cells by cause (make repair-pools)
     - 3,211 (27,234 um2)
     - 3,408 (29,473 um2), 458 of them ``dlygate4sd3_1``: functional 3,236, shift 171, both 1
   * - setup slack, top and flat
     - +0.587 and +0.467 ns
     - +0.172 and +0.172 ns
   * - hold slack, top and flat
     - +0.101 and +0.096 ns
     - +0.068 and +0.068 ns
   * - flat insertion delay and skew, slow corner
     - 4.044 and 0.655 ns
     - 4.153 and 0.593 ns
   * - SRAM clock lead, slow corner, mean and by pin
     - 1.569 ns (1.437 to 1.665)
     - 1.623 ns (1.516 to 1.726)
   * - earliest crossbar arrival at the lanes, fast corner (make lane-inputs)
     - 0.087 ns
     - 0.178 ns
   * - workload and idle power of the top
     - 162.7 and 1.279 mW
     - 164.5 and 1.437 mW
   * - static IR drop, top
     - 0.38%
     - 0.38% (4.53 mV)
   * - global route overflow, top
     - 196 tracks
     - 475 tracks
   * - scan
     - 48 chains, 11,016 flops (110 spares)
     - 48 chains, 11,020 flops (114 spares), at most 503 a chain

The lane is the lane of 1.3, with the same figures. The top's worst setup
path is the reset recovery from ``u_reset_sync`` into ``u_lane3``, a spare
flop of the lane among its ends, at +0.172 ns; 1.3's was +0.587 ns
elsewhere. The worst hold path runs from ``hresetn`` into
``u_ahb_regs``. The earliest crossbar arrival at the lanes, 0.178 ns, now
meets the lane's budget of 0.15 ns, so ``lane_input_budget`` left
signoff/pending; this came with the new draw, not with a change aimed at
it. The top's spare share, 2.95%, lies just inside its bound of 3%.

Not run
-------

- The top's draw was not made stable against a change of the RTL or of
  the lane, and the move of the bank registers was judged on one netlist.
- No ECO on the database of release 1.3 was tried, and the spares of 1.3
  were not used: the change is in a new layout of the base layers.
- The top-level testbench's new case runs outside sign-off, so sign-off's
  coverage and mutant draws do not see it.
- The control bench runs at one clock ratio; the shifted-``hclk`` runs were
  made by hand on copies of the bench.
- Dynamic IR drop, electromigration and signal integrity were not analysed.
