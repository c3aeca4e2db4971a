Power of releases 1.0 and 1.1
=============================

Both figures come from sign-off's power analysis at the typical corner
(1.20 V, 25 C) on the activity of the bench's ``test=workload`` run, with
the release configurations' default settings. The workload figure covers
the whole run (41.8 us, 16 symbols). The idle figure covers the run's idle
tail from 38,870 ns to the end. The last LLR leaves and the AHB side falls
quiet about 38,345 ns into the run, so the window opens 60 cycles later,
after the idle gate has closed. The idle configurations differ from the
release ones in that window only, and the top's names the lane's idle run,
so that each lane counts at its idle figure.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What was built and run
   * - ``power-1.0``
     - commit ccd2284 from a clean checkout, both levels built with 6
       threads; ``signoff run`` of lane.toml and demod.toml, then of the two
       idle configurations in runs/power_1_0 (copied into signoff/), which
       are the 1.0 release configurations with the window above
   * - ``demod-release-1.1``, ``lane-release-1.1``
     - release 1.1 from a clean checkout (runs/release_1_1.rst);
       ``make signoff`` and ``make signoff-idle``, which runs
       signoff/lane_idle.toml and signoff/demod_idle.toml

The layouts of ``power-1.0`` gave every figure of release 1.0 again
(197.889 mW, setup +0.401 ns and hold +0.113 ns at the top, 13.714 mW in
the lane). The 1.0 idle runs end ``SIGNOFF FAIL`` on their ``record``
check alone, since the runs/signoff.csv of ccd2284 holds no idle row, and
the top's idle run fails ``levels`` for the same reason in the lane's.

Results
-------

.. list-table:: Power in mW
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
     - Target
   * - top, workload
     - 197.889
     - 164.378
     - at most 170
   * - top, idle tail
     - 74.148
     - 1.436
     - at most 7.415 (a tenth of 1.0's)
   * - lane, workload
     - 13.714
     - 11.259
     -
   * - lane, idle tail
     - 6.008
     - 0.003
     - at most 0.601

Sign-off splits each figure by kind of cell. At the top, macro power holds
the 16 SRAMs and the four lanes.

.. list-table:: Split of the top's figures in mW
   :header-rows: 1

   * - Kind
     - 1.0 workload
     - 1.1 workload
     - 1.0 idle
     - 1.1 idle
   * - clock tree
     - 14.985
     - 10.987
     - 15.001
     - 0.768
   * - sequential
     - 43.172
     - 29.479
     - 35.098
     - 0.645
   * - combinational
     - 18.639
     - 18.550
     - 0.012
     - 0.005
   * - macros (SRAMs and lanes)
     - 121.094
     - 105.362
     - 24.037
     - 0.017
   * - of which the four lanes
     - 54.856
     - 45.036
     - 24.032
     - 0.012

The lane's own split is clock 1.419, sequential 5.968 and combinational
6.327 mW in the 1.0 workload, against 1.156, 4.383 and 5.720 mW at 1.1. In
the idle tail the 1.0 lane drew 1.421 mW in its tree and 4.585 mW in its
flops, and the 1.1 lane 0.003 mW, nearly all of it leakage.

By unit
-------

``tclsh scripts/power_units/power_units.tcl`` groups sign-off's
per-instance power (power/instances.tsv of each run) by the unit that a
cell's name gives. These are the top's own cells, the lanes left out.

.. list-table:: Top's own cells in mW
   :header-rows: 1

   * - Unit
     - 1.0 workload
     - 1.1 workload
     - 1.0 idle
     - 1.1 idle
   * - ``u_bank_array`` (with the SRAMs)
     - 75.739
     - 69.195
     - 6.082
     - 0.006
   * - clock tree
     - 14.985
     - 10.849
     - 15.001
     - 0.762
   * - repair buffers
     - 12.378
     - 12.949
     - 0.005
     - 0.003
   * - ``u_llr_out``
     - 12.035
     - 3.431
     - 11.612
     - 0.002
   * - ``u_pilot_unit``
     - 6.098
     - 4.441
     - 5.674
     - 0.001
   * - logic named by number
     - 5.980
     - 5.344
     - 0.006
     - 0.002
   * - ``u_write_path``
     - 5.068
     - 5.367
     - 3.098
     - 0.000
   * - ``u_param_ctl``
     - 4.674
     - 2.838
     - 3.557
     - 0.057
   * - ``u_fft_in``
     - 3.333
     - 2.311
     - 2.589
     - 0.033
   * - ``u_perm``
     - 1.083
     - 1.010
     - 1.041
     - 0.000
   * - ``u_read_seq``
     - 0.853
     - 0.791
     - 0.918
     - 0.000
   * - ``u_ahb_regs``
     - 0.513
     - 0.511
     - 0.518
     - 0.516
   * - ``u_idle_ctl``, ``u_idle_gate``, ``u_reset_sync``, ports and scan
     - 0.296
     - 0.305
     - 0.015
     - 0.042
   * - all of the top's own cells
     - 143.033
     - 119.341
     - 50.116
     - 1.424

The SRAMs' share of ``u_bank_array`` is the difference between the
sign-off's macro power and the four lanes: 66.2 mW at 1.0 and 60.3 mW at
1.1, since their clock stops with the core between bursts of the workload
run too.

What is left in idle
--------------------

In the 1.1 idle tail the idle gate is closed (``make gating-test``, check
"idle tail"), and only the always-on part and the AHB side still clock.
Half of the 1.424 mW is the tree from the ``clk`` pin to the always-on
registers and the idle gate, with the delay buffers that balance that
branch (0.762 mW). ``u_ahb_regs`` stays at its 1.0 figure (0.516 mW),
because ``hclk`` runs and the AHB registers are not gated. The always-on
registers of ``fft_in`` and ``param_ctl`` (the slot pointers, the set
queue's handshake and the synchronizers) take 0.090 mW.

The workload figure fell by 33.5 mW. The largest parts are ``llr_out``
(8.6 mW), whose skid entries load once per beat, the clock tree (4.0 mW at
the top and 1.1 mW in the lanes), the SRAMs (5.9 mW) and the lanes' stage
gates (2.5 mW each).

Clock check over every register
-------------------------------

The flat clock check (``make clock-check``) counts every register on
``clk``, always-on, gated and in the lanes, on sign-off's extraction of
both levels. It is the run for finding G4 of the design review.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
     - Limit
   * - registers on ``clk``
     - 10,660
     - 10,670
     -
   * - insertion delay, slow corner
     - 3.783 ns
     - 5.087 ns
     - 5.1 ns
   * - skew, slow corner
     - 0.482 ns
     - 0.611 ns
     - 0.7 ns
   * - insertion delay and skew, fast corner
     - 1.677 and 0.260 ns
     - 2.433 and 0.407 ns
     -
   * - SRAM clock pins ahead of the bank registers, slow corner
     - 1.661 ns
     - 1.733 ns (1.635 to 1.839 by pin)
     - 1.6 ns scheduled

The latest register at the slow corner is a bank register
(``u_bank_array.g_column[0].h1_word[2]``), 13 ps inside the limit. The
idle gate and the always-on branch's delay buffers add about 1.3 ns to the
insertion of 1.0, where the review of the gating plan estimated about
4.4 ns in all. Flat timing passed at setup
(+0.122 ns) and hold (+0.074 ns), and the shift check passed through all 48
chains.

Release 1.2
-----------

The spares add leakage and, for their 110 flops and 55 clock gates on
``clk``, clock load; the shared ties change nothing that switches. On the
release's layouts (``demod-release-1.2``, ``demod-idle-1.2``):

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.2
   * - top, workload (clock, sequential, combinational, macros)
     - 164.378 mW (10.987, 29.479, 18.550, 105.362)
     - 167.664 mW (12.253, 29.751, 19.123, 106.537)
   * - top, idle tail
     - 1.436 mW
     - 1.623 mW
   * - lane, workload
     - 11.259 mW
     - 11.544 mW
   * - lane, idle tail
     - 0.003 mW
     - 0.003 mW

The workload figure stays inside 170 mW by 2.3 mW. Of the 3.3 mW that it
grew, 1.3 mW is clock power (the spare flops and gates, and the trees that
the tree stage drew anew below the idle gate) and 1.2 mW the SRAMs'. The
first build of the release (c8de44c, 29 top clusters) gave 168.548 mW and
1.367 mW idle.
