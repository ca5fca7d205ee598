Specification
=============

``occ`` is the occlusion classifier and background-vector selector of a WXGA
120 Hz frame-rate converter. It sits between the motion estimator and the
interpolator. For every 8x8 block of the interpolated frame it tests up to
``CANDIDATES`` vectors from the block's 3x3 neighborhood against the
previous, current and next frames, picks a background vector, and labels
each 4x4 sub-block normal, covering or uncovering with the vector and fetch
mode that the interpolator should use. The frame is 1360 x 768 pixels, or
170 x 96 blocks, and one interpolated frame must take no more than 1/60 s,
which is 1,425,000 cycles of the 85.5 MHz core clock.

The ports, registers, handshakes and the cycle rules of the streams and the
sequencer are in :doc:`interface`. This page defines what the block computes,
then how it is built: pipeline, memories, clocks, floorplan and budgets.
The reference model in ``model/`` implements exactly this page and
:doc:`interface`, cycle for cycle.

Processing
----------

Block ``(r, c)`` covers pixels ``8c`` to ``8c+7`` across and ``8r`` to
``8r+7`` down. Each block is handled in four steps: candidates, projection,
errors and decision.

Candidates
~~~~~~~~~~

The nine records around the block are taken in this order, with rows and
columns clamped to the frame as in the fetch:

=====  =======================
Index  Record
=====  =======================
0      ``(r, c)``, the center
1      ``(r, c-1)``
2      ``(r, c+1)``
3      ``(r-1, c)``
4      ``(r+1, c)``
5      ``(r-1, c-1)``
6      ``(r-1, c+1)``
7      ``(r+1, c-1)``
8      ``(r+1, c+1)``
=====  =======================

Walking this list, a record whose vector (``vx`` and ``vy`` together)
differs from every earlier one opens a new slot. The first ``CANDIDATES``
slots are kept, so slot 0 always holds the center vector, and the block has
``n = min(distinct vectors, CANDIDATES)`` candidates.

For each kept slot ``j`` the **count** is the number of the nine records
with that vector and ``weak = 0``, and the **error sum** is the sum of their
``error`` fields. The **background** slot is the one with the largest count;
a tie goes to the smaller error sum, and a further tie to the lower slot.
With every record weak, the background is slot 0.

Projection
~~~~~~~~~~

With ``p`` the ``PHASE`` field (sixteenths), a vector ``(vx, vy)`` is
projected into each frame in quarter pixels, with ``>>`` an arithmetic
(flooring) shift::

    px = (p * vx + 8) >> 4          py = (p * vy + 8) >> 4
    previous: dx = -vx - px         dy = -vy - py
    current:  dx = -px              dy = -py
    next:     dx = vx - px          dy = vy - py

Each offset splits into an integer part ``dx >> 2`` and a fraction
``dx & 3``. The window position in that frame is ``x = 28 + (dx >> 2)``,
``y = 20 + (dy >> 2)`` with fractions ``fx = dx & 3`` and ``fy = dy & 3``.
The read of a candidate in one frame covers window columns ``x`` to ``x+8``
and window rows ``y`` to ``y+8``, so it lies **inside the window** when
``0 <= x <= 55`` and ``0 <= y <= 39``. A candidate is outside when any of
its three frames is outside.

- Base revision: each frame's ``x`` is clamped to 0 to 55 and ``y`` to 0 to
  39, the fractions are kept, and every candidate is tested.
- Revision 2: a candidate that is outside is skipped. It issues no row, and
  its errors read as saturated (4095 for every sub-block and both errors).

For vectors of ordinary size every frame stays inside: at any phase the
previous frame sees at most twice the vector, and the window reaches 27
pixels right, 28 left, 19 down and 20 up from the block.

Interpolation
~~~~~~~~~~~~~

For one candidate and one frame, row ``i`` (0 to 8) reads window row
``y + i``, pixels ``x`` to ``x + 8`` (``q0`` to ``q8``). The lane
interpolates across and then down, rounding each step::

    h[j] = (q[j] * (4 - fx) + q[j+1] * fx + 2) >> 2              j = 0 .. 7
    o[i-1][j] = (h_(i-1)[j] * (4 - fy) + h_i[j] * fy + 2) >> 2   i = 1 .. 8

so the nine rows give the eight rows ``o[0]`` to ``o[7]`` of the block as
that frame sees it along the candidate.

Errors and texture
~~~~~~~~~~~~~~~~~~

With ``P``, ``C`` and ``N`` the interpolated previous, current and next
pixels, each sub-block ``s = 2 (m >> 2) + (j >> 2)`` (row ``m``, column
``j``) gets two sums of absolute differences, each at most 4080::

    SADpc[s] = sum |P - C|          SADcn[s] = sum |C - N|

The **cost** of a candidate for a sub-block is ``SADpc + SADcn``.

The block's **texture** ``T`` is measured on the current frame of the first
candidate that is tested: the sum of ``|C[m][j+1] - C[m][j]|`` over
``m = 0..7, j = 0..6`` plus the sum of ``|C[m][j] - C[m-1][j]|`` over
``m = 1..7, j = 0..7`` (at most 28,560). A block that tests no candidate
has ``T = 0``. The texture raises both thresholds, because a textured area
gives larger errors for a correct vector::

    s_t       = ((T >> 5) * TEXTURE_GAIN) >> 6
    match     = min(8191, MATCH_THRESHOLD + s_t)
    margin    = min(4095, OCCLUSION_MARGIN + (s_t >> 1))

Decision
~~~~~~~~

For each sub-block, the **best** candidate is found by starting from slot 0
with a cost of 8190 and taking, in test order, each candidate whose cost is
strictly lower than the best so far. A skipped candidate never wins, and a
block that tests nothing keeps slot 0. With ``a`` and ``b`` the background
slot's ``SADpc`` and ``SADcn`` for the sub-block:

=========================================  ===========  ==============  ==========
Condition, first that holds                Label        Fetch mode      Vector
=========================================  ===========  ==============  ==========
best cost ``<= match``                     normal       bidirectional   best
``a + margin < b``                         covering     backward        background
``b + margin < a``                         uncovering   forward         background
otherwise                                  normal       bidirectional   best
=========================================  ===========  ==============  ==========

A covering area is seen in the previous and current frames along the
background vector but is hidden in the next, so the interpolator fetches it
from the current frame only. An uncovering area appears in the next frame,
which is then the only source.

The record holds the four sub-block vectors, labels and fetch modes, the
background slot's vector, the first-of-frame bit for block (0, 0) and the
number of candidates tested (``n``, or the in-window count in revision 2).
