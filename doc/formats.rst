BICHIR-PLS format converters
============================

Every conversion between a shader channel and a stored field passes through one of two
converters, ``pls_pack_channel`` (FP32 or int32 to field) and ``pls_unpack_channel`` (field to
FP32 or int32). Each converts one channel of any format. The partition holds ``CONV_CH`` of
each, and the tile engine's framebuffer converter holds four of each. The results are those
of *BICHIR-PLS interface*, section "Pixel format rules", bit for bit.

Each converter has two register stages, A and B, with logic in front of A and between A and
B. The output comes straight from the B register. Both registers are clock-gated through
``pls_clock_gate``, A by ``load_a`` and B by ``load_b``, with ``scan_en`` as the test
enable. A register that is not loaded holds its value, so either stage can be stalled.
The A register holds everything the second half needs, so ``fmt`` and ``index`` need only be
valid with ``load_a``. The converters have no reset, because they hold only data.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - width
     - meaning
   * - ``clk``
     - 1
     - core clock
   * - ``scan_en``
     - 1
     - test enable of both clock gates
   * - ``load_a``
     - 1
     - the A register loads from the inputs at this edge
   * - ``load_b``
     - 1
     - the B register loads from the A register at this edge
   * - ``fmt``
     - 4
     - format code; 13 to 15 give 0
   * - ``index``
     - 2
     - channel index, which selects the field of R11G11B10F and RGB10A2 and is ignored by
       the other formats
   * - ``value`` (pack in), ``field`` (unpack in)
     - 32
     - shader channel, or the stored field right-aligned with the bits above its width
       ignored
   * - ``field`` (pack out), ``value`` (unpack out)
     - 32
     - the B register: the stored field right-aligned with zeros above its width, or the
       shader channel

A channel presented with ``load_a`` at edge k and followed by ``load_b`` at edge k+1 is
on the output after edge k+1.

.. list-table:: Field widths
   :header-rows: 1

   * - format
     - index
     - bits
   * - UNORM8, SNORM8, UINT8, SINT8
     - any
     - 8
   * - UNORM16, FLOAT16, UINT16, SINT16
     - any
     - 16
   * - FLOAT32, UINT32, SINT32
     - any
     - 32
   * - R11G11B10F
     - 0, 1 / 2 / 3
     - 11 / 10 / none (pack gives 0, unpack gives 1.0)
   * - RGB10A2
     - 0 to 2 / 3
     - 10 / 2

Pack
----

The pack converter reduces every format to one operation in the second half. The first half
forms a significand ``S`` and a right shift ``k``, and the second half computes the rounded
value of ``S / 2^k`` to nearest, ties to even, and adds it to the bits placed above it. A
result that needs no rounding (a clamp, a special value or an integer) is placed in ``S``
with ``k`` = 0.

.. list-table:: Pack A register
   :header-rows: 1

   * - field
     - bits
     - contents
   * - significand
     - 32
     - ``S``: the scaled value for UNORM, SNORM and RGB10A2, the FP32 fraction with the
       result's exponent above it for the float formats, or a result given outright
   * - shift
     - 5
     - ``k``, held at 31 when larger, which leaves nothing but zeros
   * - sticky
     - 1
     - a bit of ``S`` below the round bit is set
   * - negate
     - 1
     - the result is a negative SNORM8 level
   * - top sign
     - 1
     - the FP16 sign, which is placed at bit 15 after the shift

In the second half, ``S`` with a zero appended is shifted right by ``k`` into 16 result bits
and a round bit. The result bits are incremented when the round bit is set and either the
sticky bit or the lowest result bit is set. The bits 31 to 16 of ``S`` pass through only when
``k`` is 0, since no rounded result is wider than 16 bits. A negative SNORM8 level ``-(t +
r)`` is formed as ``~t + ~r`` on 8 bits, so the same incrementer serves it.

Normalized formats
~~~~~~~~~~~~~~~~~~

For an n-bit field (UNORM8 and UNORM16, RGB10A2 with n = 10 or 2, and SNORM8 with n = 7 on
the magnitude), ``x * (2^n - 1)`` is computed as ``(m << n) - m``, where ``m`` is the 24-bit
FP32 significand with its hidden bit, in one 40-bit subtractor. The value is that difference
shifted right by ``150 - e`` for the FP32 biased exponent ``e``. Below 1.0 this shift is at
least 24, so only bits 39 to 22 of the difference are kept, and ``k`` = ``128 - e``.

An exact tie can only occur at x = 0.5, where the truncated result ``2^(n-1) - 1`` is odd
and the even neighbour is above. The sticky bit is therefore held at 1 for these formats,
and rounding half up gives the required result. NaN and negative values (for UNORM) give 0,
and magnitudes of 1.0 and more give ``2^n - 1`` (127 or -127 for SNORM8) outright. Zeros and
FP32 subnormals need no case of their own, because their shift saturates.

Float formats
~~~~~~~~~~~~~

FLOAT16 and the 11-bit and 10-bit fields of R11G11B10F all have a 5-bit exponent with bias
15, so the result's biased exponent is ``e - 112`` for each. For a mantissa of p bits
(10, 6 or 5) the cases are:

.. list-table::
   :header-rows: 1

   * - FP32 exponent ``e``
     - ``S``
     - ``k``
   * - 113 to 142 (normal result)
     - ``{e - 112, fraction}``
     - ``23 - p`` (13, 17 or 18)
   * - 0 to 112 (subnormal or zero result)
     - the 24-bit significand with its hidden bit
     - ``136 - p - e`` (126, 130 or 131 less ``e``)

With a normal result the exponent field lands directly above the mantissa after the shift,
so the increment acts on exponent and mantissa together. A carry out of the mantissa raises
the exponent, a subnormal that rounds up to the smallest normal gets exponent 1, and a value
that rounds up from the largest finite gives exactly the infinity pattern. The overflow
boundary is therefore the tie above the largest finite (65520 for FLOAT16, 65280 for the
11-bit field and 65024 for the 10-bit field), which rounds to the even neighbour, infinity.

The sticky bit is formed before the A register from the trailing zeros ``z`` of the FP32
fraction (23 when it is 0). It is set when ``z + 1 < k``, with ``k`` taken before
saturation. FLOAT16 converts the magnitude and places the sign at bit 15. The following
results are given outright:

.. list-table::
   :header-rows: 1

   * - input
     - FLOAT16
     - 11-bit field
     - 10-bit field
   * - NaN of either sign
     - 0x7E00
     - 0x7E0
     - 0x3F0
   * - ``e`` of 143 or more, or infinity
     - 0x7C00 with the sign
     - 0x7C0
     - 0x3E0
   * - negative, including -0 and -infinity
     - (converted)
     - 0
     - 0

Integer formats
~~~~~~~~~~~~~~~

UINT8 and UINT16 clamp the uint32 to ``2^n - 1`` and SINT8 and SINT16 clamp the int32 to
``[-2^(n-1), 2^(n-1) - 1]`` before the A register, and the result is kept on n bits. FLOAT32,
UINT32 and SINT32 pass through unchanged.

Unpack
------

The unpack converter builds the FP32 result as a sign, a biased exponent and a 24-bit window
of the significand that starts at the hidden bit and ends in a round bit. The first half
finds the leading one and shifts the window by a multiple of four, and the second half
shifts it by the remaining 0 to 3 and rounds.

.. list-table:: Unpack A register
   :header-rows: 1

   * - field
     - bits
     - contents
   * - sign
     - 1
     - result sign
   * - exponent
     - 8
     - result biased exponent
   * - window
     - 27
     - the fraction and round bit, still to be shifted left by 0 to 3
   * - fine shift
     - 2
     - the low two bits of the leading-zero count

The leading-zero count ``z`` is taken over the code or mantissa left-aligned in 16 bits. In
the second half the window is shifted left by ``z mod 4``, its top 23 bits are the fraction,
and the next bit is added to them as the rounding increment. A result given outright (an
integer, a special value or 1.0) is placed in the same fields with a zero round bit.

Normalized formats
~~~~~~~~~~~~~~~~~~

For an n-bit code ``c`` (the magnitude for SNORM8, with n = 7), ``c / (2^n - 1)`` is
``c * (2^-n + 2^-2n + ...)``, which in binary is ``0.ccc...`` with the n-bit code repeating
without end. No divider is needed. The 40-bit pattern of ``c`` repeated is shifted left by
``z``, which puts the leading one at the top. The 23 bits that follow are the fraction, the
next bit is the round bit, and the exponent is ``126 - z`` for every n.

A tie never occurs. The bits past the round bit continue the repeating pattern, so they
are never all zero unless ``c`` is 0, and a set round bit always means rounding up. The
round bit alone decides. Where the 24 bits from the leading one are all ones, which is
only the case for ``c = 2^n - 1``, the increment would carry into the exponent, so that code
gives 1.0 outright. Code 0 gives +0.0, and SNORM8 -127 and -128 both give -1.0.

.. list-table:: Example, UNORM8 code 1
   :header-rows: 1

   * - step
     - value
   * - pattern
     - ``00000001 00000001 00000001 ...``
   * - leading zeros ``z``
     - 7, so the exponent is 119
   * - fraction, round bit
     - ``0000000 10000000 10000000``, 1
   * - result
     - 0x3B808081

Float formats
~~~~~~~~~~~~~

FLOAT16 and R11G11B10F fields are exact in FP32, so the round bit is always 0. A normal
field puts its mantissa after a leading one with ``z`` = 0 and gives the exponent ``e5 +
112``. A subnormal field is normalized like a code, with exponent ``112 - z``. Exponent 31
gives infinity (with the FLOAT16 sign) for a zero mantissa and 0x7FC00000 otherwise. A zero
field gives zero with the FLOAT16 sign.

Integer formats
~~~~~~~~~~~~~~~

UINT8 and UINT16 are zero-extended, SINT8 and SINT16 are sign-extended, and FLOAT32, UINT32
and SINT32 pass through unchanged.

Size and timing
---------------

Synthesized alone at the SS corner for the 0.943 ns clock, the pack converter takes about
710 cells and the unpack converter about 640, of which 72 and 70 are flops. Both still meet
a 500 ps clock, so each stage leaves more than 400 ps for the logic that the partition and
the tile engine place around them. These figures are estimates from synthesis without
layout.

Verification
------------

``model/pls_model.py`` computes every conversion in exact rational arithmetic. Its
self-test checks hand-computed values, round trips through every 8-bit, 10-bit, 11-bit and
FLOAT16 code, and agreement with the host's IEEE conversions. ``model/gen_conv_vectors.py``
writes ``tests/cases/conv_pack.hex`` and ``tests/cases/conv_unpack.hex`` from it, one vector a
line (format, index, input, expected output). The unpack vectors hold every 8-bit, 10-bit and
2-bit code, every code of the 11-bit R field and sampled 16-bit codes. The pack vectors hold
the rounding and clamping edges of every format and about 2,500 seeded random values.

The testbench ``tb/pls_conv_tb.sv`` drives every vector through two converters of each
kind, one loading at every edge and one with both stages stalled at random and, for unpack,
random bits above the field. It checks every output against the file and ends with
``BENCH PASS`` or ``BENCH FAIL``. ``make conv-test`` runs it, ``make conv-lint`` lints the
converters, and ``make conv-model`` runs the model's self-test and checks that the committed
vectors are what the model gives.
