Repair pools
============

Release 1.2 missed its utilization at both levels, and most of what the
flow adds after synthesis is repair. Before changing the flow for release
1.3 we split each level's repair cells by cause with ``make
repair-pools`` (scripts/repair_pools.tcl) on release 1.2, rebuilt from a
clean archive of f23440e. Both final DEFs matched the release's SHA-256
sums. The split reads each cell's cause from the name that its repair
gives it:

- ``hold#`` is hold repair. A hold cell whose loads, followed through
  buffers and other hold cells, end only at scan data pins (``SCD``), scan
  inputs of the lanes or ``scan_out`` ports serves a shift path.
- ``rebuffer#`` cells are numbered from the counter that every repair
  shares. Those with numbers below the first cell of any later repair come
  from the global placer's own repair, and they match the placed database
  exactly. The others come from setup repair.
- ``fanout#`` and ``scan_enable_buffer#`` are fanout, ``load_slew#`` and
  ``max_cap#`` slew and capacitance, ``remap#`` the cones that setup repair
  rebuilt, and ``input#``, ``output#``, ``port_buffer_*``, ``port_diode_*``
  and ``ANTENNA_*`` the ports and antennas.

A cell of no known cause fails the run. ``make repair-pools-bad`` renames
one fanout buffer and must fail, as must a missing layout and a file that
is no database.

Release 1.2
-----------

.. list-table:: Repair cells by cause, release 1.2
   :header-rows: 1

   * - Cause
     - Lane cells
     - Lane um2
     - Top cells
     - Top um2
   * - hold, functional paths
     - 352
     - 2,651
     - 5,268
     - 43,384
   * - hold, scan shift paths
     - 6
     - 44
     - 1,895
     - 14,051
   * - hold, both
     - 0
     - 0
     - 44
     - 325
   * - fanout
     - 397
     - 2,939
     - 649
     - 5,258
   * - slew and capacitance
     - 5
     - 109
     - 863
     - 8,573
   * - global placement's buffering
     - 1,309
     - 8,671
     - 4,486
     - 34,452
   * - setup, buffers
     - 0
     - 0
     - 2,917
     - 24,995
   * - setup, rebuilt logic
     - 152
     - 1,584
     - 1,809
     - 18,164
   * - port buffers and diodes
     - 369
     - 2,373
     - 589
     - 4,269
   * - total
     - 2,590
     - 18,371
     - 18,520
     - 153,471

The area report's "repair buffers" (14,524 um2 in the lane and 132,424
um2 at the top) are the buffers and inverters of this table. The rebuilt
logic is counted as logic there.

The largest pools at the top, by the ends that they serve:

- hold on ``u_fft_in.g_slot[*].stored[*]/D``, the FFT input registers,
  2,796 cells (24,422 um2), and on ``u_param_ctl.wr_data[*]/D``, 1,632
  cells (12,465 um2). Both are paths from the top's inputs.
- hold on the shift paths into ``u_llr_out.g_entry[*].stored[*]``, 1,122
  cells (8,263 um2), where the chains step between the LLR stage's gated
  entries.
- the placer's buffering, 3,053 of its 4,486 cells on nets of more than
  8 loads, the scan enable alone 1,072.
- setup buffers on ``u_write_path.beat_data[*]`` and the scan enable.

In the lane 78 of the hold cells stand before ``sigma2[*]``, and every
functional hold end is a register behind a crossbar input. The lane's
fanout repair served 319 nets, 187 of them with more than 8 loads and 109
with more than 16 (runs/lane_fanout_nets_1_2.txt, the whole list). The
largest is the scan enable (938 loads, 12 buffers), then the exponent bits
of ``u_recip`` (157, 116 and 89 loads) and ``mod_stage[9]`` (96).

Hold fix sizes
~~~~~~~~~~~~~~

Each end is counted with the hold cells in front of it and their delay at
the fast corner (a cell shared by several ends splits its area among
them).

.. list-table:: Hold ends of the top by cells in front of them, release 1.2
   :header-rows: 1

   * - Cells
     - Functional ends
     - um2
     - Mean ns
     - Shift ends
     - um2
     - Mean ns
   * - 1
     - 205
     - 1,249
     - 0.060
     - 503
     - 3,636
     - 0.050
   * - 2
     - 172
     - 1,877
     - 0.100
     - 168
     - 2,504
     - 0.095
   * - 3
     - 72
     - 1,110
     - 0.136
     - 207
     - 4,615
     - 0.131
   * - 4
     - 76
     - 1,371
     - 0.175
     - 72
     - 2,093
     - 0.171
   * - 5 to 8
     - 338
     - 14,136
     - 0.290
     - 28
     - 1,188
     - 0.250
   * - 9 to 16
     - 420
     - 20,753
     - 0.415
     - 3
     - 140
     - 0.430
   * - over 16
     - 29
     - 3,088
     - 0.826
     - 0
     - 0
     -

The lane's fixes are one to three cells (at most 0.12 ns), all on its
crossbar inputs.

Prediction. With ``dlygate4sd3_1`` (0.258 ns, 16.33 um2 at the fast
corner, from the Liberty at 0.05 ns slew and 3 fF) taken first to the
margin less one ``buf_1`` (0.049 ns, 7.26 um2) and buffers for the rest,
the top's functional hold cells would fall by 15,314 um2 (35%), while the
shift fixes would grow by 1,122 um2 and the lane's by 64 um2, since their
fixes are one to three buffers. Most of the functional saving lies on
the FFT and AHB input paths, where the delay cells must stay off: without
the ends behind the top's inputs the saving falls to about 2,150 um2 on
705 ends. So the delay cells alone could not close the top's 2,625 um2,
and the shift paths needed fewer steps between gated branches instead
(doc/plan/scan.rst, "Order").

Release 1.3
-----------

The same split on the layouts of release 1.3 (``demod-release-1.3``):

.. list-table:: Repair cells by cause, release 1.3
   :header-rows: 1

   * - Cause
     - Lane cells
     - Lane um2
     - Top cells
     - Top um2
   * - hold, functional paths
     - 0
     - 0
     - 2,777
     - 23,511
   * - hold, scan shift paths
     - 2
     - 15
     - 419
     - 3,605
   * - hold, both
     - 0
     - 0
     - 15
     - 118
   * - fanout
     - 356
     - 2,636
     - 629
     - 5,180
   * - slew and capacitance
     - 9
     - 65
     - 778
     - 7,847
   * - global placement's buffering
     - 1,130
     - 7,368
     - 4,722
     - 38,092
   * - setup, buffers
     - 0
     - 0
     - 2,203
     - 20,784
   * - setup, rebuilt logic
     - 0
     - 0
     - 776
     - 7,689
   * - port buffers and diodes
     - 369
     - 2,373
     - 632
     - 4,516
   * - total
     - 1,866
     - 12,458
     - 12,951
     - 111,343

The top's hold cells now include 346 delay cells. The split's own
prediction on these fixes, taking ``sd3`` cells first, would cost 5,267
um2 more, since most fixes left are one or two cells (649 functional ends
with one cell, 149 with two). The lane's fanout repair served the nets in
runs/lane_fanout_nets_1_3.txt.
