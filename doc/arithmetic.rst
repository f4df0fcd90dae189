Arithmetic
==========

This chapter defines every number that the engine computes, bit for bit. The
reference model follows it step by step, and the RTL must give the same bits.
All values are integers in units of a stated power of two (the *raw* value).

Formats
-------

============================  =========  =============================================
quantity                      bits       raw unit and range
============================  =========  =============================================
yield, spread                 36 signed  2^-32, so -8.0 <= y < 8.0
annual coupon (terms)         24         2^-16 per 100 par, so below 256
coupon per period ``c``       40         2^-32 (8.32)
price, accumulator            40         2^-32 (8.32), saturating at 2^40 - 1
discount factor ``v``, ``s``  32         2^-32, and must lie in (0, 1)
accrued fraction ``a``        32         2^-32, below 1
remaining fraction ``w``      33         2^-32, in (0, 1]
rate per period ``x``, ``u``  37         2^-34
quote price and accrued       32         2^-24 (8.24)
============================  =========  =============================================

The redemption is ``R = 100 * 2^32``. The frequency code selects ``f`` and a
constant ``G``, close to 2^36 / f:

====  ====  ==================
code  f     G
====  ====  ==================
0     1     2^36
1     2     2^35
2     4     2^34
3     12    5726623061
====  ====  ==================

Rounding
--------

``rne(X, k)`` is ``X / 2^k`` rounded to the nearest integer, ties to even, for a
signed or unsigned integer ``X`` and ``k >= 1``. With ``q = floor(X / 2^k)`` and
``r = X - q * 2^k``, the result is ``q + 1`` when ``r > 2^(k-1)``, or when
``r = 2^(k-1)`` and ``q`` is odd, and ``q`` otherwise. Every product in this
chapter is rounded this way at its destination width. Sums are exact unless a
saturation is stated.

``sat(X)`` is ``min(X, 2^40 - 1)``. A step whose ``X`` exceeds ``2^40 - 1``
saturates and sets the overflow flag of its request or pass; a sum of exactly
``2^40 - 1`` is exact and sets no flag.

Reciprocal
----------

``recip(X)`` takes an integer ``1 <= X < 2^56`` and returns a pair ``(r, p)``
such that ``1 / X`` is close to ``r * 2^(-36-p)``.

1. ``p`` is the position of the leading one of ``X`` (0 to 55).
2. The mantissa ``m`` (32 bits, ``2^31 <= m < 2^32``) is ``floor(X / 2^(p-31))``
   when ``p >= 31`` and ``X * 2^(31-p)`` otherwise. Bits below the mantissa are
   dropped.
3. The seed is ``r0 = T[i]`` with ``i = m[30:23]`` and
   ``T[i] = floor((2^20 + 513 + 2i) / (2 * (513 + 2i)))``, which is
   ``2^19 / (513 + 2i)`` rounded half up (10 bits, 513 to 1022).
4. First pass: ``m1 = floor(m / 2^12)``, ``e1 = 2^30 - m1 * r0`` and
   ``r1 = rne(r0 * e1, 19)``.
5. Second pass: ``e2 = 2^52 - m * r1``, ``t2 = rne(e2, 11)`` and
   ``r = rne(r1 * t2, 24)``.

``e1`` and ``e2`` are always positive. ``r`` has at most 37 bits, and its value
``r * 2^-36`` lies close to ``2^31 / m``. Over every mantissa, ``r`` differs
from ``2^67 / m`` by less than 2.92 (the worst case is ``m = 0x8280B000``).

Request pricing
---------------

The dispatcher and the accrual unit form the lane context of a request from its
queued record. The record carries the yield or spread ``z``, the benchmark
index, the annual coupon ``k``, the frequency code, the remaining periods ``N``,
the day difference ``d``, the period reciprocal ``q`` and the terms-error bit.

1. A terms error in the record gives status ``TERMS_ERROR``.
2. Yield: ``y = z`` for a yield request, and ``y = z + b`` for a spread request,
   where ``b`` is the benchmark yield read when the context is prepared. A sum
   outside the 36-bit signed range, or ``y <= 0``, gives ``YIELD_RANGE``.
3. Coupon per period: ``c = rne(k * G, 20)``.
4. Accrued fraction: ``a = d * q``, exact. ``a >= 2^32`` gives
   ``TERMS_ERROR``. Then ``w = 2^32 - a``.
5. Accrued interest: ``ai = rne(c * a, 32)``.
6. Rate per period: ``x = rne(y * G, 34)``, and for the first period
   ``u = rne(w * x, 32)``.
7. Discount factors: with ``(r, p) = recip(2^34 + x)``, ``v = rne(r, p - 30)``,
   and likewise ``s`` from ``recip(2^34 + u)``. ``v`` or ``s`` equal to 0 or at
   least 2^32 gives ``YIELD_RANGE``.

The first status found in this order wins, and a request with a status skips
the lanes. Otherwise the request takes ``N + 3`` lane steps:

1. ``N`` Horner steps from ``acc = 0``:
   ``acc = sat(rne(acc * v, 32) + c + (R if first step else 0))``.
2. The discount step: ``acc = sat(rne(acc * s, 32))``.
3. The accrued step: ``clean = acc - ai``, a signed result with no product.
4. The hand-off step, which sends ``clean`` and the overflow flag to the quote
   output.

The quote output then forms the quote:

- ``PRICE_RANGE`` when the overflow flag is set, when ``clean < 0``, or when
  ``rne(clean, 8) >= 2^32``. Because ``s < 2^32``, the discount step leaves at
  most ``2^40 - 257``, so the last case cannot arise from a lane result.
- ``PRICED`` otherwise, with price ``rne(clean, 8)``.
- The accrued field is ``min(rne(ai, 8), 2^32 - 1)`` for ``PRICED`` and
  ``PRICE_RANGE`` quotes, and zero otherwise.
- The yield field is ``y`` for every status but ``TERMS_ERROR`` and a spread sum
  that overflows, where it is zero.
- The price field is zero unless the status is ``PRICED``.

Lane step
---------

A lane slot holds a context with a multiplier ``mult``, a step count ``n``, a
first addend ``first``, a coefficient ``A``, a decrement ``dec``, a scale flag,
and for requests the tail values ``s`` and ``ai``. Step ``j`` of ``n`` is

::

    addend = first                           for j = 0
    addend = A_j            (scale flag 0)   for j >= 1
    addend = rne(A_j, 12)   (scale flag 1)   for j >= 1
    A_1 = A,  A_(j+1) = A_j - dec
    acc = sat(rne(acc * mult, 32) + addend)

A request's context has ``mult = v``, ``n = N``, ``first = c + R``, ``A = c``,
``dec = 0`` and scale flag 0, and then the two tail steps above. A pass of the
tick solver has no tail, and its result is ``acc`` after ``n`` steps (zero for
``n = 0``).

Tick solving
------------

A tick names a benchmark ``b``, a clean target ``pc`` (8.24) and the settlement
day numbers. The solver reads the benchmark entry (the last yield ``y0`` and the
benchmark bond) and that bond's terms.

1. ``d`` is the settlement day number less the previous coupon day number, in
   the bond's day count, as a signed difference. ``d < 0``, ``d`` not below the
   period length, ``N = 0`` or ``N > 64`` fails the tick.
2. ``c``, ``a``, ``w`` and ``ai`` as for a request (``a >= 2^32`` fails the
   tick). The dirty target is ``pt = pc * 2^8 + ai``.
3. ``m = ceil(N / 2)``.
4. ``y = clamp(y0)``, where ``clamp`` limits a yield to
   ``[Y_MIN, Y_MAX] = [2^20, 2^35 - 1]`` (about 0.024% to 8.0).
5. Four iterations, each of which:

   a. forms ``x``, ``u``, ``v`` and ``s`` from ``y`` as in request pricing,
      steps 6 and 7. The clamp keeps them in range while the period reciprocal
      matches the length, and a ``v`` or ``s`` out of range fails the tick;
   b. runs four passes in the lanes, all with ``mult = v``:

      ======  ==================  ==========================  ===============  =============  ======  =====
      pass    sum                 n                           first            A              dec     scale
      ======  ==================  ==========================  ===============  =============  ======  =====
      0       price, low half     ``m``                       ``c + R0``       ``c``          0       0
      1       price, high half    ``N - m``                   ``c + R``        ``c``          0       0
      2       derivative, low     ``n2 = min(m, N - 1)``      see below        see below      ``c``   1
      3       derivative, high    ``n3 = max(N - 1 - m, 0)``  see below        see below      ``c``   1
      ======  ==================  ==========================  ===============  =============  ======  =====

      ``R0`` is ``R`` when ``N = 1`` and 0 otherwise. Pass 2 has
      ``first = rne(n2 * c + E2, 12)`` and ``A = (n2 - 1) * c``, where ``E2``
      is ``(N - 1) * R`` when ``N`` is 2 or 3 (pass 3 then has no steps) and 0
      otherwise. Pass 3 has ``first = rne((N - 1) * c + (N - 1) * R, 12)`` and
      ``A = (N - 2) * c``. The derivative passes give the sum of
      ``(j + 1) * c * v^j`` over the powers ``j`` of their half, plus
      ``(N - 1) * R * v^(N-2)``, scaled by 2^-12;
   c. forms ``vm = v^m`` from the bits of ``m``, most significant first:
      ``vm = v`` for the leading one, then for each lower bit
      ``vm = rne(vm * vm, 32)``, and ``vm = rne(vm * v, 32)`` if the bit is one;
   d. joins the halves: ``S = sat(S0 + rne(vm * S1, 32))`` and
      ``D = sat(S2 + rne(vm * S3, 32))``, where ``Sk`` is the result of pass k;
   e. updates the yield::

         P  = rne(S * s, 32)
         v2 = rne(v * v, 32)
         t1 = rne(D * v2, 32)
         sw = rne(s * w, 32)
         t2 = rne(S * sw, 32)
         H  = t1 * 2^12 + t2
         Q  = rne(H * s, 32)
         (r, p) = recip(Q)
         delta  = rne((P - pt) * f * r, 4 + p)
         y      = clamp(y + delta)

      ``Q`` is ``-f`` times the derivative of the price with respect to the
      yield, in units of 2^-32. ``delta`` saturates to the 36-bit signed range,
      and so does ``y + delta`` before the clamp. ``Q = 0`` fails the tick.

6. The tick fails when any pass or join of any iteration saturated, or when the
   fourth update saturated or was changed by the clamp. A failed tick writes
   nothing and is counted.
7. Otherwise the solver writes the fourth iterate and the benchmark bond back to
   the entry, unless the tick was cancelled by a ring write to that entry.

The join of the halves and the update use one multiplier in the solver. A
clamp in the first three iterations is not a failure: the next iteration starts
from the clamped value.
