r51: throughput bounds of every revision, and a turn set by the last read
=========================================================================

Model runs only, no layout. They answer two questions about the wait that
the late field shows: does it need far vectors, and can a turn of the new
strip chosen per block remove it.

Vectors inside the window
-------------------------

The late field's arrangement works with vectors of 15 to 21 pixels whose
reads all stay inside the window (``window_field`` in
``model/row_cycles.py``). In the even block rows of ``window_a`` (phase 8)
a block's first candidate is its own record, which reads rows 39 to 47 of
the previous frame's newest strip, and its last candidate that reads the
oldest strip is the record below and to the left, whose read starts at
window row 1. No read is clamped, so the second revision tests the same
candidates as the first and waits in the same way. In the ``_top`` variants
the vertical component moves that read to row 0 (52 instead of 49 at
phase 8, 77 instead of 76 at phase 0). The first revision turns the strip
there and stays at 13,933, but the second revision turns no strip, and its
last read then holds group 0 until its third row.

Reference model, every input offered and the output always ready, interior
rows of a 170 x 4 frame and whole 170 x 96 frames (cycle 0 to the take of
the last record):

==============  =====  ================  ================  =========  =========
Field           Phase  Rows, rev. 1 & 3  Rows, rev. 2      Frame, 1   Frame, 2
==============  =====  ================  ================  =========  =========
window_a        8      13,915 / 18,665   13,915 / 18,665   1,557,734  1,557,734
window_b        0      18,665 / 18,665   18,665 / 18,665   1,785,734  1,785,734
window_a_top    8      13,915 / 13,933   13,915 / 18,834   1,330,602  1,565,846
window_b_top    0      13,933 / 13,933   18,834 / 18,834   1,331,470  1,801,958
==============  =====  ================  ================  =========  =========

``model/row_bound.py`` now derives the second revision as well: any slot
may be outside the window, a block whose first slot inside is in pair ``k``
starts ``k`` cycles late and tests at most ``8 - 2k`` candidates, a block
with no slot inside sends its token in cycle 9 and waits for no beat, and no
strip is turned. Rows of blocks that test nothing let the lag of the fill
streams grow without limit, so the tables stop at 768 beats and a larger lag
is taken to cost one cycle a beat. The script checks that every value it
computes grows by at most one cycle a beat. From its output::

    base revision: Interior row ... 18894 cycles after a row (18665 after a row
      that leaves no beat behind), limit 14843
    Frame, cycle 0 to the take of its last record: 1785734 cycles, limit 1425000
    second revision: Interior row ... 19063 cycles after a row whose blocks all
      test a candidate (18834 after a row that leaves no beat behind), limit 14843
      a row that starts c beats of the row before behind takes at most 18834 + c cycles
    Frame, cycle 0 to the take of its last record: 1801958 cycles, limit 1425000

``window_b_top`` reaches the second revision's row and frame bounds exactly.
A row of the second revision after rows whose blocks all skip is longer
than the row bound while the streams catch up. With block rows 0 to 2 at the
ends of the range and small vectors below (``skipped rows`` in
``model/row_bound.py``), row 1 takes 1,530 cycles and row 2 22,099, together
23,629 of the 29,686 that two rows may take, and the 4-row frame 33,846
cycles against a bound of 69,230.

The earlier script crashed after its bound, at a field that passed a third
argument to ``alternating_field``, which took two. The field now takes a
vertical component, and the script runs to its verdict.

A turn set by the last read
---------------------------

Trial in a copy of the model: block ``c``'s last read of the oldest strip,
at window row ``y``, sets the turn of the new strip to ``floor(y / 3) + 3``
groups, or ``floor(y / 3) + 4`` where ``y`` is not a multiple of three, so
that the groups of that read take the last places, whatever row it starts
at. The turn register of each pair of word columns is four bits wide
already, so the RTL would need the amount and a subtractor for the reads
during the refill, not a table. The bound derived for it (``model/row_bound.py``
on the trial model, ``--revisions 1``):

=================================  ===================  =================
Base revision                      Built (turn at y=0)  Turn by last read
=================================  ===================  =================
late, rows 1 / 2                   18,665 / 18,665      13,933 / 13,933
window_a                           13,915 / 18,665      13,915 / 13,933
window_b                           18,665 / 18,665      13,933 / 13,933
spread                             17,267 / 16,376      17,267 / 15,494
saturated, seed 1                  14,151 / 14,133      14,151 / 14,133
bound, row after a clean row       18,665               18,327
bound, row                         18,894               18,556
bound, frame                       1,785,734            1,753,286
=================================  ===================  =================

A single turn puts only the last read's groups at the end of the order.
Where an earlier candidate still reads groups that the turn places early,
those hold the strip back as before: in the spread field candidates 4 to 7
read all 16 groups of the oldest strip, and the row still takes 17,267
cycles. The bound falls by only 338 cycles a row, so the approach cannot
meet the limit and no RTL was written for it. Only a free choice of place
for every group meets the limit for any field, which is the table of run
r46 that could not be routed.

The whole frames of ``window_a`` and ``window_b`` in the second revision
come from the case generator's model runs, which gave the same cycles in all
three revisions. Not run: whole frames of the trial.
