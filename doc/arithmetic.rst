Hillock-CCV arithmetic
======================

Each lane turns a clip-space vertex into a cull record and four attribute
words, and turns three cull records into a cull decision. This page defines
both bit for bit, so that a model written from it matches the RTL exactly.
All intermediate values are integers, and every shift named here truncates
(it drops the bits shifted out) unless rounding is stated.

The vertex unit takes 15 cycles from ``vin_valid`` to ``vout_valid``. A
triangle or mark-only entry takes 7 cycles from ``tin_valid`` to
``rout_valid``: one for the address register, one for the cull-record read
and five in the cull unit.

Input values
------------

Clip x, y, z and w arrive as IEEE single-precision words with sign ``s``,
biased exponent ``E`` and fraction ``F``. Before any use, each is classified
as follows.

.. list-table::
   :header-rows: 1

   * - E
     - F
     - class
     - significand M
   * - 0
     - any
     - zero, with sign ``s`` (denormals are flushed)
     - 0
   * - 1 to 254
     - any
     - normal
     - 2^23 + F
   * - 255
     - 0
     - infinity
     - none
   * - 255
     - not 0
     - NaN
     - none

A normal value is ``(-1)^s * M * 2^(E-150)``. The clip words written to the
attribute words are the words as received, not the flushed values.

Outcodes
--------

Every outcode bit is the negation of an IEEE compare that holds when the
vertex is inside, so a NaN operand sets the bit. The compares use the
classified values, with +0 equal to -0 and NaN unordered.

.. list-table::
   :header-rows: 1

   * - bit
     - set when
   * - 0
     - not (x >= -w)
   * - 1
     - not (x <= w)
   * - 2
     - not (y >= -w)
   * - 3
     - not (y <= w)
   * - 4
     - not (z >= 0)
   * - 5
     - not (z <= w)
   * - 6
     - not (x >= -4w)
   * - 7
     - not (x <= 4w)
   * - 8
     - not (y >= -4w)
   * - 9
     - not (y <= 4w)

Bits 0 to 5 are the frustum bits, with 4 for near and 5 for far, and bits 6
to 9 are the guard band. The value 4w is w times four, formed exactly by
adding 2 to E. When E is 253 or 254 the result overflows to infinity of the
sign of w. A zero, infinity or NaN w gives itself.

The vertex flags follow from the classes.

.. list-table::
   :header-rows: 1

   * - flag
     - set when
   * - nan
     - any of x, y, z, w is NaN
   * - not_finite
     - any of x, y, z, w is infinity or NaN
   * - w_not_positive
     - not (w > 0), so a zero, negative or NaN w (a denormal w is zero)
   * - mapped
     - none of not_finite, w_not_positive and bits 6 to 9 is set

An unmapped vertex gets screen x and y of 0, depth +0 and reciprocal +0. The
rest of this page up to the cull record applies to mapped vertices, for
which w is normal and positive and x, y and z are finite.

Reciprocal of W
---------------

Let w have exponent E and significand M. If F is 0, the reciprocal has
significand S = 2^23 and exponent Er = 254 - E. Otherwise Er = 253 - E and S
approximates 2^47 / M by a seed and two Newton-Raphson steps:

.. code-block:: text

   i  = F >> 16                                   7-bit seed index
   T  = (2^19 + 257 + 2i) // (2 * (257 + 2i))     seed, round(2^18 / (257 + 2i))
   P1 = M * T
   E1 = ((2^34 - 1) - P1) >> 15                   19 bits
   Y1 = (T * E1) >> 8                             20 bits
   P2 = M * Y1
   D  = (((2^43 - 1) - P2) >> 14) & (2^14 - 1)    14 bits
   S  = (Y1 * (2^29 + D)) >> 25                   24 bits

Here ``//`` is integer division and ``&`` is bitwise AND. The seed T lies in
513 to 1020. The first step approaches 1/M from below, so 2^43 - 1 - P2 is
never negative and below 2^28, and the mask in D drops only zeros. We ran
all 2^23 - 1 values of F: S always lies in [2^23, 2^24), it equals the
truncated quotient floor(2^47 / M) in 98.9% of cases and is one below it in
the rest. The error is between 0.0002 and 1.035 units of the last place,
always towards zero, and the relative error is below 2^-22.98.

If Er is 0 or less (w above 2^126) the reciprocal flushes to +0, which
gives S = 0. Otherwise the reciprocal word is ``{0, Er[7:0], S[22:0]}``. It
never overflows.

Depth
-----

Depth is z times the reciprocal, truncated. If z is zero or S is 0, depth is
a zero with the sign of z. Otherwise, with z of exponent Ez and significand
Mz:

.. code-block:: text

   P  = Mz * S                                    in [2^46, 2^48)
   if P >= 2^47:  Md = P >> 24,  Ed = Ez + Er - 126
   else:          Md = P >> 23,  Ed = Ez + Er - 127

If Ed is 0 or less, depth is a zero with the sign of z. If Ed is 255 or more,
it is infinity with the sign of z. Otherwise it is
``{sign of z, Ed[7:0], Md[22:0]}``.

Screen position
---------------

Screen x is x times scale x times the reciprocal, rounded to 16.8 and offset,
and screen y is formed from y the same way. The product with the scale
is formed first, in parallel with the reciprocal, and normalised to 26 bits.
Let A be the magnitude of ``vp_scale_x`` as a signed 24-bit number (so
0x800000 gives 2^23), and let x have exponent Ex and significand Mx (0 when x
is zero):

.. code-block:: text

   Q  = Mx * A                                    below 2^47
   if Q = 0 or S = 0:  R = 0
   else:
       L  = 47 - bitlength(Q)                     leading zeros in 47 bits
       Qn = (Q << L) >> 21                        in [2^25, 2^26)
       P  = Qn * S                                in [2^48, 2^50)
       k  = 279 + L - Ex - Er                     at least 23
       R  = (P + 2^(k-1)) >> k                    round half up, 0 when k > 50
   V  = R, negated if sign of x differs from sign of vp_scale_x
   X  = V + vp_offset_x, saturated to [-2^23, 2^23 - 1]

R is the magnitude of the scaled coordinate rounded to the nearest 1/256
pixel, ties away from zero. Because x lies within the guard band and the
reciprocal is never above 1/w, R is at most 2^25, and k is at least 23 for
every mapped vertex. X is stored as a 24-bit two's-complement number.

Cull record
-----------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 23:0
     - screen x, signed 16.8
   * - 47:24
     - screen y, signed 16.8
   * - 57:48
     - outcodes, bit 0 in 48
   * - 58
     - not_finite
   * - 59
     - w_not_positive
   * - 60
     - nan
   * - 61
     - mapped
   * - 63:62
     - zero

The four attribute words are the corner's words of the triangle bus in the
Hillock-CCV interface specification (section Triangle bus).

Cull decision
-------------

A triangle's three records, in corner order 0, 1 and 2, are tested by the
rules below in turn. The first rule that applies decides, and a culled
triangle leaves with ``rout_survive`` low and ``rout_flags`` zero.

From release 1.1 on, the cull mode's discard bit comes ahead of every rule.
While it is set, the triangle is culled and none of the rules below is
applied, so a triangle that rule 3 would pass with needs-clip set is culled
too. The bit is ignored in release 1.0. Release 1.1 added it as an ECO, and
release 1.2 has it as ordinary RTL with the same result, so nothing on this
page differs between 1.1 and 1.2.

1. A corner has nan set: culled.
2. The AND of the three corners' bits 5:0 is not zero: culled (trivial
   reject).
3. A corner is not mapped, or has bit 4 or 5 set: survives with needs-clip
   set and the other three flags clear. No further rule is applied.
4. The signed area is formed exactly from the 16.8 coordinates,
   ``A = (x1 - x0) * (y2 - y0) - (x2 - x0) * (y1 - y0)``. With zero-area cull
   enabled, A = 0 is culled.
5. The triangle is front-facing when ``(A > 0) XOR (clockwise is front)``.
   It is culled if it is front-facing and front culling is on, or back-facing
   and back culling is on. Note that A = 0, with zero-area cull off, counts
   as clockwise.
6. The bounding box is ``bx0 = min x``, ``bx1 = max x``, ``by0 = min y`` and
   ``by1 = max y``, inclusive. With the scissor enabled, its pixel bounds are
   taken times 256 and the box is culled when ``bx1 < xmin``,
   ``bx0 >= xmax``, ``by1 < ymin`` or ``by0 >= ymax``, so the maxima are
   exclusive.
7. With small-primitive cull enabled, sample ``s`` (``s`` below the sample
   count) at offsets ``ox`` and ``oy`` lies in the box when both
   ``floor((bx1 - ox) / 256) >= ceil((bx0 - ox) / 256)`` and
   ``floor((by1 - oy) / 256) >= ceil((by0 - oy) / 256)``, since pixel ``p``
   has that sample at ``256p + ox``. The triangle is culled when no sample
   lies in the box.
8. Otherwise it survives with these flags.

.. list-table::
   :header-rows: 1

   * - flag
     - bit
     - value
   * - needs-clip
     - 0
     - 0
   * - front-facing
     - 1
     - from rule 5
   * - scissor-partial
     - 2
     - scissor enabled and not ``(bx0 >= xmin and bx1 < xmax and by0 >= ymin and by1 < ymax)``
   * - small
     - 3
     - ``bx1 - bx0 < 256`` and ``by1 - by0 < 256``

A mark-only entry leaves with ``rout_survive`` low and ``rout_flags`` zero.
Configuration entries leave nothing on ``rout``. Each stage of the cull unit
that reads the scissor, cull mode or sample pattern keeps its own copy and
updates it when the configuration entry passes that stage, so that a packet
takes effect between the same two triangles in every lane.

Worked examples
---------------

The viewport is scale x 960.0 (0x03C000), scale y -540.0 (0xFDE400), offset
x 960.0 (0x03C000) and offset y 540.0 (0x021C00). Positions are x, y, z, w.

.. list-table::
   :header-rows: 1

   * - vertex
     - position
     - cull record
     - word 0 (1/W, depth)
   * - A
     - 3f000000 3f000000 3f000000 3f800000 (0.5, 0.5, 0.5, 1)
     - 2000010e0005a000
     - 3f800000 3f000000
   * - B
     - bf400000 bf000000 3f800000 40000000 (-0.75, -0.5, 1, 2)
     - 200002a300025800
     - 3f000000 3f000000
   * - C
     - 3e99999a bf19999a 3e800000 3f400000 (0.3, -0.6, 0.25, 0.75)
     - 200003cc00054000
     - 3faaaaaa 3eaaaaaa
   * - D
     - 3f800000 3f800000 3f800000 7fc00000 (1, 1, 1, NaN)
     - 1fef000000000000
     - 00000000 00000000
   * - E
     - 00000000 00000000 00000000 00000000
     - 0800000000000000
     - 00000000 00000000
   * - F
     - 40a00000 00000000 3f000000 3f800000 (5, 0, 0.5, 1)
     - 0082000000000000
     - 00000000 00000000
   * - G
     - 00000000 00000000 bf800000 3f000000 (0, 0, -1, 0.5)
     - 2010021c0003c000
     - 40000000 c0000000

Vertex A maps to x = 1440.0 (0x05A000) and y = 270.0 (0x010E00). C shows the
truncated reciprocal: 1/0.75 gives 0x3faaaaaa, one unit below the nearest
value. D has all outcode bits but the near bit set, because every compare
with w fails. F lies beyond the guard band (bit 7), and G lies in front of
the near plane (bit 4) but is mapped.

With the cull mode after reset (zero-area cull only), triangles give the
following results.

.. list-table::
   :header-rows: 1

   * - triangle
     - result
     - flags
   * - A B C
     - survives
     - 0x0 (clockwise on screen, because scale y is negative)
   * - A C B
     - survives
     - 0x2 (front-facing)
   * - A B G
     - survives
     - 0x1 (needs-clip, G is beyond the near plane)
   * - A B F
     - survives
     - 0x1 (needs-clip, F is not mapped)
   * - A B D
     - culled
     - 0x0 (NaN)
   * - A A B
     - culled
     - 0x0 (zero area)

With back-face cull on, A B C is culled and A C B survives with flags 0x2.
With discard set (releases 1.1 and 1.2), every triangle of the table is
culled, A B G and A B F included.
For the small-primitive test, take one sample at (128, 128) and a triangle
with x in 2586 to 2662 and y in 2586 to 2662 (10.10 to 10.40 pixels). Then
``floor((2662 - 128) / 256) = 9`` and ``ceil((2586 - 128) / 256) = 10``, so no
sample lies in the box and the triangle is culled. Its small flag would be
set, since the box is 76 units wide and high.
