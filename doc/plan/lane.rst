Equalizer lane
--------------

Each lane takes one subcarrier per cycle, combines the two antennas with the
MMSE weights and turns the result into six LLRs. With ``W`` = ``LANE_BITS``
(14), the lane works on

- ``z = conj(h0) y0 + conj(h1) y1``, the combined sample,
- ``g = |h0|^2 + |h1|^2``, the channel power,
- ``d = g + sigma^2``, the MMSE denominator,
- ``x = z c_mod / d``, the equalized sample in LLR units of ``a/8``,
- ``beta = g / d``, the MMSE bias,

where ``a`` is the smallest amplitude of the constellation (``1/sqrt(2)``,
``1/sqrt(10)`` and ``1/sqrt(42)``) and ``c_mod = 8/a``. A transmitted point
``k a`` (``k`` odd) is seen at ``x = 8 k beta``, so the decision boundaries
lie at 0, ``16 beta`` and ``32 beta``.

The lane is a plain pipeline of nine stages with a valid bit and no stall.
The input register takes ``in_*`` on edge ``t`` and the output register
gives ``out_valid`` and ``out_llr`` on edge ``t+9``. Only ``in_valid``, the
valid bits of the stages and the output register are reset. The other
registers are qualified by their valid bit, and ``out_llr`` is forced to
zero while ``out_valid`` is low. From release 1.1 the data registers of
each stage are clocked through a gate of their own that opens with the
valid bit of the data they take, so they hold their value in a cycle
without a subcarrier ("Clock gating", Unit gates).

Formats
~~~~~~~

``F`` = ``W`` is the number of fraction bits of every normalized value. The
table gives each value at the register that holds it. Bits counts the
stored bits, including the sign of a signed value.

.. list-table::
   :header-rows: 1

   * - Value
     - Register
     - Sign
     - Bits
     - Fraction bits
     - Range
   * - ``y``, ``h`` parts
     - input
     - signed
     - ``W``
     - 0
     - the 16-bit word shifted right by ``16-W``, arithmetically
   * - ``sigma^2``
     - input
     - unsigned
     - ``2W``
     - 0
     - as given, at the scale of ``g``
   * - per-antenna ``conj(h) y``
     - 1
     - signed
     - ``2W+1``
     - 0
     - magnitude up to ``2^(2W-1)``
   * - per-antenna ``|h|^2``
     - 1
     - unsigned
     - ``2W``
     - 0
     - 0 to ``2^(2W-1)``
   * - ``z``
     - 2
     - signed
     - ``2W+2``
     - 0
     - ``-2^(2W)`` to ``2^(2W)``
   * - ``g``
     - 2
     - unsigned
     - ``2W+1``
     - 0
     - 0 to ``2^(2W)``
   * - ``d``
     - 2
     - unsigned
     - ``2W+1``
     - 0
     - 0 to ``2^(2W+1)-1``
   * - exponent ``e``
     - 3
     - unsigned
     - 5
     - 0
     - 0 to ``2W``
   * - mantissa ``m``
     - 3
     - unsigned
     - ``F``
     - ``F``
     - 1 to 2, leading one not stored
   * - seed ``r0``
     - 4
     - unsigned
     - 9
     - 10
     - 514/1024 to 1016/1024, leading one not stored
   * - Newton error ``delta``
     - 4
     - signed
     - ``F-3``
     - ``F+2``
     - -527 to 512 at ``W`` = 14
   * - normalized ``z``
     - 4
     - signed
     - ``F+5``
     - ``F``
     - -16 to 16, saturated
   * - normalized ``g``
     - 4
     - unsigned
     - ``F+1``
     - ``F``
     - 0 to 2
   * - reciprocal ``r``
     - 5
     - unsigned
     - ``F+1``
     - ``F+2``
     - 0.5 to 1, leading one not stored
   * - scaled ``z``
     - 5
     - signed
     - 19
     - 8
     - -830 to 830
   * - ``x``
     - 6
     - signed
     - 12
     - 4
     - -2047/16 to 2047/16, clamped
   * - ``beta``
     - 6
     - unsigned
     - 8
     - 8
     - 0 to 255/256
   * - unrounded LLRs
     - 8
     - signed
     - 12
     - 4
     - -2047/16 to 2047/16
   * - LLRs
     - output
     - signed
     - 6
     - 0
     - -31 to 31

Every shift to fewer fraction bits truncates towards minus infinity. The
only rounding to nearest is the last one, to whole LLRs.

Stages
~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - Unit
     - Work
     - Longest path (ns)
   * - 1
     - ``lane_combine``
     - ``conj(h) y`` of each antenna from three products and a shared term, and ``|h|^2`` from two squares
     - 5.76
   * - 2
     - ``lane_combine``
     - ``z``, ``g`` and ``d`` summed over the antennas
     - 4.99
   * - 3
     - ``lane_recip``
     - leading one of ``d`` and its mantissa, while ``z`` and ``g`` wait for the exponent
     - 3.58
   * - 4
     - ``lane_recip``, ``lane_scale``
     - seed and ``delta = 1 - m r0``, and ``z`` and ``g`` shifted by the exponent
     - 5.38
   * - 5
     - ``lane_recip``, ``lane_scale``
     - ``r = r0 + r0 delta`` and ``z c_mod``
     - 5.25
   * - 6
     - ``lane_scale``
     - ``x = z c_mod r`` and ``beta = g r``
     - 5.88
   * - 7
     - ``lane_demap``
     - ``|x|``, distances of ``|x|`` to ``16 beta`` and ``32 beta``
     - 4.83
   * - 8
     - ``lane_demap``
     - last distance, LLRs chosen by modulation
     - 3.57
   * - 9
     - ``lane_demap``, ``eq_lane``
     - rounding and saturation, output register
     - 2.49

The products sit in stages 1, 4, 5 and 6, each with its adders in the same
tree. The longest path of each stage is its arrival at the stage register,
clock-to-output included, in a synthesis for speed at the slow corner with
``W`` = 14. The longest, 5.88 ns in stage 6, leaves about 2.6 ns of the
8.695 ns clock for setup, uncertainty, scan multiplexers and wire.

Reciprocal
~~~~~~~~~~

Normalization finds ``e``, the position of the leading one of ``d``, and the
mantissa ``m = floor(d 2^(F-e)) / 2^F``, which lies in [1, 2). The exponent
is kept and applied to ``z`` and ``g`` instead of to the reciprocal. A
denominator of 0 takes ``e`` = 0 and ``m`` = 1, which gives the largest
reciprocal. That case needs no special output, because ``d`` = 0 means
``h0`` = ``h1`` = 0, and then ``z`` and ``g`` are zero too.

The seed table has 64 entries indexed by the top six fraction bits of ``m``.
Entry ``i`` is the reciprocal of the midpoint of its interval, which makes
the error of the seed equal at both ends of the interval:

``r0(i) = floor((floor(2^18 / (129 + 2i)) + 1) / 2) / 1024``

so ``r0`` runs from 1016/1024 down to 514/1024 and ``|1 - m r0|`` stays
below 0.0081. One Newton step follows, written as a correction so that the
second product is short:

- ``delta = floor((1 - m r0) 2^(F+2)) / 2^(F+2)``, exact before the floor,
- ``r = r0 + floor(r0 delta 2^(F+2)) / 2^(F+2)``.

Without the truncations ``r`` would be ``(1 - (1 - m r0)^2) / m``, never above
``1/m``. The model evaluates ``r`` for every mantissa at every width. Every
``d`` of one mantissa gets the same ``r``, so the relative error of
``r 2^-e`` against ``1/d`` over all ``d`` lies between the error at ``d``
exact (``e`` <= ``F``) and the bound for the largest ``d`` of the mantissa:

.. list-table::
   :header-rows: 1

   * - ``LANE_BITS``
     - Lowest error
     - Highest error, ``d`` exact
     - Bound, any ``d``
   * - 10
     - -6.95e-4
     - 0
     - +9.08e-4
   * - 12
     - -1.80e-4
     - 0
     - +2.39e-4
   * - 14
     - -9.16e-5
     - 0
     - +6.01e-5

The bound is approached but not reached. Its positive part comes only from
the ``e - F`` low bits of ``d`` that the mantissa drops. ``python3
model/lane_model.py`` prints this table with the ranges of ``r`` and
``delta``, from which their widths above were taken.

Scaling
~~~~~~~

``z`` and ``g`` are shifted by the same exponent as ``d``, to ``F``
fraction bits, so ``z/d`` = ``z_n r`` and ``beta = g_n r``. Normalized ``z``
saturates at magnitude 16. Then ``|z/d|`` >= 8, and even for QPSK every LLR
that depends on it is saturated already. ``g`` never exceeds ``d``, so
normalized ``g`` stays below 2 and ``beta`` below 1.

``c_mod`` is held with six fraction bits:

.. list-table::
   :header-rows: 1

   * - Modulation
     - ``c_mod``
     - Held
     - Relative error
   * - QPSK
     - ``8 sqrt(2)``
     - 724/64
     - -1.1e-4
   * - 16-QAM
     - ``8 sqrt(10)``
     - 1619/64
     - -5.3e-5
   * - 64-QAM
     - ``8 sqrt(42)``
     - 3318/64
     - -4.2e-5

The scaled ``z`` keeps eight fraction bits and ``x`` keeps four. ``x`` is
clamped to 2047/16 (127.94) in magnitude. Any ``|x|`` of 80 or more gives
the same saturated LLRs, because ``32 beta - 80`` and
``16 beta - (80 - 32 beta)`` both lie below -31.5.

For ``|x|`` up to 80 at ``W`` = 14, the error of ``x`` before rounding stays
below 0.09 LLR:

- truncation of ``x`` to 1/16, below 0.0625
- ``c_mod``, below 80 x 1.1e-4 = 0.009
- the reciprocal, below 80 x 9.2e-5 = 0.008
- truncation of the scaled ``z`` to 1/256, below 0.004
- truncation of the normalized ``z`` to ``2^-F``, below 52 x 2^-14 = 0.0032

``beta`` is truncated to 1/256, so ``16 beta`` and ``32 beta`` can be low by
up to 1/16 and 1/8 LLR.

Demapping
~~~~~~~~~

The lane uses max-log LLRs with the piecewise-linear form of Gray-coded
square QAM. A positive LLR favors bit value 0. With ``v`` the I or Q part of
``x``:

- the sign bit: ``v``
- the inner/outer bit of 16-QAM: ``16 beta - |v|``
- the inner/outer bit of 64-QAM: ``32 beta - |v|``
- the middle bit of 64-QAM: ``16 beta - ||v| - 32 beta|``

The bits of a QAM symbol are numbered from the I part first, then the Q
part. This is the project's bit order, and the decoder must use the same.
It has not been compared with the constellation figures of IEEE Std
802.16-2009. The levels below are in units of ``a`` and belong to the I
part. The Q part maps alike onto its own bits.

.. list-table:: Bit order
   :header-rows: 1

   * - Modulation
     - I bits
     - Q bits
     - LLRs
   * - QPSK
     - ``b0``
     - ``b1``
     - 0 = ``x_I``, 1 = ``x_Q``
   * - 16-QAM
     - ``b0 b1``
     - ``b2 b3``
     - 0 = ``x_I``, 1 = ``16 beta - |x_I|``, 2 = ``x_Q``, 3 = ``16 beta - |x_Q|``
   * - 64-QAM
     - ``b0 b1 b2``
     - ``b3 b4 b5``
     - 0 = ``x_I``, 1 = ``32 beta - |x_I|``, 2 = ``16 beta - ||x_I| - 32 beta|``, 3 to 5 the same of ``x_Q``

.. list-table:: Levels and bits
   :header-rows: 1

   * - Level
     - -7
     - -5
     - -3
     - -1
     - +1
     - +3
     - +5
     - +7
   * - QPSK ``b0``
     -
     -
     -
     - 1
     - 0
     -
     -
     -
   * - 16-QAM ``b0 b1``
     -
     -
     - 11
     - 10
     - 00
     - 01
     -
     -
   * - 64-QAM ``b0 b1 b2``
     - 111
     - 110
     - 100
     - 101
     - 001
     - 000
     - 010
     - 011

LLR ``m`` leaves in ``out_llr`` bits ``6m+5`` to ``6m``. Unused LLRs are
zero, and all six are zero for modulation code 3 (none).

The unrounded LLRs have four fraction bits. Each is rounded to nearest by
adding 8/16 and truncating, so a tie goes towards plus infinity (-2.5 gives
-2, 2.5 gives 3). The result is saturated to -31 and +31.

Size
~~~~

Synthesis at the slow corner (1.08 V, 125 C) with an 8.695 ns clock on
``clk`` alone gave:

.. list-table::
   :header-rows: 1

   * - ``LANE_BITS``
     - Cells
     - Registers
     - Worst slack (ns)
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

Synthesis trades the spare time for area, so these slacks are small by
design. ``LANE_BITS`` is 14, the width nearest the planned 17,000 cells.

Verification
~~~~~~~~~~~~

``model/lane_model.py`` is the bit-true model. It uses integer arithmetic
only and follows the RTL at any ``LANE_BITS``. ``lane_llrs`` gives the six
LLRs of a subcarrier, and ``lane_stages`` every intermediate value above.

Two testbenches check the RTL against vectors that ``tests/lane/gen_vectors.py``
writes from the model into ``tests/cases/lane/``:

- ``tb_lane_recip`` drives every mantissa and random denominators of every
  exponent into ``lane_recip`` and compares the exponent and the reciprocal.
- ``tb_eq_lane`` drives 6,000 subcarriers back to back into ``eq_lane``
  and compares ``out_valid`` and ``out_llr`` on every cycle. The cases are
  points of every modulation through random two-antenna channels at -3 to
  35 dB, random words, and corner cases: zero channel, zero noise, ``d`` =
  0 and 1, the largest ``g`` and ``sigma^2``, saturated samples and code 3.
  Cycles without a subcarrier are mixed in, with unknown inputs at the start.
  A reset with subcarriers in flight must clear the outputs at once and drop
  those subcarriers.

The vectors name the ``LANE_BITS`` that they were made for, and a testbench
stops with an error on any other. ``gen_vectors.py --check`` fails when the
files differ from what the model gives now. Both testbenches run from the
repository root with the file lists ``tests/lane/recip.f`` and
``tests/lane/lane.f``.
