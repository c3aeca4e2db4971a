Spare cells and tie cells
-------------------------

From release 1.2 both levels carry spare cells, so that a later functional
change can be made in the metal and via layers alone. Such a change must
find every cell it needs already in the layout, its hold and repair buffers
and antenna diodes included, because the base layers allow no cell to be
added, removed or moved, fill included.

Clusters
~~~~~~~~

Spares stand in clusters. Each cluster holds what a small change needs: a
register bit with its next-state logic, a mux ahead of an existing
register, an inverted or qualified condition, and the cells that repair the
result.

.. list-table::
   :header-rows: 1

   * - Cells
     - Cell
     - Count
     - Connection
   * - ``dff``
     - ``sg13g2_sdfrbpq_1``, the design's scan flop
     - 2
     - clock and reset of the cluster's domain, ``SCE`` on the ``scan_en`` tree, in a scan chain; ``D`` tied low
   * - ``mux2``
     - ``sg13g2_mux2_1``
     - 2
     - inputs tied low
   * - ``nand2``, ``nor2``
     - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 4 each
     - inputs tied low
   * - ``aoi21``
     - ``sg13g2_a21oi_1``
     - 2
     - inputs tied low
   * - ``xor2``
     - ``sg13g2_xor2_1``
     - 2
     - inputs tied low
   * - ``inv``
     - ``sg13g2_inv_1``
     - 4
     - input tied low
   * - ``buf``
     - ``sg13g2_buf_2``
     - 2
     - input tied low
   * - ``dlygate``
     - ``sg13g2_dlygate4sd3_1``, for hold
     - 2
     - input tied low
   * - ``diode``
     - ``sg13g2_antennanp``
     - 2
     - tied low
   * - ``icg``
     - ``sg13g2_slgcp_1``, the design's clock gate
     - 1
     - clock of the cluster's domain; ``GATE`` and ``SCE`` tied low, output open
   * - ``tie``
     - ``sg13g2_tielo``
     - 1
     - drives every tied input of the cluster

A cluster holds 28 cells and 389 um2. Outputs are open, except the flops'
``Q``, which carries the scan chain. Spare flops and the spare gate are
real sinks of their domain's clock tree: the cluster nearest the middle of
``ahb_regs`` takes ``hclk``, and every other cluster the core tree below
the idle gate (``clk`` in a lane). A later change then rewires only a
flop's ``D`` and ``Q`` or a gate's enable and output, and no clock, reset
or scan-enable net takes a new load.

Names follow ``spare_c<cluster>_<cell>_<n>``, for example
``spare_c3_nand2_1``, and the cluster's tie is ``spare_c<cluster>_tie_0``.

Placement
~~~~~~~~~

Every functional register must lie within 250 um of a full cluster in a
lane and within 400 um at the top, by Manhattan distance from the
register's centre to the cluster's. The clusters are placed after global
placement, where the registers already stand near their logic. A first
centre is the register nearest the middle of the core. A centre is then
added at the register farthest from every centre, and all centres move to
the Manhattan middle of the registers nearest to them, until every register
lies within 220 um of a centre in the lane and 380 um at the top. The
margins of 30 and 20 um cover legalization and the small moves of later
stages. Centres are registers, so each cluster lies in the rows among the
logic that it serves.

The cells of a cluster are put at its centre and legalized with the rest of
the design, then set FIXED. Combinational spares and the tie are also
``dont_touch``. Spare flops are not, since the tree builder stops at a
``dont_touch`` flop, and the clock gate is not, for the same reason.

The clusters come to 1% to 2% of the lane's cells at synthesis and 1% to
3% of the top's, counted against the netlist of synthesis of the same
build. The top's bound is wider because its registers lie in bands over
3.25 mm: the south strip, the channels on either side of each SRAM row and
the columns at the west and east ends. In release 1.2, 24 clusters (672
cells, 2.43% of 27,666) left one register at 404.3 um, and the one
placement that reached every register on the legalized clusters took 25
(2.53%). The reach is what a metal-only change needs, so the reach is kept
and the share follows from it: 3% is that placement with one cluster of
margin. The floorplan check fails a share outside the level's bounds.

The centres are registers, but the check measures from the centre of a
cluster's legalized box, which can settle 20 um or more from its register.
So from release 1.3 the place stage measures the reach again on the
legalized boxes, from the registers where they then stand, and adds a
cluster at the farthest register while any lies beyond the cover (220 um
in the lane, 380 um at the top). In release 1.4 the top placed 29 clusters,
which left every register within 371 um on their legalized boxes, and the
lane's 7 within 216 um, so none was added there. In a draw of release 1.3
the top placed 25 and added two.

Tie cells
~~~~~~~~~

A tied input takes its constant from a tie cell, never from a supply rail.
Synthesis drives all tied pins of a level from one ``sg13g2_tiehi`` and one
``sg13g2_tielo`` through buffer trees. The place stage replaces each tree by
shared tie cells:

- a tie serves the tied pins of one macro, of the cells of one row, or of
  one spare cluster;
- at most 48 pins (a cluster's own tie takes 46);
- in a row, at most 300 um of row in a lane and 100 um at the top; at an
  SRAM, one bit's five tied pins, about 7 um of its edge.

The rows are where the reset pins of the flops without a reset are tied
high (875 in a lane, 6,573 at the top). An SRAM ties 256 pins, most of them
five to a bit among its data pins. A tie net that ran along the whole edge
left the detailed router unable to reach every pin, and ties of 300 um in
the top's rows raised the global route's overflow in the channels, which
are crowded from east to west. Short tie nets also keep crosstalk off the
reset pins.

The place stage shares the ties, and the clock tree stage shares them again
once its moves have taken cells into other rows. The later repairs still
move a tied cell by up to three rows either way, so a row tie's loads must
lie within seven adjacent rows (26.46 um). The ECO's legalizations are the
last, so the ECO splits a row tie whose loads they spread further: the
largest band of loads keeps the tie, and each other band gets its own.
Sign-off's timer skips constant
nets, so the rules report counts the pins and the routed wire of every tie
cell, against 48 pins and 400 um, and checks that its loads belong to one
macro, those seven rows or one cluster.

Area
~~~~

The lane's outline goal allows 140 rows, 391,693 um2, and 58% of that is
227,182 um2 of cells. Release 1.1 used 229,900 um2. The lane's single tie
and its buffer tree (1,100 um2) became 238 ties (1,727 um2), and the spares
add 3,121 um2, so the lane would need about 6,800 um2 less of everything
else. Its logic is almost all of the smallest drive, so
downsizing finds little, and its buffers answer the fanout limit, hold at
the fast corner and the ports. The attempts and the figures are in
runs/release_1_2.rst, "Area".

At the top the 4,096 ties of the SRAMs' pins and the tree behind the rows'
reset ties (42,170 um2 together at release 1.1) became shared ties (29,147
um2), and the spares add 11,313 um2. Neither level reached its target in
release 1.2 (59.7% in the lane and 53.2% at the top). Release 1.3 took the
repair pools and the lane's logic at their causes and holds 57.9% and
50.7% with its spares (runs/release_1_3.rst).
