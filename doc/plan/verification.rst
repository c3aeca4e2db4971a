Verification
------------

The top-level testbench ``nutria_demod_tb`` drives the demodulator only at
its ports and checks every LLR beat bit-exactly against an end-to-end model.
It was written from "Nutria-DEMOD interface" and this plan, without reading
the RTL. A few later steps aim at narrow windows inside the design. Their
timing was found with traces of the RTL, while what they check still comes
from the specification (see "Mutants"). Unit benches under ``tests/`` cover
the units on their own and are not described here.

Testbench
~~~~~~~~~

Each run replays one generated case. A case has three files in
``tests/cases``, all written by ``model/gen_cases.py``:

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``NAME_cmd.hex``
     - Commands, 160 bits each: an operation code and four arguments
   * - ``NAME_fft.hex``
     - Pool of FFT symbols, 256 beats of 256 bits each
   * - ``NAME_llr.hex``
     - Expected LLR beats of every symbol that leaves, 180 beats of 144 bits each

The bench reads the three files selected by ``+test=NAME`` and runs four
processes beside the command interpreter:

- The FFT source plays queued segments (a pool symbol, its first beat, the
  number of beats, ``fft_sos`` and ``fft_sof`` on the first beat, and an
  optional flag raised inside the segment). It holds a beat until it is
  taken and can insert random gaps.
- The LLR sink drives ``llr_ready`` always high, low with a given
  probability, low once for a span, or low one cycle in N.
- The AHB-Lite master runs queued transfers back to back with pipelined
  address and data phases, so a staged write and the commit behind it
  always go out in consecutive cycles. It also asserts ``hresetn``
  between ``hclk`` edges and releases it just after one, with the next
  queued transfer in its first cycle. ``hburst`` and ``hprot`` are random.
- The checker compares every LLR transfer with the head of the queue of
  expected symbols and watches both links and the reset rules.

One command stops ``clk``, pulses ``rst_n`` with ``test_mode`` low or high,
and starts ``clk`` again.

Commands that wait (for segments taken, symbols out, a source beat, clock
cycles, a register value) do so with a limit, and a global watchdog ends
any run after 400,000 ``clk`` cycles. A run ends with ``BENCH PASS`` or
``BENCH FAIL`` followed by ``$error``. The workload run prints
``FIGURE symbol_cycles``, the mean number of cycles between the starts of
consecutive symbols over its last 14 symbols.

The stimulus is the same in every simulator for one ``+seed``, because the
bench uses its own xorshift generator.

Model and cases
~~~~~~~~~~~~~~~

``model/demod_model.py`` computes each symbol's 180 beats from its FFT words
with the unit models (``pusc``, ``pilot_model``, ``lane_model``) at
``LANE_BITS`` from the package. It adds what is seen at the ports: the set
queue and binding, the previous-pilot rule, the protocol checks,
resynchronization and both resets. Events are given to it in the order the
device sees them. A symbol start without a covering set waits in the model
until a later commit covers it.

``model/gen_cases.py`` holds a transmitter written apart from the unit
models. It maps random bits to QPSK, 16-QAM and 64-QAM in the bit order of
section "Demapping", places them with the DL PUSC permutation of IEEE Std
802.16-2009, section 8.4.6.1.2.1, adds pilots from the PRBS of section
8.4.9.4.3 with a boost of 4/3, passes both antennas through random
four-tap channels with noise, and scales the result to 16-bit words.
Unallocated subchannels carry QPSK of another user. As a check of the whole
chain, the generator compares the sign of every modulated LLR with the bit
that was sent, and fails above a 2% disagreement. At 25 dB it finds about
0.3%. Cases that carry no real signal (``extremes``, ``registers``) skip
that check. The cases must be regenerated after any change of
``LANE_BITS`` or of a unit model:

.. code-block:: sh

   python3 model/gen_cases.py

Test plan
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
     - Requirement or review item
   * - ``workload``
     - 16 symbols over two subframes at full input rate with ``llr_ready``
       always high, mixed modulations, sets queued in time; every symbol
       must start 256 cycles after the one before
     - Throughput of one symbol per 256 cycles, activity for power
   * - ``modulation``
     - One symbol each with every subchannel at QPSK, 16-QAM, 64-QAM and
       "none", then two mixed tables
     - LLR beat, Demapping
   * - ``change``
     - Zone changes (each of ``PERM_BASE``, ``RENUMBER``, ``IDCELL``,
       ``SEGMENT``, or ``RENUMBER`` alone) and modulation changes on
       consecutive symbols at full rate; previous pilots taken or refused
       by zone and by pattern
     - R1, R2
   * - ``first``
     - First symbol after reset, a subframe start whose pattern differs from
       the symbol before, first symbol after a core reset
     - R2
   * - ``backpressure``
     - ``llr_ready`` low one cycle in seven, 35% random, low for 700 cycles
       so that both halves fill and the input stops, then random
       ``fft_valid`` gaps
     - R3
   * - ``reset_core``
     - Core reset in mid-traffic while the source holds beat 100 with
       ``fft_valid`` high; beats dropped until the next ``fft_sof``; a
       subframe start that waits until software commits a set; core reset
       with a full queue and a held set, which is taken after it; AHB read
       right after the reset; an ``rst_n`` pulse with ``clk`` stopped in
       the middle of a symbol, which changes nothing, and the same pulse
       in test mode, which clears the queue and the subframe number
     - R4, R5, Resynchronization, Resets
   * - ``reset_ahb``
     - AHB reset in mid-traffic with a write and read in its first cycle;
       AHB reset while a set is pending
     - R4, R5
   * - ``errors``
     - Each protocol error (``fft_sos`` on beat 100 and on beat 77,
       ``fft_sos`` low after beat 255, ``fft_sof`` without ``fft_sos``
       inside a symbol and during resynchronization), ``FFT_ERROR`` and its
       clear, a symbol start without ``fft_sof`` dropped during
       resynchronization with no error, recovery at the next ``fft_sof``;
       eight symbols cut short after 235 to 238 beats by a subframe start,
       which is taken at once
     - Protocol errors, Control
   * - ``extremes``
     - All-zero input (zero channel and noise), a noise-free flat channel,
       samples clipped at full scale, every word 0x8000_8000 or
       0x7FFF_7FFF, one antenna silent, random words, a channel near zero
     - Lane limits
   * - ``sets``
     - Late set (beat 0 waits with exactly one beat behind it,
       ``SET_WAIT``), next subframe queued early and taken at full rate,
       sets behind a symbol (an old subframe, a subframe 197 ahead, a range
       that ended), two sets covering one symbol, ``COMMIT_LOST``; a held
       set for a later subframe that reaches the head of the queue and
       holds beat 0 until a core reset; 15 sets, each committed shortly
       before the start that removes the set ahead of it, at five delays
       and three phases of ``hclk``, so that some takes fall in the cycle
       of the removal; each must be queued and bound
     - Parameter sets, Requests that meet, Control
   * - ``registers``
     - Reset values, read-write fields, unlisted addresses, writes to
       read-only registers, W1C, ERROR for sizes 0, 1 and 3 with nothing
       written or committed, defaults after ``hresetn``
     - Registers, R5
   * - ``gating``
     - 41 one-symbol bursts, each started 0 to 40 cycles after the last LLR
       of the one before, so that beat 0 meets the idle gate open, on its
       first closed edge and closed; in each burst a gap of 0 to 40 cycles
       after beat 0, and ``llr_ready`` low for 30 to 60 cycles near the last
       LLR once every read has issued; sets taken while the gate is closed;
       a core reset while it is closed, and ``fft_ready`` high after it
       closes again
     - Idle gate (G1, G3)
   * - ``binding_order``
     - Sets committed out of symbol order: a set ahead of the symbol at the
       head of the queue while a third set, committed on ``SET_WAIT``, is
       bound; an older set ahead of symbol 0 and a newer covering set,
       bound without a wait; a set 129 subframes back, read as ahead, at the
       head; a newer set behind the symbol removed while the older one
       covers, which makes room for a set taken at once. Sign-off's bench
       takes at most 12 runs, so ``make binding-test`` runs this one
     - Parameter sets

Checks
~~~~~~

Every run checks, on every ``clk`` edge after the first reset:

- each LLR transfer against the expected beat, slot by slot, and
  ``llr_first`` and ``llr_last`` against the beat number;
- that no beat arrives when none is expected, and that every expected
  symbol arrives before the run ends;
- ``llr_data`` zero while ``llr_valid`` is low, and no unknown bit in a
  valid beat;
- ``fft_ready`` and ``llr_valid`` never unknown, and changing only on a
  rising ``clk`` edge;
- a stalled LLR beat held unchanged until it is taken;
- ``fft_ready`` and ``llr_valid`` low from the second edge after ``rst_n``
  falls through the third edge after it rises, and ``fft_ready`` high
  from the fourth;
- in test mode, ``fft_ready`` and ``llr_valid`` low as soon as ``rst_n``
  falls.

At a core reset the queue of expected symbols is emptied at the third edge,
because symbols in flight are lost. Beats taken before that edge are still
checked.

On the AHB side every transfer is checked for its response: OKAY with no
wait state for word transfers, a two-cycle ERROR for other sizes, and
``hrdata`` zero outside the data phase of a read. Register reads compare
under a mask of the defined fields.

Idle gate
~~~~~~~~~

The idle gate ("Clock gating") cannot be seen at the ports, so
``tests/gating/tb_gating.sv`` runs the testbench as it stands inside a top
of its own and watches ``u_idle_ctl.gate_enable`` and ``core_clk`` beside
the ports. ``make gating-test`` runs it on ``workload``, ``gating`` and
``gating_sets``, a case of its own with three sets ahead in idle. It prints
one line per check:

.. list-table::
   :header-rows: 1

   * - Check
     - Runs
     - Passes when
   * - gate state
     - all
     - no core clock edge passes a closed gate, ``fft_ready`` is high and
       ``llr_valid`` low on every closed edge, and the enable is never
       unknown
   * - idle tail
     - all
     - the gate is closed from at most 40 cycles after the last LLR and the
       last AHB transfer to the end of the run (G2)
   * - waiting set
     - ``gating_sets``
     - with two sets queued and a third pending, the gate is closed from 40
       cycles after the third commit until the next FFT beat, and the third
       set is taken within 40 cycles after that symbol start (G5)
   * - burst starts
     - ``gating``
     - FFT beats after a pause land with the gate open, on its first closed
       edge and later
   * - stalled last beat
     - ``gating``
     - at least one last LLR beat and more beats of the last 15 of a symbol
       wait 30 cycles or more
   * - close delay
     - all
     - ``gate_enable`` matches a model of the close rule at every edge,
       which takes the six activity inputs of ``idle_ctl``
   * - wake inputs
     - all
     - ``slot_write``, ``set_wake``, ``status_wake`` and ``llr_valid``
       follow the conditions of "Clock gating", subsection "Idle gate",
       and of "Control", subsection "Status crossing", at every edge
   * - core reset
     - all
     - ``gate_enable`` is high, the quiet count zero and ``snap_req`` low
       at every edge in core reset
   * - testbench
     - all
     - the testbench reports no error

``make gating-test-bad`` runs it with a fault of its own and must see each
fail: the enable forced high fails the idle tail and the waiting set, the
enable forced low at the edge that takes a waiting last beat, so that the
beat is taken again, and a waiting beat withdrawn for one cycle both fail
the testbench's own LLR checks.

The stalls of ``gating`` are placed from the 200 cycles between the last
FFT beat of a lone symbol and its last LLR, found with a trace. A change of
the pipeline depth moves them, and the stalled last beat check then fails.

Readings of the specification
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Where the specification leaves room, the bench takes these readings:

- When the sets ahead of a held set are removed at a symbol start, the held
  set is taken a few cycles later, so beat 0 waits briefly and ``SET_WAIT``
  may rise. ``SET_WAIT`` is compared only in the ``sets`` run, where the
  wait is made on purpose.
- The beat that causes a protocol error is dropped, except a beat with both
  ``fft_sos`` and ``fft_sof``, which starts the next subframe, as
  "Control", subsection "Protocol and resynchronization", gives it. During
  resynchronization only a beat with both flags starts one.
- ``rst_n`` always changes well between two edges of ``clk``. The edges at
  which the ports fall and rise are those of the table in "Control",
  subsection "Resets", counted from the first edge that samples the new
  level of ``rst_n``.
- A pulse of ``rst_n`` while ``clk`` stands still does not reach the core
  in functional mode, which needs ``clk`` to enter reset, and resets it at
  once in test mode, where the reset bypasses its synchronizer. Test mode
  is raised only around such a pulse.
- After ``hresetn``, ``PENDING`` reads 0 at once. A set pending at the reset
  is taken once or not at all. The bench accepts either count in
  ``QUEUED`` and commits the same set again, so the LLRs do not depend on
  the outcome.
- ``SUBFRAME`` is not compared while a beat 0 with ``fft_sof`` waits for a
  set.
- Bits outside the defined fields of a register are not compared.

Not checked
~~~~~~~~~~~

- Scan: ``scan_en`` is held at 0. ``test_mode`` is held at 0 except around
  a reset with ``clk`` stopped.
- The 15-cycle latency from address issue, which an assertion in the RTL
  holds.
- A commit in the same ``hclk`` cycle as the core's take, which the ports
  cannot force.
- Word transfers at addresses that are not word-aligned.
- Subframe and symbol numbers past 255.
- Timing between the two clocks beyond the fixed phase of ``hclk``.

Mutants
~~~~~~~

The mutant check of the sign-off draws single faults in the RTL and runs
every run of the testbench on each. The draw of release 1.1, on the gated
RTL, left six faults alive. One of them changes nothing that a port-level
test can see, under any input we could construct:

.. list-table::
   :header-rows: 1

   * - Fault
     - Why no port-level test reaches it
   * - 13: ``total_final`` of ``pilot_noise`` ignores ``flush``
     - An abort in the cycle of the last cluster's ``square_last`` gives a
       stray ``pilot_done`` for the dropped symbol. Its ``sigma2`` goes to
       the half of that symbol, and ``estimated`` only sets for a symbol
       bound there since, which gives its own ``pilot_done`` and
       ``sigma2`` before beat 255. The ``errors`` run reaches this cycle
       for both patterns and still passes with the fault.

The lane's own draw of release 1.2 left one fault alive, 31, which the
port-level benches cannot reach either. The draw of release 1.3, on the
lane with three-multiplier products, left 31 and 7 alive. Fault 7 inverts
bit 1 of ``value`` in ``value + ROUND_BIAS`` of ``round_saturate`` in
``lane_demap``. The sum is shifted right by four bits, and adding the bias
of 8 carries into bit 4 from bit 3 alone, so bits 0 to 2 of ``value`` never
reach the rounded LLR. The fault is equivalent to the design, and no bench
can fail on it, at the ports or inside. The other six fail an own bench.
``make mutant-probes`` applies each with
its script in ``tests/mutants`` to a copy of one RTL file under
``build/own_checks/mutants``, runs the bench on the copy and passes only
when the bench fails with the check given. It prints one line per fault,
and it fails when a script changes no line or a run does not come
through. With ``MUTANT_APPLY=0`` the copies stay unchanged and every probe
must fail.

.. list-table::
   :header-rows: 1

   * - Fault
     - Caught by
     - Note
   * - 16: ``denominator[2]`` stuck at 1 in the mantissa shift of
       ``u_lane3.u_recip``
     - ``tb_lane_recip``, 8,379 of 17,144 reciprocals wrong
     - The bit enters the mantissa only for an exponent of 3 to 16.
       ``workload``, ``modulation`` and ``extremes`` still pass with the
       fault in all four lanes. The unit bench holds one ``lane_recip``,
       so the probe applies the fault to the module.
   * - 24: the close compare of ``idle_ctl`` takes 14 for
       ``CLOSE_DELAY - 1``
     - ``tb_gating``, close delay, ``workload``
     - The gate closes at the 15th quiet edge.
   * - 31 (lane): bit 0 of the negative limit of ``saturate_normal`` in
       ``lane_scale`` inverted, on the path of ``normal_im``
     - ``tb_lane_scale``, ``normal_im`` of each case that saturates low
     - The limit becomes -2^18 + 1. The stage-5 product with a modulation
       scale below 4096, shifted right by 12 bits, is -64 times the scale
       for either limit, so only the stage-4 register differs, which scan
       can read but no port sees. The script changes the shared line, so
       ``normal_re`` differs too, and the check names ``normal_im``.
   * - 90: ``!set_ack`` stuck at 1 in ``set_wake`` of ``param_queue``
     - ``tb_gating``, wake inputs, ``workload``
     - A taken request that is still high keeps the gate open.
   * - 94: ``snap_req`` of ``param_status`` is never reset
     - ``tb_gating``, core reset, ``gating``
     - A core reset leaves ``snap_req`` high, so the cleared values go out
       twice, or not at all when they equal the snapshot held. The
       testbench's status reads pass with it.
   * - 95: ``active`` of ``idle_ctl`` stuck at 1
     - ``tb_gating``, idle tail, ``workload``
     - The gate never closes. Gate state fails too.
   * - 107: ``pair`` of ``pilot_fetch`` is never reset
     - ``tb_fetch_reset``, the fetch's control registers after reset
     - Drawn by the top's release run of 1.3. The schedule loads ``pair``
       at every symbol start before its first read, so no port sees it.
       The bench starts every register unknown and checks the fetch's
       control registers after reset.

Faults 24, 90, 94 and 95 change when the core clock runs, which the
testbench does not see at the ports, so only ``tb_gating`` finds them. Its
close delay, wake inputs and core reset checks (see "Idle gate") look
inside the idle control for this reason, and ``make mutant-probes`` is
where these three are seen to fail. The probes
start every register at zero. In a four-state run that starts registers
unknown, the unknown ``snap_req`` of fault 94 already fails the
testbench's status reads, but with a known start the testbench passes, as
it did in the sign-off, and only the core reset check fails.

The steps of ``sets`` and ``errors`` that aim at one cycle reach it at the
bench's clock periods, with delays found from traces of the RTL. A change
of the handshake or of the pipeline depth can move that cycle away from
them, and the steps then pass without reaching it.
