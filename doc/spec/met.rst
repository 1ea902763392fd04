MET Accumulator
===============

The MET accumulator sums the prompt contributions of the unmasked links and turns the negated
vector sum into a magnitude and an angle with a CORDIC of fixed length. It also keeps the px and
py sums of 64 z0 bins, from which the later second sum over a z window around the leading vertex
is formed by a prefix-sum lookup. The model function ``met.accumulate`` in ``model/l1vtx/met.py``
is the reference, with the conventions of the pair engine for shifts and saturation.

Sums
----

Every prompt contribution of a link that is not masked for the event is added once. The sums
are listed below.

=============  =====  ==============================================================
Value          Width  Definition
=============  =====  ==============================================================
``sum_px``     19 s   sum of ``px``, LSB 2^-3 GeV
``sum_py``     19 s   sum of ``py``, LSB 2^-3 GeV
``sum_pt``     19 u   sum of ``pt``, LSB 2^-3 GeV
``bin_px[n]``  19 s   sum of ``px`` of the contributions with ``zbin`` equal to ``n``
``bin_py[n]``  19 s   sum of ``py`` of the contributions with ``zbin`` equal to ``n``
=============  =====  ==============================================================

At most 80 contributions of 12 bits are added, so no sum can overflow.

CORDIC
------

The vector ``(x, y) = (-sum_px, -sum_py)`` is the missing transverse momentum. When both
components are zero the magnitude and angle are zero. Otherwise both are shifted left by 8 guard
bits, and a vector in the left half-plane (``x < 0``) is negated with the angle accumulator
starting at 2^19 (half a turn) instead of 0. Then 14 iterations run for ``s`` from 0 to 13.
When ``y > 0`` the step is ``x += y >> s``, ``y -= x >> s`` and ``angle += A[s]``, both shifts
taken from the values before the step. Otherwise the signs of the three updates are reversed.
The arctangent constants are ``A[s] = round(2^20 atan(2^-s) / (2 pi))``, listed below.

=====  =======  =====  =======  =====  =======  =====  =======
s      A[s]     s      A[s]     s      A[s]     s      A[s]
=====  =======  =====  =======  =====  =======  =====  =======
0      131072   4      10417    8      652      12     41
1      77376    5      5213     9      326      13     20
2      40884    6      2607     10     163
3      20753    7      1304     11     81
=====  =======  =====  =======  =====  =======  =====  =======

The results are ``magnitude = (x * 39797) >> 24`` and ``phi = ((angle + 64) >> 7) mod 8192``.
The constant 39797 is ``2^16`` divided by the CORDIC gain of 1.64676, and the shift of 24
removes it with the guard bits. The angle accumulator is 21 bits signed, and ``x`` and ``y`` are
28 bits signed with the guard bits, so neither overflows.

The errors against the exact values are listed below, with the magnitude taken below its
saturation.

=============================  ============
Result                         Error within
=============================  ============
magnitude                      1.01 LSB
angle, MET above 2 GeV         1.28 steps
angle, MET of 16 GeV or more   0.74 steps
angle, MET of 128 GeV or more  0.68 steps
=============================  ============

These bounds come from ``scripts/met_cordic_bounds.py``. It runs every sum vector up to 1,024 GeV
through the model's CORDIC and bounds the longer ones from the decision paths of the iterations.
The first four iterations shift out only zero guard bits, so the truncation of the last ten moves
the magnitude by less than 0.03 LSB, and the gain constant times the CORDIC gain is 1.8 ppm above
one. The largest errors found are a magnitude 1.0089 LSB low for the sums (-44, 959) and an angle
0.7382 steps off for (-12, -155), a MET of 19.4 GeV.

Output
------

The MET word of the output frame takes the fields below.

=========  ======================================================
Field      Definition
=========  ======================================================
``met``    ``min(65535, magnitude)``, LSB 2^-3 GeV
``phi``    ``phi``, steps of 2 pi / 8192
``sumpt``  ``min(65535, sum_pt >> 2)``, LSB 0.5 GeV
=========  ======================================================

The z0 bins are not sent in release 1. Word 9 of the output frame, which will carry the second
sum, is zero.
