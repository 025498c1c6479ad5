Ranking algorithm
=================

This page defines what the block computes, bit for bit. The reference model
(``model/rdo_model.py``) follows it exactly, and the testbench compares the
block with the model. All arithmetic is on integers. ``>>`` is an arithmetic
shift (it rounds towards minus infinity), ``clip(lo, hi, x)`` limits ``x`` to
the closed range, and ``sat(n, x)`` is ``min(x, 2**n - 1)`` for a value that
is never negative.

A block is one 16x16 luma block with its source samples and eight vector
pairs. Each pair has an L0 and an L1 prediction. The block returns the eight
pairs in rank order with the cost, rate and distortion of each.

Samples
-------

Source samples are unsigned 10-bit values (0 to 1023).

Prediction samples are the VVC intermediate predictions of 10-bit video, whose
nominal precision is 14 bits. Their range is wider than 14 bits: the
half-sample filter gives -6,138 to 22,506. The block therefore takes each
prediction sample as a signed 16-bit value equal to the VVC intermediate
prediction minus 8,192 (the offset that the interpolator subtracts to centre
the range). Every one of the 16 bits is used.

Bi-prediction and residual
--------------------------

For row ``r`` and column ``c`` (both 0 to 15) of pair ``p``::

    pred[r][c] = clip(0, 1023, (P0[r][c] + P1[r][c] + 16384 + 16) >> 5)
    res[r][c]  = src[r][c] - pred[r][c]

The constant 16384 adds back twice the 8,192 offset, and 16 rounds the shift
by 5. The residual lies in -1023 to 1023.

Transform
---------

``M`` is the 16-point integer DCT-II matrix of H.266 (the even rows of the
32-point matrix), with ``M[0][n] = 64``. For ``k`` from 1 to 15 it is given by
the angle index ``a = ((2n + 1) k) mod 64``::

    T = [_, 90, 89, 87, 83, 80, 75, 70, 64, 57, 50, 43, 36, 25, 18, 9, 0]
    a' = 64 - a if a > 32 else a
    M[k][n] = -T[32 - a'] if a' > 16 else T[a']

The first pass transforms each row, the second each column. Each pass rounds,
shifts and clips to 16 bits::

    inter[r][k] = clip(-32768, 32767, (sum over c of M[k][c] res[r][c] + 16) >> 5)
    coef[v][k]  = clip(-32768, 32767, (sum over r of M[v][r] inter[r][k] + 512) >> 10)

``k`` is the horizontal frequency (x) and ``v`` the vertical frequency (y) of
the coefficient. With residuals in -1023 to 1023 neither clip can act: the
largest magnitude of either pass is 32,736. The transform therefore has no
clipping logic, and the clips stay in the definition for the model.

Scan order
----------

The block is coded in 4x4 coefficient groups. Both the groups within the block
and the coefficients within a group follow the up-right diagonal scan of
H.266. For a 4x4 grid, the scan visits the anti-diagonals ``d = x + y`` from 0
to 6, and within each anti-diagonal goes from the largest ``y`` to the
smallest. The first six positions (x, y) are therefore (0,0), (0,1), (1,0),
(0,2), (1,1), (2,0).

Scan position ``pos = 16 g + i`` is coefficient ``i`` of group ``g``, where
``g`` indexes the groups in scan order and ``i`` the coefficients within the
group. Its frequencies are ``x = 4 gx + ix`` and ``y = 4 gy + iy``.

The trellis runs in reverse scan, from position 255 down to position 0. Last
position coding is not modelled: every position is coded, and the trellis
always starts at position 255.

Quantization candidates
-----------------------

The slice gives the quantizer step ``STEP`` (12 bits) and its reciprocal
``RECIP`` (17 bits). The host writes ``RECIP = floor(65536 / STEP)``. The
block uses both values as written, so an inconsistent pair still gives a
defined result.

For a coefficient of magnitude ``a = |coef|`` (0 to 32768)::

    t  = (a * RECIP) >> 16
    k0 = max(1, t >> 1)
    k1 = max(1, (t + 1) >> 1)

Quantizer Q0 reconstructs level ``k`` at ``2 k STEP`` and has the nonzero
candidates ``k0`` and ``k0 + 1``. Quantizer Q1 reconstructs level ``k`` at
``(2 k - 1) STEP`` and has the nonzero candidates ``k1`` and ``k1 + 1``. Both
quantizers also have level 0, reconstructed at 0. Of the two nonzero
candidates of a quantizer, one is even and one is odd; they are called
``ke`` and ``ko``.

The distortion of a candidate with reconstruction ``rec`` is::

    D = sat(32, (a - rec) ** 2)

so level 0 has ``D = a ** 2``.

Rate model
----------

The rate of a level depends on the quantizer ``q`` of the state that codes it
(0 for states 0 and 1, 1 for states 2 and 3), on the context class ``c`` of
that state, and on the level magnitude ``m``. The slice loads a table of 60
λ-weighted rates, ``TABLE[q][c][b]`` (16 bits unsigned, ``b`` from 0 to 5), and
an escape weight ``ESCAPE`` (16 bits, λ per escape bin)::

    b = min(m, 5)
    eglen(v) = 2 floor(log2(v + 1)) + 1
    R(q, c, m) = TABLE[q][c][b] + (ESCAPE * eglen(m - 5) if m >= 5 else 0)

``R`` is below ``2**22``. The sign bin is folded into the table entries of
nonzero levels by the host.

Context class and state update
------------------------------

Every trellis state carries a neighbour template ``tmpl`` (7 bits) and a count
``rem`` of context-coded bins still allowed (9 bits). The context class is::

    c = 4 if rem < 4        (bypass coding)
        0 if tmpl == 0
        1 if tmpl <= 2
        2 if tmpl <= 5
        3 otherwise

When a state codes level magnitude ``m``, its successor gets::

    tmpl' = (tmpl >> 1) + min(m, 63)
    rem'  = rem - bins(m) if rem >= 4 else rem
    bins(0) = 1, bins(1) = 2, bins(m >= 2) = 4

``tmpl'`` never exceeds 126. ``rem`` starts at 448, the limit of context-coded
bins for a 16x16 block (7/4 of the sample count), and never goes below 0.

Dependent quantization trellis
------------------------------

The four states follow the H.266 transition table, with the level's parity
``k & 1`` selecting the branch:

=====  =================  ================
State  Next, even level   Next, odd level
=====  =================  ================
0      0                  2
1      2                  0
2      1                  3
3      3                  1
=====  =================  ================

Each next state ``s'`` therefore has one predecessor ``pe`` on an even branch
and one ``po`` on an odd branch, and both use the same quantizer ``q``:

======  ====  ====  ===
``s'``  pe    po    q
======  ====  ====  ===
0       0     1     0
1       2     3     1
2       1     0     0
3       3     2     1
======  ====  ====  ===

An even branch has two candidates, level 0 and ``ke`` of quantizer ``q``. Both
leave the same predecessor, so their choice does not depend on the path cost.
For every quantizer and every class the candidates' own costs are formed
ahead of the loop::

    Z    = a ** 2 + R(q, c, 0)
    Ne   = D(ke) + R(q, c, ke)
    E    = Ne if Ne < Z else Z          (ties go to level 0)
    O    = D(ko) + R(q, c, ko)

``E`` and ``O`` are below ``2**33``. This two-input form is exactly equal to a
trellis with three candidates per next state, because the two even candidates
share their predecessor.

Each state holds a cost ``J`` (40 bits), a path rate ``Rp`` (32 bits),
``tmpl`` and ``rem``. For each position, every next state ``s'`` is formed
from its two predecessors, each using its own class::

    Je = sat(40, J[pe] + E(q, class(pe)))
    Jo = sat(40, J[po] + O(q, class(po)))
    take the even branch if Je < Jo, or if Je == Jo and pe < po

The winner's level gives the new ``tmpl`` and ``rem``, its cost is the new
``J``, and ``Rp`` grows by the winner's ``R``. ``Rp`` cannot exceed
256 x (2**16 - 1) x 34, so it never saturates in 32 bits.

At position 255 state 0 starts with ``J = 0``, ``Rp = 0``, ``tmpl = 0`` and
``rem = 448``. States 1 to 3 start with ``J = 2**40 - 1`` and the same other
fields. A saturated cost stays saturated, so such states never win against a
reachable path.

After position 0 the winning state is the one with the lowest ``J``, ties
going to the lower state. The pair's result is::

    cost       = J                         (40 bits)
    rate       = sat(24, Rp)
    distortion = sat(32, J - Rp)

The distortion is formed from the full-width path rate first and saturated
after, so a large rate never corrupts it.

Ranking
-------

The eight pairs are sorted by cost, ascending, and ties go to the lower pair
index. The output sends them in that order.
