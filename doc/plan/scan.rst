Scan
----

Both levels use full scan with muxed-D scan flops. Every flop that synthesis
maps becomes its scan twin (``sg13g2_sdfrbpq_1``, ``sg13g2_sdfrbp_1`` and
their x2 forms) in the floorplan stage, so the outline is sized with the
scan flops in it. The chains are stitched in the placement stage, on the
database of the first global placement, so that their order follows the
placement (``flow/scan_stitch.tcl``). The SRAMs are not scanned, and the top
does not scan into the lanes: each lane has its own chains.

Chains
~~~~~~

A chain holds flops of one clock root. The root of a flop is found by
tracing its clock pin back through buffers, inverters and clock gates to a
port. The nearest clock gate on that trace names the flop's tree, and a
flop with no gate on the trace belongs to the tree of the root itself. The
interface fixes how many chains each root gets, and the flops of a root are
shared out over them in lengths that differ by at most one.

.. list-table:: Chains at the first synthesis
   :header-rows: 1

   * - Level
     - Root
     - Ports
     - Flops
     - Chains
     - Length
   * - lane
     - ``clk``
     - ``scan_in[7:0]``, ``scan_out[7:0]``
     - 921
     - 8
     - 115 to 116
   * - top
     - ``clk``
     - ``[13:0]``
     - 6,976
     - 14
     - 498 to 499
   * - top
     - ``hclk``
     - ``[15:14]``
     - 237
     - 2
     - 118 to 119
   * - top, lane ``i``
     - ``clk``
     - ``[16+8i+7:16+8i]``
     - 921
     - 8
     - 115 to 116

The top's ports of lane ``i`` run straight to that lane's ports. The whole
block therefore has 48 chains and 10,897 flops, and the longest chain sets a
full load at 499 shift cycles (20 us at 25 MHz). The clock gating of
release 1.1 adds nine flops at the top (``idle_ctl`` and the bank array's
four load flags), which gives 6,985 on ``clk``, still 498 to 499 a chain,
and 10,906 in the block. A lane keeps its 921. The limit of 600 flops a
chain leaves room for 8,400 flops on ``clk`` at the top, 1,200 on ``hclk``
and 4,800 in a lane.

Order
~~~~~

The flops of a root are put in one order, which is then cut into the
chains. The flops of one tree stay together, and the trees follow each
other along a Hilbert curve over their centres. Within a tree we try two
orders and keep the one with the shorter Manhattan length:

- a serpentine over bands of 1, 2, 4, 8, 16 or 32 rows;
- a Hilbert curve over the flops' extent.

At the top the flops crowd into the south strip and the two channels, with
a few strung along the gaps between macros, and the serpentine pays a full
die width for each band that crosses those gaps. At release 1.0, with one
tree a root, the Hilbert curve won at both levels. Each chain then runs
from the end nearer its ``scan_in`` pin.

.. list-table:: Chain wire by Manhattan estimate, after global placement, release 1.0
   :header-rows: 1

   * - Level
     - Serpentine, best band
     - Hilbert curve
     - Total with port hops
   * - lane
     - 19.3 mm (8 rows)
     - 17.9 mm
     - 24.7 mm
   * - top, ``clk``
     - 222.3 mm (16 rows)
     - 145.2 mm
     - 212.1 mm (both roots)

The rest of the total is the hops from the ports to the chain ends, 67 mm
at the top, because every chain starts and ends on the west edge and some
of them cover the east end.

From release 1.1 a tree holds several clock gates, and a step from one
gate's flops to another's has no common clock path below the gates, so the
derates ask hold cells of it. Within a tree the flops are therefore ordered
in tiles along a Hilbert curve, and in each tile the flops of one gate
follow each other. The LLR stage at the top interleaves the bits of its 15
gated entries, so tiles of about 50 um held about one flop of each entry,
and in release 1.2 the chains stepped between entries 1,049 times in 2,188
entry flops. From release 1.3 the top's tiles are about 100 um (a grid of
32 over the tree's extent), and the lane's stay about 50 um. The stitch
runs before the clock tree, so it cannot order the steps by the branches'
latencies, and lockup latches (29 to 31 um2 each) are kept for changes of
tree, where they pay.

Lockup latches
~~~~~~~~~~~~~~

Each range of ports takes one root, but from release 1.1 a chain passes
through several trees: the idle gate's, those of the unit gates below it
and, at the top, those of the gates and flops on the ungated ``clk``. The
stitcher places a lockup latch wherever a chain passes from one tree to
another: an ``sg13g2_dllrq_1`` with ``RESET_B`` on its own tie-high cell and
``GATE_N`` on the launching flop's clock. Data launched on a rising edge is
held until the falling edge, so the next tree may be up to half a shift
period late. Because the flops of a tree stay together, a chain that holds
``n`` trees gets ``n - 1`` latches. The latch passes the bit on within the
same shift cycle, so the chain lengths do not change. A range with several
roots, for a block with a small second clock, is ordered root by root and
gets a latch at each change of root in the same way.

We checked this on a lane copy with a second clock port that took the
flops of the east half. One latch was placed. With the second clock 10 ns
late, the shift check passed with the latch and failed without it: the
chain lost one bit, and its pattern came out after 114 shifts instead of 115.

Synchronizers
~~~~~~~~~~~~~

A chain never ends on the first stage of a synchronizer, because its
``scan_out`` port would carry the metastable node out of the block. A flop
counts as a first stage when its data input comes, through buffers only,
from an asynchronous input (``rst_n``) or from a flop on another root. At the
top this finds seven: ``u_reset_sync.stage[0]`` and the six ``meta`` flops
of the ``sync_bit`` instances. Where a chain would end on one, the last flop
that is not a first stage is moved to the end.

Scan enable and test mode
~~~~~~~~~~~~~~~~~~~~~~~~~

- ``SCE`` of every scan flop joins ``scan_en`` at the flop replacement. The
  placement buffers the net into a tree under the library's fanout limit
  of 8. The stitcher fails if any scan flop's ``SCE`` does not reach the
  ``scan_en`` port through buffers alone.
- The tree that global placement and repair leave is deeper than a fanout
  of 8 needs, because timing-driven placement strings buffers along the
  net. After the placement stage it is up to 10 cells deep in the lane and
  28 at the top (17 on average, against 5 for a balanced tree of 7,213
  sinks). Its delay is left to the shift-mode timing.
- ``test_mode`` bypasses the core reset synchronizer, so ``rst_n`` reaches
  the core directly while shifting, and the synchronizer's unknown start
  state never resets a chain. Every ``clock_gate`` instance takes
  ``test_mode`` at its test enable (``SCE`` of ``sg13g2_slgcp_1``), so
  every gated clock runs in shift and in capture, whatever the gate's
  enable. The stitcher skips the gates, whose ``SCE`` is that test enable
  and not a scan enable.
- In the ``shift`` mode ``scan_en`` and ``test_mode`` are high and both
  clocks run at 25 MHz.

Shift check
~~~~~~~~~~~

The shift check simulates each level's netlist, written from the stitched
database, with the PDK's cell models and without timing. It holds
``scan_en``, ``test_mode``, ``rst_n`` and ``hresetn`` high and every
functional input low, and runs both clocks at 25 MHz in phase. Every chain gets its own random bits for as many
cycles as the longest chain plus 256. Inputs change and outputs are sampled
on the falling edge. From cycle ``L`` on, where ``L`` is the chain's length
in the chain list, each output bit must equal the input bit of ``L`` cycles
before, and an unknown counts as wrong. Every flop of a chain thus carries
both values and both transitions.

The testbench prints one line per chain and a closing line ``N passed, M
failed``, and fails the run on any broken chain or on a port without a
chain. For a broken chain it also reports after how many shifts the pattern
does come out, if it ever does, which tells a lost or an extra flop from a
cut.

In zero delay the simulator shifted a bit correctly between two flops with
nine buffers between their clocks, so the check also holds for netlists
with a clock tree.

.. list-table:: Shift check runs
   :header-rows: 1

   * - Netlist
     - Chains
     - Flops
     - Cycles
     - Result
   * - lane, stitched after global placement
     - 8
     - 921
     - 372
     - 8 passed, 0 failed
   * - the same lane after a trial clock tree (four buffer levels)
     - 8
     - 921
     - 372
     - 8 passed, 0 failed
   * - top with four lanes, stitched after global placement
     - 48
     - 10,897
     - 755
     - 48 passed, 0 failed
   * - lane with chain 3 cut at flop 50 (``SCD`` tied low)
     - 8
     - 921
     - 372
     - 7 passed, 1 failed, 113 of 257 bits wrong on chain 3

The check shows that every chain is connected in the order and length of
the chain list, between the right pair of ports, and that the shift mode
keeps every flop out of reset. It does not show hold in the shift mode,
which timing sign-off checks with the ``shift`` constraints, nor anything of
capture or fault coverage.

``make lane-scan-shift`` and ``make demod-scan-shift`` run the check on the
database named by ``SCAN_STAGE`` (``5_place`` unless set), and ``make
lane-scan-shift-cut`` repeats the cut-chain run, which must fail on chain 3
alone. The tools that run these steps are listed in ``tools/``.
