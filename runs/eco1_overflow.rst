FP32 tile sums from finite inputs
=================================

Release 1.2 sets ``ERROR.gradient_not_finite`` for a record with an infinite or NaN sum. Apart
from an infinite or NaN input, such a sum can only come from an FP32 overflow, so the nine sums
were bounded from the number formats and the pair arithmetic of the reference model, which the
RTL matches bit for bit. The figures below are printed by ``python3 runs/eco1_overflow.py``,
which reads the constants of ``model/bru_fp.py`` and runs the release 1.1 model on the case at
the end.

Bounds of one pair
------------------

Only a blended pair contributes, and it has alpha between 1/255 and 0.9902, G at most 1, T at
most 1 and a power of at least ``LN_MIN``, so u\ :sup:`2` + v\ :sup:`2` is at most 11.09 and
|u| and |v| at most 3.33. Colors, opacity and targets are finite FP16 values of at most 65504.
C is a weighted sum of colors whose weights add up to less than 1, and S is a convex blend of
colors, so both stay within 65504. That gives |dC| at most 262016, |c - S| at most 131008,
|dalpha| at most 1.03e11 and |g| = |G O dalpha| at most 6.75e15.

The offsets dx and dy are bounded only through the conic factors. With p and r at least
2\ :sup:`-14` (subnormals are read as zero) and q = 0, |dx| is at most 3.33 x 2\ :sup:`14`,
about 54,600. A nonzero q lets p dx cancel q dy, and then |dx| reaches 5.9e13. With p = 0 the
Gaussian is a band across the tile, and dx is limited only by the FP32 mean.

.. list-table::
   :header-rows: 1

   * - sum
     - pair term
     - largest pair term
     - largest tile sum (256 pairs)
     - overflow
   * - mean x
     - g p u
     - 1.5e21
     - 3.8e23
     - no
   * - mean y
     - g (q u + r v)
     - 2.1e21
     - 5.3e23
     - no
   * - conic a, b, c with q = 0
     - g dx\ :sup:`2`/2, g dx dy, g dy\ :sup:`2`/2
     - 2.0e25
     - 5.1e27
     - no
   * - conic a, b, c with q free
     - the same
     - 1.2e43
     - 3.0e45
     - reachable
   * - conic a with p = 0
     - g dx\ :sup:`2`/2
     - infinite
     - infinite
     - reachable
   * - opacity
     - G dalpha
     - 1.0e11
     - 2.6e13
     - no
   * - color r, g, b
     - alpha T dC
     - 2.6e5
     - 6.6e7
     - no

The largest FP32 value is 3.4e38. The mean, opacity and color sums stay at least 14 orders of
magnitude below it for any finite input. The three conic sums can overflow, either in the tile
sum of finite pair terms or in a pair term itself, once the Gaussian's mean lies far from the
tile along a direction that its factors leave unbounded. No Gaussian of a real scene lies
2\ :sup:`62` pixels away, but the inputs are legal, so the flag must cover the case.

Case
----

Run ``not_finite`` holds the case as tile 135: one Gaussian with p = q = 0, r = 1, opacity 1
and color (1, 1, 1), its mean at x = -2\ :sup:`62` and at the tile's middle row, and every
target 0. Its 96 blended pairs all have conic-a terms of one sign.

::

  conic a  largest pair term   4.97e+37, terms added  -1.81e+39, sums at LANES = 1, 2, 4: ff800000 ff800000 ff800000
  conic c  largest pair term      0.711, terms added      -42.6, sums at LANES = 1, 2, 4: c22a6400 c22a6400 c22a6400
  opacity  largest pair term       4.67, terms added        170, sums at LANES = 1, 2, 4: 432a1710 432a1710 432a1710

Every pair term is finite, and the conic-a sum overflows to -inf at each lane count, while the
other eight sums are finite. The model's own test holds this (``make eco-model-test``), and the
record with the flag it sets is checked by the testbench in run ``not_finite``, which passed on
the patched RTL. A planted fault that flags NaN sums alone fails that run at this tile.

The bounds are upper bounds from the formats, not figures of any scene, and rounding in TF32
and FP32 is left out of them. Gradients of infinite or NaN inputs are not bounded here, since
they set the flag by their own values.
