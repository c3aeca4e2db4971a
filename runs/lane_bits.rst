Lane width (``lane-bits``)
==========================

The lane was synthesized at the slow corner and 8.695 ns with
``LANE_BITS`` at 10, 12 and 14, to pick the width nearest the planned
17,000 cells per lane. Registers are kept by name and scan flops are not
yet swapped in.

.. list-table::
   :header-rows: 1

   * - ``LANE_BITS``
     - Cells
     - Registers
     - Worst slack (ns), synthesis estimate
   * - 10
     - 10,962
     - 741
     - 0.13
   * - 12
     - 13,932
     - 831
     - 0.18
   * - 14
     - 17,137
     - 921
     - 0.08

``LANE_BITS`` is 14. The lane width is set by the SRAM column, not by the
lane, so the width change only moves the lane's height and the top's
proportions (R9).

The estimate behind the slacks is the synthesis tool's own, with ideal
clocks and wires by fan-out. Its path report at 14 bits showed a 29-bit
adder in the combining stage as the latest path (-1.0 ns before repair),
which placement later closed with 1.03 ns to spare (``lane-place-1``).
