Permutation
-----------

The permutation unit implements the downlink PUSC allocation of the 1024-point
FFT as IEEE Std 802.16-2009 defines it in section 8.4.6.1.2.1 (DL PUSC
subcarrier allocation) and its parameter table for the 1024 FFT. The
write side uses it to place every FFT beat in the banks, the read side to
read a symbol in decoder order, and the pilot unit to find the previous
symbol's pilots. ``model/pusc.py`` is the reference model of everything
below.

Subcarriers and clusters
~~~~~~~~~~~~~~~~~~~~~~~~

Subcarriers 0 to 91 and 933 to 1023 are guard, and 512 is DC. The other 840
are numbered ``u`` = 0 to 839 in ascending order, skipping DC. The physical
cluster is ``u div 14`` (60 clusters) and the position within it is
``u mod 14``. Pilot pattern 0 (even symbols) has its pilots at positions 4
and 8, pattern 1 (odd symbols) at positions 0 and 12. The data index ``j``
numbers the other 12 positions in ascending order.

Renumbering
~~~~~~~~~~~

The renumbering sequence for the 1024 FFT is:

``6, 48, 37, 21, 31, 40, 42, 56, 32, 47, 30, 33, 54, 18, 10, 15, 50, 51,
58, 46, 23, 45, 16, 57, 39, 35, 7, 55, 25, 59, 53, 11, 22, 38, 28, 19, 17,
3, 27, 12, 29, 26, 5, 41, 49, 44, 9, 8, 1, 13, 36, 14, 43, 2, 20, 24, 52,
4, 34, 0``

With ``RENUMBER`` = 0 the logical cluster is
``RenumberingSequence[physical]``. With ``RENUMBER`` = 1 it is
``RenumberingSequence[(physical + 13 DL_PermBase) mod 60]``. The read side
goes the other way, so it holds the inverse sequence as a 60-entry table and
subtracts ``13 DL_PermBase mod 60`` for rule 1.

Subchannels
~~~~~~~~~~~

The logical clusters form six major groups:

.. list-table::
   :header-rows: 1

   * - Group
     - Logical clusters
     - Subchannels
     - Base sequence
   * - 0
     - 0 to 11
     - 0 to 5
     - PermutationBase6
   * - 1
     - 12 to 19
     - 6 to 9
     - PermutationBase4
   * - 2
     - 20 to 31
     - 10 to 15
     - PermutationBase6
   * - 3
     - 32 to 39
     - 16 to 19
     - PermutationBase4
   * - 4
     - 40 to 51
     - 20 to 25
     - PermutationBase6
   * - 5
     - 52 to 59
     - 26 to 29
     - PermutationBase4

PermutationBase6 is 3, 2, 0, 4, 5, 1 and PermutationBase4 is 3, 0, 2, 1.
In a group of ``N`` subchannels whose first logical cluster is ``L0``, the
data subcarriers are numbered ``d = 12 (L - L0) + j``. Index ``k`` (0 to 23)
of subchannel ``s`` of the group (0 to ``N-1``) is data subcarrier

``subcarrier(k, s) = N n_k + (p_s[n_k mod N] + DL_PermBase) mod N``

where ``n_k = (k + 13 s) mod 24`` and ``p_s`` is the base sequence rotated
left ``s`` times.

The read order over these subcarriers is the order of the LLR beat in
doc/interface.rst. It reads subchannel pairs of one group, and
the four slots of a beat are ``(s, k)``, ``(s, k+3)``, ``(s', k)`` and
``(s', k+3)``.

Classifier (``perm_classify``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The classifier is combinational and the write path instantiates it. From a
beat number and a pilot pattern it gives the kind, cluster, position, row
and column of each of the four subcarriers of the beat, with the placement
rules of section "Memory organization". Slot ``t`` is subcarrier ``4b+t``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``beat``
     - in
     - 8
     - FFT beat ``b``
   * - ``parity``
     - in
     - 1
     - pilot pattern
   * - ``kind``
     - out
     - 8
     - slot ``t`` in bits ``2t+1:2t``: 0 unused (guard, DC), 1 data, 2 pilot
   * - ``cluster``
     - out
     - 24
     - physical cluster, bits ``6t+5:6t``
   * - ``pos``
     - out
     - 16
     - position in the cluster (0 to 13), bits ``4t+3:4t``
   * - ``row``
     - out
     - 8
     - ``j div 4`` for data, 3 for a pilot, bits ``2t+1:2t``
   * - ``col``
     - out
     - 8
     - bank column, bits ``2t+1:2t``

Every field of an unused slot is zero. Seven beats span exactly two
clusters, so the classifier divides the beat's offset within its half by
seven in four compare-and-subtract steps and finds each slot's cluster and
position from the remainder. A pilot's column comes from a priority search
over the columns that the beat's data leave free.

Read generator (``perm_read_gen``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The read generator steps through the 180 beats of a symbol. ``start`` loads
``perm_base`` and ``renumber`` and restarts the sequence, even in mid
symbol. ``valid`` rises on the third clock edge after the edge that takes
``start``. Each cycle with ``advance`` high moves to the next beat, so
``advance`` may stay high and the generator gives one beat per cycle.
``valid`` falls once the 180th beat has been advanced past.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - core clock and reset
   * - ``start``
     - in
     - 1
     - pulse, starts a symbol
   * - ``perm_base``
     - in
     - 5
     - ``PERM_BASE`` of the half, taken with ``start``
   * - ``renumber``
     - in
     - 1
     - ``RENUMBER`` of the half, taken with ``start``
   * - ``advance``
     - in
     - 1
     - the current beat is used
   * - ``valid``
     - out
     - 1
     - the outputs hold a beat
   * - ``rd_addr``
     - out
     - 32
     - column ``c`` in bits ``8c+7:8c``: ``{cluster[5:0], row[1:0]}``
   * - ``rd_sel``
     - out
     - 8
     - slot ``i`` in bits ``2i+1:2i``: column ``c_i``
   * - ``rd_subch``
     - out
     - 20
     - slot ``i`` in bits ``5i+4:5i``: subchannel 0 to 29
   * - ``first``, ``last``
     - out
     - 1, 1
     - first and 180th beat of the symbol

All outputs come from registers and are zero after reset. The address
outputs load only with a beat and keep their value while ``valid`` is low. The four slots of
a beat always read four different columns, so ``rd_sel`` is a permutation
and every column of ``rd_addr`` is used.

The generator is a three-stage pipeline behind a set of beat counters
(group, pair, ``k``). A stage loads when it is empty or when the stage after
it moves, so the pipeline fills after ``start`` without ``advance`` and
holds its beats while ``advance`` is low.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - 1
     - ``n_k`` of each slot from ``k`` and ``13 s mod 24`` (a six-entry table), one conditional subtraction of 24
   * - 2
     - ``n_k mod N``, the rotated base sequence, ``DL_PermBase mod N``, the logical cluster and the row and column of ``j``
   * - 3
     - physical cluster from the inverse table and rotation, addresses sorted by column

No step divides. Residues by 6, 4, 24 and 60 are taken by a few
compare-and-subtract steps on narrow values, and ``DL_PermBase mod 6`` and
``13 DL_PermBase mod 60`` are registered one cycle after ``start``, before
the first beat needs them. For groups of six, ``d div 12`` is ``n_k div 2``
and ``j`` is the base term plus 6 for odd ``n_k``. For groups of four,
``d div 12`` is ``n_k div 3``, the row is ``n_k mod 3`` and the column is the
base term itself.

``perm_unit`` is the unit seen by the read sequencer. It has the ports of
the read generator and contains only that generator, because the
classifier and the pilot map sit with their users.

Pilot map (``perm_pilot_map``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pilot map is combinational and the pilot unit instantiates it to read
the previous symbol's pilots of the cluster pair ``(2m, 2m+1)`` in one
cycle. It follows the pilot column table of section "Memory organization".

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``pair``
     - in
     - 5
     - ``m``, 0 to 29
   * - ``parity``
     - in
     - 1
     - pilot pattern of the symbol that wrote the pilots
   * - ``pp_cluster``
     - out
     - 24
     - column ``c`` in bits ``6c+5:6c``: the cluster whose pilot lies in row 3 of column ``c``
   * - ``pp_which``
     - out
     - 8
     - column ``c`` in bits ``2c+1:2c``: bit 1 set for cluster ``2m+1``, bit 0 set for the upper pilot

Verification
~~~~~~~~~~~~

The unit testbench ``tests/perm/perm_tb.sv`` (file list
``tests/perm/perm.f``, run from the repository root) compares the RTL with
vectors that ``tests/perm/gen_vectors.py`` writes from the model into
``tests/cases/perm/``:

.. list-table::
   :header-rows: 1

   * - Part
     - Stimulus
     - Checks
   * - ``perm_classify``
     - all 256 beats, both patterns
     - 512
   * - ``perm_pilot_map``
     - all 30 pairs, both patterns
     - 60
   * - ``perm_unit``
     - all 64 zone settings with ``advance`` always high, 14 with 40% random gaps, a restart after 61 beats
     - about 16,000

It also checks that no output is unknown after reset, and that ``valid``
rises within four cycles of ``start``, stays high through the 180 beats and
is low two cycles after the last. It passes
in the four-state simulator and in a Verilator build, and a vector changed
by hand in each of the three files was reported as a mismatch.

A trial synthesis at the slow corner (1.08 V, 125 C) with an 8.695 ns
clock gave 1,713 cells, 166 of them registers, for ``perm_unit``, with
3.3 ns of slack estimated. The classifier between input and output
registers gave 247 cells and met the clock. Synthesis traded its spare
time for area there, and a build for speed had about 4.8 ns of slack. These
are estimates before placement.
