Memory organization
-------------------

Two symbols of FFT output and two of channel estimates are held in sixteen
512 x 32 two-port SRAMs. The data banks ``D[a][c]`` and the channel banks
``H[a][c]`` are indexed by antenna ``a`` (0, 1) and column ``c`` (0 to 3).
Port A writes and port B reads. A word holds one complex sample (real part
in bits 15 to 0) or one channel estimate in the same format. Guard and DC
subcarriers are not stored.

Every bank uses the same address format:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Values
   * - 8
     - buffer half
     - 0, 1
   * - 7 to 2
     - physical cluster
     - 0 to 59
   * - 1 to 0
     - row
     - 0 to 2 data, 3 pilots

The channel banks take the same address as the data banks, so one address
and one column select per lane serve ``D[0]``, ``D[1]``, ``H[0]`` and
``H[1]``.

Data placement
~~~~~~~~~~~~~~

The 12 data subcarriers of a cluster are numbered by their data index ``j``
(0 to 11), in ascending position with the two pilots left out. Data index
``j`` is stored in column ``j mod 4`` and row ``j div 4``. An FFT beat
writes both antennas of a subcarrier to the same column, one in ``D[0]`` and
one in ``D[1]``.

Pilot placement
~~~~~~~~~~~~~~~

Row 3 of a cluster holds its two pilots, already descrambled. A pilot is
written in the lowest column that its FFT beat leaves free after the beat's
data are placed. When a beat carries two pilots, the lower subcarrier takes
the lower free column. Beat 26 with pattern 1 is an example. It carries
cluster 0 positions 12 and 13 and cluster 1 positions 0 and 1:

.. list-table::
   :header-rows: 1

   * - Subcarrier
     - Content
     - Row
     - Column
   * - 104
     - cluster 0 pilot (position 12)
     - 3
     - 1
   * - 105
     - cluster 0 data ``j`` = 11
     - 2
     - 3
   * - 106
     - cluster 1 pilot (position 0)
     - 3
     - 2
   * - 107
     - cluster 1 data ``j`` = 0
     - 0
     - 0

A cluster starts two subcarriers further along the four-subcarrier beat grid
than the cluster before it, and the upper half (clusters 30 to 59) is moved
by one more subcarrier because of DC. The pilot columns therefore depend
only on the half, the parity of the cluster and the pilot pattern:

.. list-table::
   :header-rows: 1

   * - Pattern
     - Half
     - Even cluster, lower and upper pilot
     - Odd cluster, lower and upper pilot
   * - 0 (positions 4, 8)
     - 0 to 29
     - 3, 2
     - 1, 0
   * - 0 (positions 4, 8)
     - 30 to 59
     - 2, 1
     - 0, 3
   * - 1 (positions 0, 12)
     - 0 to 29
     - 3, 1
     - 2, 0
   * - 1 (positions 0, 12)
     - 30 to 59
     - 2, 0
     - 1, 3

The four pilots of the cluster pair ``(2m, 2m+1)`` fill the four columns,
so one read cycle fetches a pair for both antennas.

Words used
~~~~~~~~~~

Per half and per bank, the address space has 256 words. Of these, 180 hold
data and 30 hold pilots for either pattern. The pilots spread evenly over
the columns. The other 46 words (row 3 without a pilot and clusters 60 to
63) are never written or read. Over both halves a bank thus holds 360 data
words and 60 pilot words of its 512.

Layout proofs
~~~~~~~~~~~~~

The layout and the read order are checked exhaustively by
``model/layout_proofs.py`` against the PUSC model in ``model/pusc.py``. It
runs every ``PERM_BASE`` (0 to 31), both renumbering rules and both pilot
patterns, 128 cases, in about two seconds. The write side builds the bank
contents of a whole symbol from the classifier rules. The read side takes
the 180 beats of the read generator and checks each slot against a map
built in the transmit direction (physical cluster to logical cluster by the
renumbering sequence, then data subcarrier ``d`` of the major group to
``(k, s)`` by searching the allocation formula).

.. list-table:: ``python3 model/layout_proofs.py``
   :header-rows: 1

   * - No.
     - Property
     - Result
   * - 1
     - No bank is written twice in one FFT beat
     - pass, 128 cases
   * - 2
     - No column is read twice in one read beat
     - pass, 128 cases
   * - 3
     - The four previous pilots of every cluster pair lie in four different columns, and each column holds the pilot that the pilot map names
     - pass, 128 cases
   * - 4
     - Every data subcarrier is read exactly once in 180 beats, each slot in the order of the LLR beat reads the word that ``subcarrier(k, s)`` puts there
     - pass, 128 cases
   * - 5
     - The pilots of a cluster lie in different columns, and no bank word is written twice in a symbol
     - pass, 128 cases

Each property was also seen to fail. The option ``--wrong-layout NAME``
breaks the layout or the order on purpose, and the script then exits with
status 1 and prints the first failing cases:

.. list-table::
   :header-rows: 1

   * - ``NAME``
     - Change
     - Properties that fail
   * - ``data-column-mod3``
     - data in column ``j mod 3``
     - 1, 2, 3, 4, 5
   * - ``pilot-column0``
     - every pilot in column 0
     - 1, 3, 5
   * - ``pilot-row2``
     - pilots in row 2
     - 3, 4, 5
   * - ``read-offset2``
     - second slot of a subchannel at ``k+2``
     - 2, 4
   * - ``partner-next``
     - partner ``s+1`` in six-subchannel groups
     - 2, 4

For example, ``--wrong-layout pilot-column0`` reports
``perm_base 0 renumber 0 parity 0: beat 24 writes columns [0, 0, 1, 2]``.
