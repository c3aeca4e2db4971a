Nutria-DEMOD interface
======================

Nutria-DEMOD (module ``nutria_demod``) takes 1024-point FFT output of two
antennas from the FFT neighbor, demodulates the 720 data subcarriers of each
802.16e downlink PUSC symbol and passes six-bit LLRs to the decoder. Software
programs one parameter set for each range of symbols over AHB-Lite. This note
gives everything that is seen at the ports and registers. The arithmetic that
turns samples into LLRs is in the plan, sections "Pilot unit" and "Equalizer
lane".

Ports
-----

All ports but the AHB-Lite group are synchronous to ``clk``. Bit 0 of every
bus is its least significant bit.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock, 115 MHz (period 8.695 ns), shared with both neighbors
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, may change at any time
   * - ``hclk``
     - in
     - 1
     - AHB clock, 50 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - AHB reset, active low, asserted asynchronously, released synchronously to ``hclk``
   * - ``fft_data``
     - in
     - 256
     - Four subcarriers of both antennas, format below
   * - ``fft_valid``
     - in
     - 1
     - ``fft_data``, ``fft_sos`` and ``fft_sof`` hold a beat
   * - ``fft_sos``
     - in
     - 1
     - First beat of a symbol
   * - ``fft_sof``
     - in
     - 1
     - First beat of a subframe, only together with ``fft_sos``
   * - ``fft_ready``
     - out
     - 1
     - The demodulator takes the beat on this edge
   * - ``llr_data``
     - out
     - 144
     - LLRs of four subcarriers, format below, zero while ``llr_valid`` is low
   * - ``llr_valid``
     - out
     - 1
     - ``llr_data``, ``llr_first`` and ``llr_last`` hold a beat
   * - ``llr_first``
     - out
     - 1
     - First beat of a symbol
   * - ``llr_last``
     - out
     - 1
     - Last beat of a symbol
   * - ``llr_ready``
     - in
     - 1
     - The decoder takes the beat on this edge
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hburst[2:0]``, ``hprot[3:0]``, ``hwdata[31:0]``, ``hready``
     - in
     - 
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hresp``, ``hrdata[31:0]``
     - out
     - 
     - AHB-Lite slave outputs
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - Test mode, 0 in functional mode; bypasses the reset synchronizer
   * - ``scan_in``
     - in
     - 48
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 48
     - Scan chain outputs

Pin order
~~~~~~~~~

The pins sit on the south and west edges of the outline. The south edge
carries the two links in the neighbors' order. The north and east edges
have no pins.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports, in order
   * - south, from the west corner
     - ``fft_data[0]`` to ``fft_data[255]``, ``fft_valid``, ``fft_sos``, ``fft_sof``, ``fft_ready``,
       then ``llr_data[0]`` to ``llr_data[143]``, ``llr_valid``, ``llr_first``, ``llr_last``, ``llr_ready``
   * - west, from the south corner
     - ``hclk``, ``hresetn`` and the rest of AHB-Lite, then ``scan_in[0]`` to ``scan_in[47]`` and
       ``scan_out[0]`` to ``scan_out[47]``, then ``test_mode``, ``scan_en``, ``clk`` and ``rst_n`` at the lane row

Bit 0 of each bus is westmost, and the FFT link lies wholly west of the LLR
link. The pin order of the hand-off lists every port with its position.

Both valid/ready links follow the usual rule: a beat is transferred on a
rising edge of ``clk`` where valid and ready are both high. The sender may
not withdraw or change a beat while valid is high and ready is low. The
demodulator never waits for ``fft_valid`` before raising ``fft_ready``, and
never waits for ``llr_ready`` before raising ``llr_valid``. ``fft_ready``
and ``llr_valid`` come straight from registers.

FFT beat
--------

A symbol is 256 beats. Beat ``b`` (0 to 255) carries subcarriers ``4b`` to
``4b+3`` of both antennas in ascending frequency order. Subcarrier 0 is the
most negative frequency and subcarrier 512 is DC. Word ``w`` of ``fft_data``
(bits ``32w+31`` to ``32w``) is:

.. list-table::
   :header-rows: 1

   * - Word
     - Content
   * - 0 to 3
     - Antenna 0, subcarrier ``4b+w``
   * - 4 to 7
     - Antenna 1, subcarrier ``4b+w-4``

Each word holds the real part in bits 15 to 0 and the imaginary part in bits
31 to 16, both two's complement. Guard subcarriers (0 to 91 and 933 to 1023)
and DC are taken and ignored.

``fft_sos`` is high on beat 0 of every symbol and low on all others.
``fft_sof`` is high on beat 0 of the first symbol of a subframe. The
demodulator numbers symbols within a subframe from 0 at the beat with
``fft_sof``, and numbers subframes from 0 at the first beat with ``fft_sof``
after a core reset, modulo 256.

Protocol errors
~~~~~~~~~~~~~~~

The demodulator counts accepted beats. Each of these is an input protocol
error:

- ``fft_sos`` high on a beat other than beat 0 of a symbol;
- ``fft_sos`` low on the beat that follows beat 255;
- ``fft_sof`` high with ``fft_sos`` low.

On an error the symbol being written is dropped, ``STATUS.FFT_ERROR`` is set,
and the input resynchronizes (below). LLRs of symbols already complete still
leave in order.

Resynchronization
~~~~~~~~~~~~~~~~~

After a core reset and after a protocol error the input waits for a subframe
start. Beats without ``fft_sof`` are taken and dropped, so ``fft_ready``
stays high. A beat with ``fft_sos`` but without ``fft_sof`` is dropped
without an error in this state. The first beat with ``fft_sof`` is taken as
symbol 0 of the next subframe, and normal operation continues from it.

This keeps the link from hanging: a neighbor that holds a mid-symbol beat
across a core reset sees it taken, and the next subframe starts normally
once software has queued a set for it.

Normal input
~~~~~~~~~~~~

The input holds up to two beats. ``fft_ready`` is high while it has room.
Beat 0 of a symbol waits in it until a parameter set covers the symbol and a
buffer half is free, and the beat after it may be taken meanwhile, so
``fft_ready`` falls one cycle after beat 0 starts to wait. A half is free
when the reads of the symbol that it held are issued, and, where the symbol
after it used it for previous pilots, those pilot reads are done. Beats 1 to
255 never wait. With ``llr_ready`` always high and a set queued in time,
``fft_ready`` never falls and the block takes one symbol every 256 cycles.

With room in the queue, a committed set is taken at most one ``hclk`` and
four ``clk`` cycles after the commit. A beat 0 waiting for it is bound two
``clk`` cycles after the take when a half is free, and ``fft_ready`` rises
then.

``fft_ready`` is low while the synchronized core reset is asserted and in
the first cycle after it ends. See "Resets".

LLR beat
--------

Each symbol gives 180 LLR beats, ``llr_first`` on the first and
``llr_last`` on the 180th. Symbols leave in the order that they arrived. A
symbol dropped by an error gives no beat.

The beats of a symbol run over its 15 subchannel pairs. Major groups are
taken in order 0 to 5. A group of six subchannels ``s0`` to ``s0+5`` gives
the pairs ``(s0, s0+3)``, ``(s0+1, s0+4)`` and ``(s0+2, s0+5)``, and a group of
four gives ``(s0, s0+1)`` and ``(s0+2, s0+3)``. Each pair ``(s, s')`` gives 12
beats, with ``k`` running 0, 1, 2, 6, 7, 8, 12, 13, 14, 18, 19, 20. Beat
``(s, s', k)`` carries four subcarriers in four slots:

.. list-table::
   :header-rows: 1

   * - Slot
     - Bits of ``llr_data``
     - Subcarrier
   * - 0
     - 35 to 0
     - subchannel ``s``, index ``k``
   * - 1
     - 71 to 36
     - subchannel ``s``, index ``k+3``
   * - 2
     - 107 to 72
     - subchannel ``s'``, index ``k``
   * - 3
     - 143 to 108
     - subchannel ``s'``, index ``k+3``

Index ``k`` (0 to 23) is the subcarrier's index within its subchannel, as in
the permutation formula of IEEE Std 802.16-2009, section 8.4.6.1.2.1 (DL
PUSC subcarrier allocation). Within a slot, LLR ``m`` (0 to 5) is bits
``6m+5`` to ``6m``, two's complement, from -31 to +31. A positive LLR favors
bit value 0. The bits of a QAM symbol are numbered as in the plan, section
"Demapping"; LLRs 0 and 1 carry QPSK, LLRs 0 to 3 carry 16-QAM and all six
carry 64-QAM. Unused LLRs are zero, and all six are zero for a subchannel
whose modulation is "none".

With ``llr_ready`` high, the LLRs of a subcarrier leave at most 15 cycles
after its read address issues inside the block. With ``llr_ready`` high and
the LLRs of every earlier symbol gone, the first beat of a symbol leaves at
most 21 cycles after its last FFT beat was taken. ``llr_ready`` low stops
new reads, never a beat already in flight.

Registers
---------

The registers sit in the ``hclk`` domain. The slave has no wait states:
``hreadyout`` is high except in the first cycle of an error response. Only
word transfers (``hsize`` = 2) at word addresses are accepted. Any other
size gets a two-cycle ERROR response and writes nothing. ``hburst`` and
``hprot`` are ignored. Addresses not listed read as zero and ignore writes.
``hrdata`` is zero except in the data phase of a read.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4E44_0100
     - Block identifier and version
   * - 0x004
     - ``STATUS``
     - RO
     - 0x00FF_0000
     - [0] ``PENDING``, [1] ``COMMIT_LOST``, [2] ``FFT_ERROR``, [3] ``SET_WAIT``, [9:8] ``QUEUED``, [23:16] ``SUBFRAME``
   * - 0x008
     - ``STATUS_CLEAR``
     - W1C
     - 
     - [1] clears ``COMMIT_LOST``, [2] ``FFT_ERROR``, [3] ``SET_WAIT``
   * - 0x010
     - ``SET_ZONE``
     - RW
     - 0
     - [4:0] ``PERM_BASE``, [8] ``RENUMBER``, [20:16] ``IDCELL``, [25:24] ``SEGMENT``
   * - 0x014
     - ``SET_RANGE``
     - RW
     - 0
     - [7:0] ``SUBFRAME``, [15:8] ``FIRST``, [23:16] ``LAST``, [24] ``PARITY``
   * - 0x018
     - ``SET_MOD0``
     - RW
     - 0
     - Modulation of subchannels 0 to 15, two bits each, subchannel ``s`` in bits ``2s+1`` to ``2s``
   * - 0x01C
     - ``SET_MOD1``
     - RW
     - 0
     - Modulation of subchannels 16 to 29, subchannel ``s`` in bits ``2s-31`` to ``2s-32``
   * - 0x020
     - ``COMMIT``
     - WO
     - 
     - [0] write 1 to commit the staged set

Bits outside the fields read as zero. ``STATUS_CLEAR`` and ``COMMIT`` read
as zero.

Fields of a parameter set:

.. list-table::
   :header-rows: 1

   * - Field
     - Meaning
   * - ``PERM_BASE``
     - DL_PermBase of the zone, 0 to 31
   * - ``RENUMBER``
     - 0: logical cluster = renumbering sequence of the physical cluster; 1: of (physical cluster + 13 ``PERM_BASE``) mod 60
   * - ``IDCELL``, ``SEGMENT``
     - Seed of the pilot PRBS; ``SEGMENT`` 0 to 2
   * - ``SUBFRAME``
     - Subframe number to which the set applies
   * - ``FIRST``, ``LAST``
     - First and last symbol of that subframe to which the set applies
   * - ``PARITY``
     - Pilot pattern of symbol ``FIRST``: 0 has pilots at cluster positions 4 and 8, 1 at 0 and 12; it alternates from symbol to symbol
   * - modulation
     - 0: QPSK, 1: 16-QAM, 2: 64-QAM, 3: none

``STATUS`` fields:

.. list-table::
   :header-rows: 1

   * - Field
     - Meaning
   * - ``PENDING``
     - A committed set has not yet been taken into the core's queue
   * - ``COMMIT_LOST``
     - A commit was written while ``PENDING`` was high and was ignored (sticky)
   * - ``FFT_ERROR``
     - An input protocol error was seen (sticky)
   * - ``SET_WAIT``
     - A symbol start waited for lack of a covering set (sticky). It is set again while the start still waits, so a clear during a wait does not hold
   * - ``QUEUED``
     - Sets held in the core's queue, 0 to 2
   * - ``SUBFRAME``
     - Number of the subframe of the last bound symbol. It changes when symbol 0 of a subframe is bound, which can wait for a set or a half, and reads 255 after a core reset until then

``QUEUED`` and ``SUBFRAME`` are snapshots taken in the core. They show a
change of the core's values within 12 ``hclk`` cycles. After ``hresetn``
they read their reset values for 7 ``hclk`` cycles and the core's values
from 12 ``hclk`` cycles after the release. The sticky flags are set within four ``hclk`` cycles of
the core event. A flag set and cleared in the same cycle stays set.

Parameter sets
--------------

Software writes ``SET_ZONE``, ``SET_RANGE``, ``SET_MOD0`` and ``SET_MOD1`` and
then writes 1 to ``COMMIT``. The staged registers are copied into a held
copy, ``PENDING`` rises and the core takes the held copy into its queue of
two sets when a place is free. The staged registers may be rewritten at once.
A commit while ``PENDING`` is high is ignored and sets ``COMMIT_LOST``.

The core takes sets in commit order into its queue of two. A set lies
behind a symbol when its subframe number is behind the symbol's (modulo
256, by 1 to 128), or equal with ``LAST`` below the symbol number. It covers
the symbol when its subframe number is equal and the symbol number lies
from ``FIRST`` to ``LAST``. A set that neither lies behind nor covers is
ahead of the symbol.

While beat 0 of a symbol is at the head of the input, every queued set
that lies behind the symbol is removed, whether it is the older or the
newer one, and ``QUEUED`` counts only the sets that remain. Of the
remaining sets the older one that covers the symbol is bound to it. A set
ahead stays queued and does not stop a newer covering set from being bound.
When no queued set covers the symbol, beat 0 waits in the input and
``SET_WAIT`` is set, until a covering set is taken. A set stays queued until
it lies behind a symbol start, so one set serves every symbol of its range.

Because the queue holds two sets, a symbol that finds both queued sets
ahead of it cannot take a covering set, and its beat 0 waits until a core
reset. Software must therefore never have two sets queued that both lie
ahead of the next symbol.

The bound set follows its symbol through every unit. A set committed while
symbols are in flight never changes them.

A symbol uses the pilots of the symbol before it (stored in the other half)
only when all of these hold: it is not the first symbol of a subframe; the
previous symbol was taken completely, with no reset or error since; both
were bound to sets with the same ``PERM_BASE``, ``RENUMBER``, ``IDCELL`` and
``SEGMENT``; their pilot patterns differ. Otherwise it uses its own pilots
alone.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Commit and the core's take in the same ``hclk`` cycle
     - The take completes for the old held copy; the commit is ignored and sets ``COMMIT_LOST``
   * - Write to a staged register and a commit in consecutive cycles
     - The commit copies the value written before it
   * - Two sets covering one symbol
     - The older one is bound
   * - Symbol write and reads of the symbol before it in the other half
     - Independent: data and channel banks take writes on one port and reads on the other, never at one address
   * - Previous-pilot reads and data reads of one half
     - Pilot reads go first; a data read waits one cycle for each
   * - ``llr_ready`` low and previous-pilot reads
     - Pilot reads continue; only data reads stop
   * - ``STATUS_CLEAR`` and a core event on one flag
     - The flag stays set
   * - Release of ``hresetn`` and a core event on ``FFT_ERROR`` or ``SET_WAIT``
     - An event after the release sets its flag. An event up to four ``hclk`` cycles before the release may set it too
   * - Core reset and a core event on ``FFT_ERROR`` or ``SET_WAIT``
     - An event from a beat that reaches the head of the input on the edge at which ``fft_ready`` falls for the reset, or on one of the two edges before it, may be lost. A beat taken into an empty input reaches the head on the edge that takes it. An earlier event sets its flag

Resets
------

``rst_n`` is synchronized to ``clk`` on both edges, in two stages, so the
core enters and leaves reset on clock edges, and needs ``clk`` running to
enter it. On the first edge where the synchronized reset is asserted,
``fft_ready`` and ``llr_valid`` fall, and the rest of the core logic is reset
from the next edge. While the core is in reset and in the first cycle after
it ends, ``fft_ready`` and ``llr_valid`` are low. The core reset alone clears
the parameter queue, every buffer half and every beat in flight, and sets
the input to resynchronize. It leaves the registers and the held copy as
they are. A held copy still pending is taken after the reset, once the
handshake realigns.

``hresetn`` alone restores every register to its reset value and clears
``PENDING``'s view, but not the held copy, the core's queue or any symbol.
Because ``hresetn`` is released synchronously to ``hclk``, as AHB-Lite
states, the slave responds to a transfer in the first cycle after release.
A set pending at the reset is taken by the core at most once: the hclk side
realigns its request with the synchronized acknowledge.

In test mode (``test_mode`` high) the core reset bypasses its synchronizer.

Clock gating
------------

The block stops the clock of its core whenever no beat, parameter set or
LLR is moving, and gates registers inside its units. None of this can be
seen at the ports. ``fft_ready`` and ``llr_valid`` behave cycle for cycle
as they would with the clock running. ``fft_ready`` never waits for
``fft_valid``, so a beat offered to an idle block is taken on the same edge
as to a busy one, and a beat on the LLR link is held until it is taken,
never repeated or withdrawn.

The core sends a snapshot of ``QUEUED`` and ``SUBFRAME`` only when one of
them changes, and every change reaches ``STATUS`` within the times given in
"Registers", also while the core is idle.

Scan
----

``scan_in[15:0]`` and ``scan_out[15:0]`` belong to the top's own chains: 14
on ``clk`` and 2 on ``hclk``. Lane ``i`` has ``scan_in[16+8i+7:16+8i]`` and
the matching ``scan_out``. Each chain holds at most 600 flops. In the
``shift`` mode ``scan_en`` and ``test_mode`` are high and both clocks run at
25 MHz. In functional mode both are low.
