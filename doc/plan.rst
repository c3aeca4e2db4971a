Nutria-DEMOD plan
=================

Nutria-DEMOD is the downlink PUSC subchannel demodulator of an 802.16e
subscriber-station modem. It buffers two symbols of 1024-point FFT output
from two antennas, estimates the channel of every data subcarrier from the
pilots of the current and the previous symbol, and demodulates the 720 data
subcarriers of each symbol in four equalizer lanes, one subcarrier per lane
per cycle. It runs at 115 MHz on IHP SG13G2 and sustains one symbol every
256 cycles, the rate at which the FFT neighbor delivers them. What is seen at
the ports and registers is in doc/interface.rst. This plan is the
specification of everything inside.

Data flow
---------

The FFT beat enters a two-beat input buffer. The control unit binds each
symbol to a parameter set and to a buffer half, checks the link protocol and
passes the beats on. The write path stores data subcarriers and descrambled
pilots in the data banks ``D[a][c]`` (antenna ``a``, column ``c``). The pilot
unit reads the previous symbol's pilots back, interpolates the channel at
every data position and writes it to the channel banks ``H[a][c]`` at the
same address, and estimates the noise variance of the symbol. When the
pilot unit has finished a half, the read sequencer reads it in decoder order,
four subcarriers a beat, one from each column. The crossbar hands column
``c_i`` to lane ``i``. Each lane combines the two antennas, computes the
reciprocal of ``g + sigma^2``, scales and demaps. The LLR stage packs the
four lanes' LLRs into one 144-bit beat and holds a skid buffer for decoder
backpressure. When no beat, set or LLR is moving, an idle gate stops the
clock of the whole core, as "Clock gating" describes.

.. include:: plan/memory.rst

.. include:: plan/pusc.rst

.. include:: plan/pilot.rst

.. include:: plan/lane.rst

.. include:: plan/control.rst

.. include:: plan/gating.rst

Pipeline
--------

Cycle numbers count from the clock edge that registers a read address at
the SRAM pins (address issue).

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - -1
     - read sequencer chooses the beat or a pilot read
   * - 0
     - read address registered at the SRAM pins
   * - 1
     - SRAM access, data 6.62 ns after the edge at the slow corner
   * - 2
     - bank output registers beside the SRAM pins
   * - 3
     - crossbar mux and wire into the lane input register
   * - 4 to 12
     - lane: combine, magnitudes, add noise, normalize, reciprocal, Newton step, scale, demap, saturate
   * - 13
     - LLR stage: skid buffer write
   * - 14
     - LLR stage: output register, the port

Units and their interfaces
--------------------------

All units below run on ``core_clk``, the output of the idle gate, except
``ahb_regs`` on ``hclk`` and the always-on part on ``clk`` that "Clock
gating" lists. A request named "in cycle t" is a combinational output
during cycle ``t``, registered by the unit that takes it at the end of that
cycle.

Control (``param_ctl``, ``fft_in``, ``idle_ctl``, ``reset_sync``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``fft_in`` is the two-beat input buffer with a registered ``fft_ready``.
``idle_ctl`` drives the enable of the idle gate. ``param_ctl`` holds the
queue of two parameter sets, the subframe and symbol numbers, the state of
each buffer half and the protocol checks, and emits the write stream:

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``wr_valid``
     - 1
     - a stored beat this cycle
   * - ``wr_sos``
     - 1
     - it is beat 0 of a bound symbol
   * - ``wr_beat``
     - 8
     - beat number 0 to 255
   * - ``wr_half``
     - 1
     - buffer half being written
   * - ``wr_data``
     - 256
     - FFT words as at the port
   * - ``wr_parity``
     - 1
     - pilot pattern of the symbol, stable from ``wr_sos`` to the next
   * - ``wr_seed``
     - 11
     - PRBS seed of the symbol, stable likewise
   * - ``wr_prev_ok``
     - 1
     - the symbol uses the previous symbol's pilots, stable likewise
   * - ``wr_abort``
     - 1
     - the symbol being written is dropped (protocol error)

For each half ``h`` it holds the bound set, read by the read side:
``half_perm_base[h]`` (5), ``half_renumber[h]`` (1), ``half_mod[h]`` (60,
subchannel ``s`` in bits ``2s+1:2s``). It tells the read sequencer which half
to read next with ``rd_pending`` and ``rd_half``, and takes back:

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - From
     - Meaning
   * - ``pilot_done``
     - 1
     - pilot unit
     - channel and noise of the half being written are complete; the half may be read
   * - ``pp_done``
     - 1
     - pilot unit
     - the previous-pilot reads for the symbol being written are done (also pulsed when it uses none)
   * - ``rd_take``
     - 1
     - read sequencer
     - it starts reading ``rd_half``
   * - ``rd_done``
     - 1
     - read sequencer
     - the last data read of that half has issued

A half becomes free after ``rd_done`` for its symbol and ``pp_done`` of the
symbol after it, or at once when that symbol used no previous pilots.

``reset_sync`` gives two resets from ``rst_n``: ``port_rst_n`` after two
stages, which clears ``fft_ready`` and ``llr_valid``, and ``core_rst_n`` one
stage later, which every other core register and the lanes take. Both assert
and release on clock edges.

Write path and pilot unit (``write_path``, ``pilot_unit``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``write_path`` takes the write stream, classifies the four subcarriers of the
beat with the permutation unit's classifier, and requests bank writes.
``pilot_unit`` descrambles the pilots, reads the previous pilots, writes the
channel banks and gives the noise variance. Their requests to the bank
array, all in cycle t:

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``d_we[a][c]``, ``d_waddr[a][c]``, ``d_wdata[a][c]``
     - 1, 9, 32
     - write data bank ``D[a][c]``
   * - ``h_we[a][c]``, ``h_waddr[a][c]``, ``h_wdata[a][c]``
     - 1, 9, 32
     - write channel bank ``H[a][c]``
   * - ``pp_req``, ``pp_addr[c]``
     - 1, 9
     - read previous pilots from ``D[0][c]`` and ``D[1][c]``; always granted
   * - ``sigma2``, ``sigma2_valid``
     - ``SIGMA_BITS``, 1
     - noise variance of the symbol, valid with ``pilot_done``

A bank address is ``{half, cluster[5:0], row[1:0]}``.

Bank array (``bank_array``, ``sram_2p_512x32``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sixteen SRAM wrappers with their write registers, read address registers and
output registers. A read requested in cycle t by ``rd_en[c]`` and
``rd_addr[c]`` reads ``D[0][c]``, ``D[1][c]``, ``H[0][c]`` and ``H[1][c]`` at
that address; the output registers ``q_d0[c]``, ``q_d1[c]``, ``q_h0[c]``,
``q_h1[c]`` hold the words from cycle t+3 until the column's next read. A
write requested in cycle t is registered at the pins at the end of cycle t
and written at the end of cycle t+1.

Read sequencer, crossbar and LLR stage (``read_seq``, ``read_xbar``, ``llr_out``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``read_seq`` grants every ``pp_req`` and otherwise issues the next data beat
of the half being read when ``llr_out`` has a free place for every beat in
flight. It takes the addresses, selects and subchannels from the permutation
unit's read generator, and passes along the pipeline to cycle 3 the selects,
each slot's modulation, the half's noise variance and the first and last
flags. It counts the data beats issued and not yet credited by
``llr_out``, and ``in_flight`` tells the idle control that the count is not
zero. ``read_xbar`` drives lane ``i`` from column ``c_i`` in cycle 3.
``llr_out`` takes the lanes' outputs, the flags delayed to match, and holds
16 beats.

Permutation unit (``perm_unit``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two parts. The classifier is combinational: from a beat number and a pilot
pattern it gives, for each of the four subcarriers, its kind (unused, data,
pilot), physical cluster, position in the cluster (0 to 13), row and column.
The read generator steps through the 180 beats of a symbol for a given
``PERM_BASE`` and renumbering rule: on ``rd_start`` it loads them, and on each
``rd_advance`` it moves to the next beat. Its registered outputs give, for
the current beat, ``{cluster, row}`` for each column, the column ``c_i`` and
subchannel of each slot, and the first and last flags. A third part maps a
cluster pair and a pilot pattern to the four row-3 addresses and tells which
pilot lies in which column.

Equalizer lane (``eq_lane``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Meaning
   * - ``in_valid``
     - 1
     - a subcarrier this cycle (cycle 3)
   * - ``in_mod``
     - 2
     - modulation code
   * - ``in_y0``, ``in_y1``
     - 32
     - received sample of antenna 0 and 1, real part in bits 15:0
   * - ``in_h0``, ``in_h1``
     - 32
     - channel estimate of antenna 0 and 1, same format
   * - ``in_sigma2``
     - ``SIGMA_BITS``
     - noise variance at the lane's scale
   * - ``out_valid``, ``out_llr``
     - 1, 36
     - LLRs 0 to 5 of the subcarrier, registered, ``LANE_DEPTH`` edges after the input register
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 1, 1, 8, 8
     - scan, with ``test_mode`` also at the test enable of the lane's clock gates

.. include:: plan/size.rst

.. include:: plan/floorplan.rst

.. include:: plan/scan.rst

.. include:: plan/spares.rst

.. include:: plan/verification.rst
