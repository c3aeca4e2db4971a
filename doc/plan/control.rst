Control
-------

The control unit sits between the FFT link, the registers and the buffer
halves. ``fft_in`` holds two beats. ``param_ctl`` checks the link protocol,
binds each symbol to a parameter set and a buffer half, and drives the write
stream. ``ahb_regs`` is the AHB-Lite slave in the ``hclk`` domain. Its
submodules are ``param_queue`` (the queue of two sets, with one
``param_match`` per entry), ``param_halves`` (the state of both halves),
``param_status`` (the core side of the status crossing), ``ahb_handshake``
and ``ahb_status``. ``reset_sync`` and ``sync_bit`` are the only
synchronizers. ``idle_ctl`` drives the idle gate of the core's clock, and
parts of ``fft_in`` and ``param_queue`` stay on the ungated ``clk`` (see
"Clock gating").

Input buffer
~~~~~~~~~~~~

``fft_in`` is a two-entry buffer with a registered ``fft_ready``, high while
an entry is free. Its oldest beat goes to ``param_ctl``, which pops it in the
same cycle when it stores or drops it. A stored beat is on the write stream
one cycle after it reached the head. Each entry is a 258-bit register
behind a clock gate of its own, enabled by a push into that entry, so the
late ``fft_valid`` (3.5 ns after the edge) drives the write pointer and the
two gate enables and never a 258-bit load enable.

The pointers, the count and ``fft_ready`` run on the ungated ``clk``, so a
beat is taken while the core's clock is stopped exactly as at release 1.0.
``param_ctl`` runs on ``core_clk``, and ``fft_in`` counts its pop only on an
edge that the idle gate passes.

Binding
~~~~~~~

A symbol can start in one of two ways, and we compare every queued set with
both a cycle ahead:

- the next symbol of the current subframe, ``(subframe, next_symbol)``;
- symbol 0 of the next subframe, ``(next_subframe, 0)``.

For each entry and each case ``param_match`` gives "behind" and "covers"
from an 8-bit subframe distance and two 8-bit symbol compares, and for the
first case also whether the previous pilots can be used. The results are
registered with the entry. When beat 0 reaches the head, its ``fft_sof``
picks the case, and the decision is a few gates on registered flags:

- every entry that is behind is removed, the first, the second or both, in
  one cycle;
- the first entry is bound when it is not behind and covers;
- otherwise the second entry is bound in the same cycle when it is not
  behind and covers, whether the first was removed or is ahead and stays;
- otherwise the beat waits and ``SET_WAIT`` is raised.

So after a start no entry behind the symbol is left in the queue, where it
would hold a place until the entry before it goes, and ``QUEUED`` counts
only sets that are still usable. A first entry ahead of the symbol stays
and is looked at again at the next start. When both entries are ahead, the
set that the symbol needs cannot be taken, and the beat waits until a core
reset, as the interface states.

The bound set stays queued. Binding also needs the next half to be free. An
entry whose contents or numbers changed at the last edge is not "fresh", and
a start waits one cycle for it. The numbers change only at a binding and an
entry only when a set is taken or removed, so at full rate, with the set
already queued and a half free, beat 0 is bound in the cycle in which it
reaches the head and no cycle is lost, also when a set is removed at a zone
change or a subframe boundary. A set taken in the cycle before a start costs
that start one cycle. Removal and take never share a cycle, which delays a
take by one cycle at most.

The numbers start from ``subframe`` = 255 after a core reset. At a binding
the set's fields go into the write stream registers and into the bound-set
registers of the half (``half_perm_base``, ``half_renumber``, ``half_mod``):

- ``wr_parity`` is ``PARITY`` xor bit 0 of ``FIRST`` xor bit 0 of the symbol
  number;
- ``wr_seed`` is ``{4'b1111, SEGMENT + 1, IDCELL}`` as "Pilot unit" defines
  it;
- ``wr_prev_ok`` is high when the symbol does not start a subframe, the last
  symbol was complete with no error since (``chain``), its zone fields equal
  those of the last bound symbol and its pattern differs from the last one.

Protocol and resynchronization
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The input is in one of three modes. In ``RESYNC`` (after a core reset or an
error) beats are dropped until one carries ``fft_sos`` and ``fft_sof``, which
starts symbol 0 of the next subframe. In ``EXPECT`` (after beat 255) the
next beat must carry ``fft_sos``. In ``WRITE`` beats 1 to 255 are stored and
must carry neither flag.

An error sets ``FFT_ERROR`` and returns to ``RESYNC``. In ``WRITE`` it also
pulses ``wr_abort``. The beat that showed the error is dropped, except a beat
with both ``fft_sos`` and ``fft_sof``, which stays at the head and is taken
as a subframe start in the next cycle. A beat with ``fft_sof`` and without
``fft_sos`` is an error in every mode.

Buffer halves
~~~~~~~~~~~~~

A symbol is bound to ``next_half``. It becomes the other half when a symbol
completes and stays the same after a dropped symbol, so complete symbols
alternate between the halves and ``rd_half`` simply toggles on every
``rd_take``. ``pilot_done`` and ``pp_done`` refer to the symbol in
``wr_half``. The pilot unit gives both before beat 255 of the symbol is on
the stream (see "Pilot unit", Timing), hence before the next symbol can
start.

.. list-table::
   :header-rows: 1

   * - State
     - Meaning
     - Event
     - Next state
   * - Free
     - no symbol
     - binding to it
     - Writing
   * - Writing
     - beats arrive
     - beat 255 stored
     - Written, or Readable after an earlier ``pilot_done``
   * - Writing
     - 
     - ``wr_abort``
     - Free
   * - Written
     - complete, channel not done
     - ``pilot_done``
     - Readable
   * - Readable
     - ``rd_pending`` while it is ``rd_half``
     - ``rd_take``
     - Reading
   * - Reading
     - data reads issue
     - ``rd_done``
     - Read
   * - Read
     - the next symbol may still read its pilots
     - hold cleared
     - Free

Each half has a hold bit, set when its symbol completes. It is cleared when
the next symbol binds without previous pilots, when that symbol gives
``pp_done``, or when it is dropped. A half is therefore freed only after its
data reads have issued and, if the next symbol uses its pilots, after those
reads too. At full rate a half is read during the next symbol, in about 210
of its 256 cycles, so it is free again before it is needed.

Parameter handshake
~~~~~~~~~~~~~~~~~~~

A commit copies the staged registers into the held copy and raises
``PENDING``. The set crosses with a four-phase handshake of two single bits,
``set_req`` and ``set_ack``, each through ``sync_bit``. The held copy (98
bits) is qualified data: it changes only on a commit while ``PENDING`` is
low, and the core samples it only while its synchronized ``set_req`` is high.

- The register side raises ``set_req`` while ``PENDING`` is high and the
  synchronized acknowledge is low.
- The core takes the set into the first free entry and raises ``set_ack``.
  The take runs on the ungated ``clk``, at the same edge whether the idle
  gate is open or not.
- The register side sees the acknowledge and drops ``set_req`` and
  ``PENDING`` together.
- The core sees the request low and drops ``set_ack``.

A commit in the cycle in which the acknowledge arrives still finds
``PENDING`` high and is lost, as the specification states. The held copy is
not reset by ``hresetn``.

Each reset alone leaves the other side mid-handshake, and each side waits
after its own reset until anything that the old state set in motion has
reached it:

- After ``hresetn`` the request stays low for 7 ``hclk`` cycles (140 ns).
  The core's acknowledge to a request it caught before the reset rises at
  most 3 ``clk`` cycles after the reset and falls 2 cycles later, and the
  synchronizer shows that within 3 ``hclk`` cycles, 104 ns in all.
- After a core reset no set is taken for 15 ``clk`` cycles (130 ns). When
  the register side caught an acknowledge just before the reset, it drops
  the request within 3 ``hclk`` cycles of the reset and the core sees that
  2 ``clk`` cycles later, 75 ns in all.

Both margins hold for the stated clocks.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``rst_n`` alone, set pending and not yet taken
     - The queue is cleared. The set is taken 15 cycles after the reset and is the only queued set.
   * - ``rst_n`` alone while a take completes
     - The set was cleared with the queue. If the register side saw the acknowledge, ``PENDING`` falls and the set is gone. If not, the set is taken again after the reset. It is queued at most once.
   * - ``hresetn`` alone after the core caught the request
     - The core takes the set exactly once. ``PENDING`` reads 0 after the reset.
   * - ``hresetn`` alone before the core caught the request (queue full)
     - The request is withdrawn and the set is never taken. ``PENDING`` reads 0 and ``QUEUED`` does not count it, so software commits it again.
   * - Commit in the first cycle after ``hresetn``
     - Accepted at once. Its request rises when the 7 cycles have passed and the acknowledge is low.

Status crossing
~~~~~~~~~~~~~~~

``FFT_ERROR`` and ``SET_WAIT`` events are held high for five ``clk``
cycles (43 ns), longer than an ``hclk`` period, so ``ahb_status`` samples each
at least once through ``sync_bit``. Events inside that time merge. The
sticky flag is set two ``hclk`` edges after the synchronizer first sees the
level, within 69 ns of the event. Resets clear these levels and never
create an event. An event whose beat reaches the head of the input on the
edge at which ``fft_ready`` falls for a core reset, or on one of the two
edges before it, raises a level that ``core_rst_n`` clears after two cycles
or less. That is shorter than an ``hclk`` period, so the register side can
miss it. The reset discards that input anyway, and the interface allows the
flag to be lost.

``QUEUED`` and ``SUBFRAME`` cross as a snapshot with a toggle handshake
(``snap_req`` and ``snap_ack``). The register side copies the snapshot and
sets ``snap_ack`` to the synchronized request whenever they differ. The
core sends a snapshot only when the synchronized ``snap_ack`` equals
``snap_req`` and either a value differs from the snapshot held or
``snap_req`` is low. It then loads the current values and toggles
``snap_req``. The snapshot registers change only at such a toggle, so the
copy never sees them move.

A change therefore goes out twice, first with ``snap_req`` falling and,
once that is acknowledged, again with it rising. The handshake then rests
with ``snap_req`` and ``snap_ack`` high and nothing pending, so the core's
clock can stop. Release 1.0 sent a new snapshot as soon as each
acknowledge returned, which kept a handshake pending in most cycles.

Resting high matters for an AHB reset alone. ``hresetn`` clears
``snap_ack``, and after the 7 settling cycles the register side finds the
request high and copies the snapshot held, with no action of the core. A
reset that comes while ``snap_req`` is low leaves the two equal, and the
core, which sees the acknowledge match a low request, sends the snapshot
again. Either way the copy reads ``QUEUED`` = 0 and ``SUBFRAME`` = 255 only
until shortly after the settling cycles, even when the core is idle for a
whole frame. A core reset clears ``snap_req``. The register side then
copies the snapshot registers, which the reset leaves as they were. Once
the 15 settle cycles after the reset have passed, the core sends the
cleared values once and the handshake rests again. A reset on either side
leaves at most one needless round.

Resets
~~~~~~

``reset_sync`` samples ``rst_n`` in three flops without reset, so both edges
reach the core on clock edges. ``port_rst_n`` is the second flop and clears
``fft_ready`` and ``llr_valid``. ``core_rst_n`` is the third and clears
everything else. Counting edges from the first one at which ``port_rst_n``
is low (edge ``E``) and from the first one at which it is high again (edge
``R``):

.. list-table::
   :header-rows: 1

   * - Edge
     - ``port_rst_n``
     - ``core_rst_n``
     - ``fft_ready``
   * - ``E``
     - falls
     - 
     - falls just after the edge, so a beat offered at ``E`` is taken and then dropped by the core reset
   * - ``E+1``
     - 
     - falls
     - low
   * - ``R``
     - rises
     - 
     - low
   * - ``R+1``
     - 
     - rises
     - low (first cycle after the core reset)
   * - ``R+2``
     - 
     - 
     - rises

In test mode both resets follow ``rst_n`` directly. ``hresetn`` is used as
it comes, asserted asynchronously and released on an ``hclk`` edge, and the
slave answers the transfer in the first cycle after the release.

Ports
~~~~~

Ports of ``param_ctl``. All belong to the core's clocks except those
marked ``hclk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``core_clk``, ``rst_n``
     - in
     - 1, 1, 1
     - ungated clock of the handshakes and the queue entries, gated clock of the rest, ``core_rst_n``
   * - ``test_mode``, ``gate_enable``
     - in
     - 1, 1
     - test enable of the unit gates, enable of the idle gate
   * - ``head_valid``, ``head_data``, ``head_sos``, ``head_sof``
     - in
     - 1, 256, 1, 1
     - oldest beat of ``fft_in``
   * - ``head_pop``
     - out
     - 1
     - the oldest beat is stored or dropped in this cycle
   * - ``set_req``
     - in
     - 1
     - request, ``hclk``
   * - ``set_ack``
     - out
     - 1
     - acknowledge, register
   * - ``held_zone``, ``held_range``, ``held_mod``
     - in
     - 13, 25, 60
     - held copy, ``hclk``, stable while ``set_req`` is high
   * - ``error_flag``, ``wait_flag``
     - out
     - 1, 1
     - event levels, registers
   * - ``snap_req``, ``snap_queued``, ``snap_subframe``
     - out
     - 1, 2, 8
     - snapshot toggle and snapshot, registers
   * - ``snap_ack``
     - in
     - 1
     - snapshot acknowledge, ``hclk``
   * - ``wr_valid`` to ``wr_abort``
     - out
     - 
     - write stream, see "Units and their interfaces", registers
   * - ``pilot_done``, ``pp_done``
     - in
     - 1, 1
     - from the pilot unit, for the symbol in ``wr_half``
   * - ``half_perm_base``, ``half_renumber``, ``half_mod``
     - out
     - 10, 2, 120
     - bound set of half ``h`` in bits ``[5h+4:5h]``, ``[h]``, ``[60h+59:60h]``
   * - ``rd_pending``, ``rd_half``
     - out
     - 1, 1
     - the next half in symbol order is readable
   * - ``rd_take``, ``rd_done``
     - in
     - 1, 1
     - from the read sequencer; ``rd_done`` refers to the half of the last ``rd_take``
   * - ``set_wake``, ``status_wake``, ``unread``
     - out
     - 1, 1, 1
     - to ``idle_ctl``, see "Clock gating"

The held copy is packed as ``held_zone`` = ``{SEGMENT, IDCELL, RENUMBER,
PERM_BASE}``, ``held_range`` = ``{PARITY, LAST, FIRST, SUBFRAME}`` (bits 24
to 0 of ``SET_RANGE``) and ``held_mod`` = ``{SET_MOD1[27:0], SET_MOD0}``.

Ports of the other modules:

.. list-table::
   :header-rows: 1

   * - Module
     - Ports
   * - ``fft_in``
     - ``clk``, ``port_rst_n``, ``core_rst_n``, ``test_mode``, ``gate_enable``; the FFT link ports; ``head_*`` and ``head_pop`` as above; ``slot_write`` out, a push in this cycle
   * - ``idle_ctl``
     - ``clk``, ``rst_n`` (``core_rst_n``), ``slot_write``, ``set_wake``, ``status_wake``, ``unread``, ``in_flight``, ``llr_valid`` in; ``gate_enable`` out, a register
   * - ``ahb_regs``
     - ``hclk``, ``hresetn``; the AHB-Lite slave ports but ``hburst`` and ``hprot``; the handshake and status ports of ``param_ctl`` with the opposite direction
   * - ``reset_sync``
     - ``clk``, ``rst_n``, ``test_mode`` in; ``port_rst_n``, ``core_rst_n`` out
   * - ``sync_bit``
     - ``clk``, ``d`` in; ``q`` out, after two flops without reset
   * - ``clock_gate``
     - ``clk``, ``enable``, ``test_enable`` in; ``gated_clk`` out, the kit's latch-based ``sg13g2_slgcp_1``, used for every clock gate of the design

The queue entries and the bound set of each half are behind clock gates of
their own ("Clock gating", Unit gates). The held copy and the staged set in
``ahb_regs`` stay on ``hclk`` without a gate.

Size and verification
~~~~~~~~~~~~~~~~~~~~~

A trial synthesis at the slow corner gave 4,905 cells (1,231 registers) for
``fft_in``, ``param_ctl`` and ``reset_sync`` at 8.695 ns, with the binding
decision as the worst path and 1.5 ns of slack, and 905 cells (237
registers) for ``ahb_regs`` at 20 ns.

The unit testbench ``tests/control/tb_control.sv`` drives ``fft_in``,
``param_ctl``, ``ahb_regs`` and ``reset_sync`` through AHB transfers and FFT
beats. Stubs give ``pilot_done`` and ``pp_done`` and read each half like the
read sequencer. Every stored beat is checked against what was sent, and
every bound symbol against its expected set, pattern, seed and
``wr_prev_ok``. It covers binding at full rate with no stall cycle, a late
set, the next subframe's set queued early, the four protocol errors, a core
reset while the FFT neighbor holds beat 100, each reset alone with a set
pending, an access in the first cycle after each reset, a protocol error
and a wait 0 to 4 ``hclk`` cycles after ``hresetn``, ``COMMIT_LOST``,
the register map and the ERROR response, and slow previous-pilot reads that
hold a half. It does not reach the narrow timing windows that the settle
counts guard, which it passes with and without them. It clocks ``param_ctl``
at every edge with the idle gate's enable held high, and leaves the gating
to the ``gating`` bench run and the idle gate check of "Verification".
