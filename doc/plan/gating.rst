Clock gating
------------

The block demodulates one downlink burst of about 30 symbols in each 5 ms
frame and has nothing to do for the rest of it, while ``clk`` keeps running
because both neighbors share it. From release 1.1 the core's clock therefore
stops whenever the core is idle, and the registers of each unit that load
only now and then are gated as well. Every gate is a ``clock_gate``
instance, the kit's latch-based ``sg13g2_slgcp_1``, with ``test_mode`` at
its test enable. The gate's latch follows the enable while its clock is
low, so an enable that is high during a cycle lets the edge at the end of
that cycle through.

Idle gate
~~~~~~~~~

One gate, ``u_idle_gate``, sits at the root of the core's tree. Its output
``core_clk`` clocks every register of the top except the always-on part
below, the clock pins of all 16 SRAMs, the ``clk`` pins of the four lanes
and the unit gates. Its enable ``gate_enable`` is a register of
``idle_ctl`` on the ungated ``clk``.

``idle_ctl`` sets ``gate_enable`` at every edge that ends a cycle with
activity. A 4-bit count of quiet cycles is cleared by activity, and at the
16th consecutive edge without activity ``gate_enable`` falls. A cycle has
activity when any of these is high:

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - High when
   * - ``slot_write``
     - ``fft_in``
     - a beat is taken into an input slot at the end of the cycle (``fft_valid`` and ``fft_ready``)
   * - ``set_wake``
     - ``param_queue``
     - the 15 settle cycles after a core reset have passed, and either the synchronized ``set_req`` is high, ``set_ack`` is low and entry 1 is free (a set the queue can take), or the synchronized ``set_req`` is low while ``set_ack`` is still high (an acknowledge returning)
   * - ``status_wake``
     - ``param_status``
     - a snapshot is to be sent, see "Control", subsection "Status crossing"
   * - ``unread``
     - ``param_halves``
     - a half is bound to a symbol whose last data read has not issued (no ``rd_done`` for it yet)
   * - ``in_flight``
     - ``read_seq``
     - data beats have been issued and not yet credited, which holds until the edge after the last of them leaves the port
   * - ``llr_valid``
     - ``llr_out``
     - a beat is at the LLR port

When the last cycle with activity ends at edge ``A``, the gate passes
edges ``A+1`` to ``A+16`` and stops every edge from ``A+17`` on until the
next activity. After the last LLR beat of a burst is taken at edge ``E``,
``in_flight`` stays high until ``E+1``, so the first stopped edge is
``E+18``. A beat taken at edge ``T`` while the gate is closed sets the
enable at that same edge, and the core sees it at ``T+1``.

The synchronized core reset ``core_rst_n`` holds ``gate_enable`` high and
the count at zero, so the core clock runs through a reset and for at least
16 cycles after its release.

Three rules keep the gate from staying open for nothing or closing too
early:

- A set request that waits for room in the queue does not open the gate.
  Such a set is taken after a symbol start has removed a set from the
  queue, as at release 1.0, and the beat that starts the symbol opens the
  gate.
- ``unread`` leaves out a half that has been read and is only held for the
  next symbol's previous pilots, because the last half of a burst stays
  bound until the next burst.
- The gate closes only with ``llr_valid`` low and every issued beat
  credited, so a beat that ``llr_ready`` holds at the port is never frozen
  there.

Always-on part
~~~~~~~~~~~~~~

These registers stay on the ungated ``clk``, 737 flops in all:

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Flops
   * - ``reset_sync``
     - the three synchronizer stages
     - 3
   * - ``idle_ctl``
     - ``gate_enable`` and the quiet count
     - 5
   * - ``fft_in``
     - link control: ``write_ptr``, ``read_ptr``, ``count``, ``awake`` and ``fft_ready``
     - 6
   * - ``fft_in``
     - both input slots, each behind its own gate
     - 516
   * - ``param_ctl``
     - the settle count after a core reset
     - 4
   * - ``param_queue``
     - the request synchronizer, ``set_ack`` and ``entry_valid``
     - 5
   * - ``param_queue``
     - both entries, behind one gate
     - 196
   * - ``param_status``
     - the acknowledge synchronizer
     - 2

``ahb_regs`` runs on ``hclk``, which has no gate. The rest of
``param_ctl`` runs on ``core_clk``: the protocol and symbol state, the
halves, the bound sets, the registered comparisons of the queue entries
(``flags`` and ``entry_fresh``), the write stream and the status
registers.

A beat is written into its slot at the edge that takes it, whether the idle
gate is open or not, so ``fft_ready`` rises and falls exactly as at 1.0 and
never waits for the core clock. Each slot is clocked through a gate of its
own, enabled by a push into that slot.

A set is likewise taken on ``clk`` at the same edge as at 1.0. Since
``set_wake`` is high in the cycle of the take, the next edge passes the
gate, and the comparisons on ``core_clk`` see the new entry at the edge
after the take, as they did at 1.0.

Pops and removals
~~~~~~~~~~~~~~~~~

The core decides a pop of the input buffer and a removal from the queue
from its own registers on ``core_clk``, while the pointers and valid bits
that they move are on ``clk``. The always-on side therefore counts them
only on an edge that the idle gate passes: ``fft_in`` moves ``read_ptr``
and ``count`` for ``head_pop`` only with ``gate_enable`` high, and
``param_queue`` acts on ``drop_first`` and ``drop_second`` only with
``gate_enable`` high. On a stopped edge the core's state stands still, and
a pop counted there would drop a beat that the core never stored.

Unit gates
~~~~~~~~~~

Each unit gates the registers that load under a condition of their own. A
gate serves at least eight flops, and registers that load in most cycles
stay ungated, such as the LLR port register, the write stream and the
lane's valid bits and output register. The table gives every gate of the
design, the idle gate first, with the flops at ``LANE_BITS`` = 14.

.. list-table::
   :header-rows: 1

   * - Instance
     - Clock
     - Enable
     - Flops
   * - ``u_idle_gate``
     - ``clk``
     - ``gate_enable``
     - 2,684 directly, and the unit gates, lanes and SRAMs below
   * - ``u_fft_in.g_slot[s].u_slot_gate``, ``s`` = 0, 1
     - ``clk``
     - push with ``write_ptr`` = ``s``
     - 258 each
   * - ``u_param_ctl.u_queue.u_entry_gate``
     - ``clk``
     - a take, or ``drop_first`` on an open edge
     - 196
   * - ``u_param_ctl.g_bound[h].u_bound_gate``, ``h`` = 0, 1
     - ``core_clk``
     - ``binding`` with ``next_half`` = ``h``
     - 66 each
   * - ``u_llr_out.g_entry[e].u_entry_gate``, ``e`` = 0 to 14
     - ``core_clk``
     - a beat from the lanes with ``write_ptr`` = ``e``
     - 146 each
   * - ``u_bank_array.g_column[c].u_d0_gate``, ``u_d1_gate``, ``u_h0_gate``, ``u_h1_gate``, ``c`` = 0 to 3
     - ``core_clk``
     - ``out_load[c]``, the column's read enable at the SRAM pins one edge later
     - 32 each
   * - ``u_pilot_unit.u_lower_gate``
     - ``core_clk``
     - ``lower_found``
     - 64
   * - ``u_pilot_unit.u_anchor_gate``
     - ``core_clk``
     - ``job`` or ``row_busy``
     - 262
   * - ``u_pilot_unit.u_fetch.u_request_gate``
     - ``core_clk``
     - ``issue`` of a previous-pilot read
     - 44
   * - ``u_pilot_unit.u_fetch.u_capture_gate``
     - ``core_clk``
     - ``flight[2]``, the previous pilots at the bank output registers
     - 264
   * - ``u_pilot_unit.u_noise.u_difference_gate``
     - ``core_clk``
     - ``start``, a cluster's pilots complete
     - 68
   * - ``u_pilot_unit.u_noise.u_sigma2_gate``
     - ``core_clk``
     - ``total_final``
     - 28
   * - lane, ``g_stage_gate[0].u_gate``
     - lane ``clk``
     - ``in_valid``
     - 142
   * - lane, ``g_stage_gate[n].u_gate``, ``n`` = 1 to 8
     - lane ``clk``
     - ``valid_stage[n-1]``
     - 202, 120, 110, 75, 70, 34, 68, 54

That makes 43 gates at the top and 9 in each lane. Of the top's 7,222
flops, 2,684 hang directly below the idle gate, 3,564 below the unit gates
under it, 737 on ``clk`` and 237 on ``hclk``. Each lane has 875 of its 921
flops behind its gates, and its 46 valid and output flops on its ``clk``
pin, which the idle gate drives.

Most gated registers load at the same edges as at 1.0 and hold their value
in between, so no function changes. Three kinds load less often than
before, and differ from 1.0 only where nothing reads them:

- The input slots loaded in every cycle with ``fft_ready`` high, whether a
  beat came or not. Now a slot loads only with a push into it, and it is
  read only while it holds a beat.
- The bank output registers loaded at every edge. Now a column's registers
  load only at the edge after its SRAMs read, and hold the last word read
  until the next read. Only the lanes and the previous-pilot capture use
  them, and only in the cycle after they load.
- A lane stage's data registers loaded at every edge. Gate ``n`` clocks the
  data registers written ``n`` edges after the input register and opens
  with the valid bit of the data that they take, so they hold old values
  in cycles without a subcarrier. ``out_llr`` is forced to zero while
  ``out_valid`` is low, and ``llr_out`` takes lane outputs only with their
  valid bit.

The lane's gates are its own, and their test enable is the lane's
``test_mode`` port. The lane has no idle gate of its own, since the top's
idle gate drives its ``clk`` pin.

Test mode
~~~~~~~~~

``test_mode`` is the test enable of every gate, the idle gate included, so
every clock runs in the ``shift`` mode and in capture, whatever the
enables. The registers of ``idle_ctl`` and of every enable's logic are on
the chains like any other, but no capture ever shows a gate closing, so a
fault that holds an enable high or low is not detected. Fault coverage is
not measured.

Timing
~~~~~~

Every gate's enable is timed as a clock-gating check against the rising
edge at the gate's clock pin, setup at the slow corner and hold at the fast
corner, at the top, in the lane and flat over the top and its lanes. The
idle gate's clock pin is early, near the root, while ``gate_enable`` comes
from a register at the common latency, so the enable loses that difference
and still has most of a cycle. A unit gate sits in the tree just above its
registers, and its enable comes from its own unit.

Clock tree
~~~~~~~~~~

The idle gate is placed in the row nearest the ``clk`` pin before the tree
is built, so its clock pin is early, and the core's tree is built from its
output. Every register hangs below the idle gate except the always-on ones,
which hang from the port side and are balanced to the same latency as every
other register. The SRAM tree branches from the idle gate's output, ahead
of the registers' tree, so the SRAM clocks stop with the core and the lead
of the SRAM clock pins is built below the gate.

Insertion delay (at most 5.1 ns) and skew (at most 0.7 ns) are counted over
every register, gated or not, flat across the lanes. A gate's output net
that drives further clock buffers is a clock net above the leaf level and
keeps to Metal4 and Metal5. A gate's output that drives its flops directly
is a leaf net.
