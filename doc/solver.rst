Solver
======

The solver turns the 14 partition sums of an iteration into the parameter
update. It adds the four partitions' sums, converts the totals to FP32, forms
the damped normal equations and solves them by Cholesky decomposition with a
reciprocal square root. It also converts the parameters to the lanes' fixed
formats at the start of every iteration. The unit is ``rcf_solver`` in the
top level. Every result is defined bit for bit on this page, and the
reference model (``model/fp32.py``, ``model/solver.py``) computes exactly
the same values.

The solver contains one pipelined FP32 multiply-add unit, one reciprocal
square root unit and a register file. A fixed program of 59 operations runs
on them in order. An operation issues once its operands have been written,
so the program also runs correctly while the totals are still arriving.

Ports
-----

================  ===  =====  ==============================================
port              dir  width  function
================  ===  =====  ==============================================
clk               in   1      core clock
rst_n             in   1      synchronous reset, active low
scan_en           in   1      test enable of the solver's clock gate
tile_start        in   1      load the start values and settings below
start_b..start_o  in   32     start parameters, FP32
lambda            in   32     damping, FP32
eps_b..eps_o      in   32     pivot floors, FP32
prep_start        in   1      convert the current parameters
prep_done         out  1      one-cycle pulse, lane values valid
step              out  8      table step ``n``
lane_b, lane_g    out  18     bias and gain, signed, 12 fraction bits
lane_o            out  18     offset, signed, 8 fraction bits
acc_valid         in   1      a sum of each partition on ``acc_data``
acc_data          in   4x48   the partitions' sums, signed
solve_done        out  1      one-cycle pulse, update written
param_b..param_o  out  32     current parameters, FP32
residual          out  32     ``rr`` of the last solve, scaled by 2^-16
pivot_flags       out  4      failed pivots since ``tile_start``, bit 0 ``b``,
                              then ``s``, ``g``, ``o``
clamp_flag        out  1      table step clamped since ``tile_start``
sat_flag          out  1      lane conversion clipped or NaN since
                              ``tile_start``
================  ===  =====  ==============================================

The start values and settings are only sampled in the ``tile_start`` cycle.
The parameters, the residual and the flags hold until the next
``tile_start``. The lane values and ``step`` hold from ``prep_done`` until
the next ``prep_start``.

The solver runs on its own gated clock. The gate is open in the cycles of
``tile_start``, ``prep_start`` and ``acc_valid``, during the conversion and
from the first ``acc_valid`` to ``solve_done``. During the sweep the gate is
closed. ``scan_en`` opens it for scan shift.

Sequence
--------

For every iteration you pulse ``prep_start``, wait for ``prep_done``, run
the sweep and then present the 14 sums on ``acc_data`` in index order, one a
cycle, with ``acc_valid``. The solve program starts with the first
``acc_valid`` and ``solve_done`` follows the last one.

===========================================  ======
interval                                     cycles
===========================================  ======
``prep_start`` to ``prep_done``              8
``acc_valid`` to the total in the register   6
  file
last ``acc_valid`` to ``solve_done``         161
===========================================  ======

The first two intervals are differences of cycle numbers: ``prep_done`` is
high 8 cycles after the cycle of ``prep_start``, and a total is in the
register file from the sixth cycle after its ``acc_valid``. The last interval
is counted from the cycle after the last ``acc_valid``, as the unit test
counts it. As a difference of cycle numbers, the way ``ITER_CYCLES`` counts,
``solve_done`` comes 162 cycles after the last ``acc_valid``
(:doc:`specification`, "Control details", "Iteration timing").

The limits are 15 cycles for the conversion and 200 cycles (30 for the
reduce and 170 for the solve and update) from the last ``acc_valid`` to
``solve_done``. Most of the solve time is the chain of dependent operations
through the four pivots and the back substitution. A multiply-add writes its
result 6 cycles after it issues, and a reciprocal square root 10 cycles after
it issues.

FP32 arithmetic
---------------

Every value is IEEE 754 binary32 with these rules:

* Every result is rounded to nearest, ties to even.
* A subnormal input is read as zero of the same sign.
* A result is rounded to 24 significant bits as if the exponent range were
  unbounded. If its biased exponent is then below 1 it becomes zero of the
  same sign, and above 254 it becomes infinity of the same sign.
* Every NaN result is the canonical ``0x7FC00000``. The sign and payload of a
  NaN input are never passed on.
* No exception flags are kept.

The multiply-add ``c + a*b`` rounds the product to FP32 first and then rounds
the sum, so it is not fused. A subtraction ``c - a*b`` negates the rounded
product exactly. A multiplication is ``a*b + (-0)`` and an addition is
``a*1 + c``, which gives the IEEE results for signed zeros. An exact zero sum
of two non-zero values is ``+0``, and ``(-0) + (-0)`` is ``-0``.

Conversions
-----------

The four partitions' sums are signed 48-bit integers. Their total is formed
exactly in 50 bits, rounded to FP32 (nearest, ties to even) and scaled
exactly by 2^-16, or by 2^-8 for the linear sums ``B``, ``D``, ``P`` and
``r`` (indices 6, 7, 8 and 12). The scaled total can neither overflow nor
become subnormal. The residual output is total 13 (``rr``).

At ``prep_start`` the parameters are converted in the order ``b``, ``g``,
``o``, ``s``:

* ``b`` and ``g`` are multiplied by 2^12 and ``o`` by 2^8, rounded to an
  integer (nearest, ties to even) and clipped to -131072 to 131071. NaN gives
  0. A clip or a NaN sets ``sat_flag``.
* The written-back values ``B_W``, ``G_W`` and ``O_W`` are the exact FP32
  values of the lane values times 2^-12 or 2^-8.
* ``s`` is rounded to an integer ``n`` (nearest, ties to even). NaN gives 0,
  and ``n`` is clipped to 0 to 255. A clip or a NaN sets ``clamp_flag`` and
  forces the ``s`` pivot to fail in this iteration's solve. ``S_N`` is the
  FP32 value of ``n``.

The clip is applied to the rounded integer, so ``s = -0.5`` gives ``n = 0``
without a clamp while ``s = -0.6`` clamps. A subnormal parameter converts to
0 without a flag.

Reciprocal square root
----------------------

The unit takes a positive normal value ``d`` with biased exponent ``e`` and
fraction ``f`` (23 bits) and returns ``r``, close to ``1/sqrt(d)``. For
``+inf`` it returns ``+0``. All quantities below are integers, and ``>>`` is
an arithmetic shift (floor division by a power of two).

1. ``odd = 1`` if ``e`` is even (the unbiased exponent is odd), else 0. The
   operand is ``X = (2^23 + f) << odd``, so ``X / 2^23`` lies in [1, 4).
2. The seed table has 128 entries, indexed by ``odd`` and ``f[22:17]``. For
   index ``k`` of half ``odd`` the segment is ``[a, a + w)`` with
   ``w = (1 + odd) / 64`` and ``a = (1 + odd) * (1 + k/64)``. With
   ``F(x) = 1/sqrt(x)`` computed in IEEE double precision,
   ``sag = (F(a) + F(a+w)) / 2 - F(a + w/2)``,
   ``BASE = round((F(a) - sag/2) * 2^18)`` and
   ``SLOPE = round((F(a) - F(a+w)) * 2^18)``, where ``round`` is Python's
   round to nearest even. ``BASE`` fits 18 bits and ``SLOPE`` 11 bits.
3. ``STEP = f[16:6]`` (11 bits) and
   ``Y0 = (BASE * 2^11 - SLOPE * STEP) >> 11`` (18 bits, ``Y0 / 2^18``
   approximates ``1/sqrt(X / 2^23)``).
4. ``T = (X * Y0) >> 13`` (29 bits, about ``sqrt(x)`` in units of 2^-28).
5. ``E = (T * Y0 - 2^46) >> 16`` (signed) and ``C = ~E = -E - 1``.
6. ``Y1 = (Y0 * 2^31 + Y0 * C) >> 19``, the Newton step
   ``y0 + y0 * (1 - x*y0^2) / 2`` in units of 2^-30.
7. The biased exponent is ``(380 - e) >> 1``. If ``Y1 >= 2^30`` the
   significand is ``(Y1 + 2^6) >> 7`` and the exponent is increased by one,
   else the significand is ``(Y1 + 2^5) >> 6``. If the significand reaches
   2^24 it is halved and the exponent is increased by one. The fraction is
   the low 23 bits of the significand.

The result lies within 0.53 ulp of the exact reciprocal square root over the
whole input range. The unit reuses one 30 x 18-bit multiplier for steps 4 to
6 and writes its result 10 cycles after it issues.

Pivot test
----------

Pivot ``i`` (``b``, ``s``, ``g``, ``o`` in this order) fails when its value
``d`` is NaN, negative, zero (of either sign), at or below a positive floor
``eps_i``, or when ``i`` is ``s`` and the step was clamped in this iteration.
A floor that is NaN, zero, negative or subnormal never fails a pivot, and the
comparison with a positive floor is exact. A failed pivot writes ``+0`` to
its reciprocal and sets its flag. Every later product by that reciprocal
gives ``+0`` (its first operand is replaced by ``+0``), so the parameter's
step is exactly zero and the other three parameters get the step of the
reduced system.

Program
-------

The register file holds these values:

==========  =======================================================
address     register
==========  =======================================================
0 to 13     ``T_BB`` to ``T_rr``, the scaled totals in index order
14 to 16    constants ``ONE`` (1.0), ``NEG_ZERO`` (-0) and ``C16384``
17 to 21    ``LAMBDA``, ``EPS_B``, ``EPS_S``, ``EPS_G``, ``EPS_O``
22 to 25    ``P_B``, ``P_S``, ``P_G``, ``P_O``, the current parameters
26 to 29    ``B_W``, ``S_N``, ``G_W``, ``O_W``, from the conversion
30 to 33    ``R0`` to ``R3``, the pivots' reciprocals
34 to 49    ``A00``, ``A10``, ``A11``, ``A20``, ``A21``, ``A22``, ``A30``,
            ``A31``, ``A32``, ``A33``, ``Y0`` to ``Y3``, ``G2``, ``LAM1``
==========  =======================================================

Index 0 to 3 stands for ``b``, ``s``, ``g``, ``o``. The decomposition works
in place: ``Aij`` first holds the damped normal matrix and then the factor
``L``, and ``Yi`` holds the right side, then ``y`` and finally the step
``x``. The program, in issue order:

====  =================================================
step  operation
====  =================================================
0     ``LAM1 = LAMBDA + ONE``
1     ``G2 = G_W * G_W``
2     ``A33 = EPS_O + C16384 * LAM1``
3     ``A00 = G2 * T_BB``
4     ``A10 = G2 * T_BD``
5     ``A20 = G_W * T_BP``
6     ``A11 = G2 * T_DD``
7     ``A21 = G_W * T_DP``
8     ``A00 = EPS_B + A00 * LAM1``
9     ``A22 = EPS_G + T_PP * LAM1``
10    ``A30 = G_W * T_B``
11    ``A31 = G_W * T_D``
12    ``A11 = EPS_S + A11 * LAM1``
13    ``Y0 = G_W * T_Br``
14    ``Y1 = G_W * T_Dr``
15    ``R0 = rsqrt(A00)``, pivot test against ``EPS_B``
16    ``A10 = A10 * R0``
17    ``A20 = A20 * R0``
18    ``A30 = A30 * R0``
19    ``Y0 = Y0 * R0``
20    ``A11 = A11 - A10 * A10``
21    ``A21 = A21 - A20 * A10``
22    ``A31 = A31 - A30 * A10``
23    ``A22 = A22 - A20 * A20``
24    ``A32 = T_P - A30 * A20``
25    ``A33 = A33 - A30 * A30``
26    ``Y1 = Y1 - A10 * Y0``
27    ``Y2 = T_Pr - A20 * Y0``
28    ``Y3 = T_r - A30 * Y0``
29    ``R1 = rsqrt(A11)``, pivot test against ``EPS_S``
30    ``A21 = A21 * R1``
31    ``A31 = A31 * R1``
32    ``Y1 = Y1 * R1``
33    ``A22 = A22 - A21 * A21``
34    ``A32 = A32 - A31 * A21``
35    ``A33 = A33 - A31 * A31``
36    ``Y2 = Y2 - A21 * Y1``
37    ``Y3 = Y3 - A31 * Y1``
38    ``R2 = rsqrt(A22)``, pivot test against ``EPS_G``
39    ``A32 = A32 * R2``
40    ``Y2 = Y2 * R2``
41    ``A33 = A33 - A32 * A32``
42    ``Y3 = Y3 - A32 * Y2``
43    ``R3 = rsqrt(A33)``, pivot test against ``EPS_O``
44    ``Y3 = Y3 * R3``
45    ``Y3 = Y3 * R3``
46    ``Y2 = Y2 - A32 * Y3``
47    ``Y1 = Y1 - A31 * Y3``
48    ``Y0 = Y0 - A30 * Y3``
49    ``Y2 = Y2 * R2``
50    ``P_O = O_W + Y3``
51    ``Y1 = Y1 - A21 * Y2``
52    ``Y0 = Y0 - A20 * Y2``
53    ``Y1 = Y1 * R1``
54    ``P_G = G_W + Y2``
55    ``Y0 = Y0 - A10 * Y1``
56    ``Y0 = Y0 * R0``
57    ``P_S = S_N + Y1``
58    ``P_B = B_W + Y0``
====  =================================================

In words, the program forms ``N`` and the right side with ``G2 = g*g``,
damps the diagonal by ``N_ii * (1 + lambda) + eps_i``, and for every pivot in
turn takes the reciprocal, scales its column and the right side, and
subtracts the products from the later columns in ascending order of ``k``.
The back substitution subtracts the known steps in descending order of
``j``. ``Y3`` is multiplied by ``R3`` twice, once for ``y`` and once for
``x``. The four additions at the end write the new parameters.

Verification
------------

The unit test in ``tests/unit/solver`` runs tiles of four iterations
through ``rcf_solver`` and compares every lane value, parameter, residual
and flag bit for bit with the reference model. It also checks the cycle
limits above. The cases cover well-conditioned and singular systems, flat
tiles, NaN start values, saturating gains, clamped steps at both ends, pivot
floors, NaN and infinite settings, random sums over the whole 48-bit range
and rounding ties in the conversions. ``python3 model/solver.py`` checks the
model against a double-precision solve.
