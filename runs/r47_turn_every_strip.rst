r47: a turn of three groups for every new strip
===============================================

Trial of a cheaper way: every strip that replaces another in the same pair
of word columns is turned three groups of three rows on, so that its group
``k`` takes the place of group ``k + 3`` of the strip before it, and the
sequencer counts the released groups in the order 3 to 15, 0 to 2. The turn
of strip ``s`` is then ``3 floor(s / 8)``, with no register. Far reads that
are clamped to window row 0 read rows 0 to 8, which this order puts last.
The RTL of the trial was not committed.

=================================  ================  ================
Field (reference model, rows 1-2)  Before (616598f)  Turn of three
=================================  ================  ================
saturated, seed 1                  15,515 / 15,436   13,924 / 13,897
alternating                        18,834 / 18,834   13,933 / 13,933
alternating with vy = +-152        18,440 / 18,495   19,341
30% to one side (mean, seed 1)     13,920            13,938
70% to one side (mean, seed 1)     13,932            14,012
=================================  ================  ================

The turn moves the weak spot rather than removing it. A last read of the
oldest strip that runs across row 9 (first rows 1 to 9) now holds the first
group of the order until its end, which is worse than before, and reads
from rows 12 to 33 hold more of the early order than they did. So a field
of vectors 30 to 60 pixels to one side, whose reads sit near row 20, got
slower, as did the alternating field with vertical components of 152
quarter pixels.

The layout closed at the first try (``make gds NUM_CORES=8`` on the trial,
then sign-off ``--only slack,electrical,clocks``): setup +0.258 ns, hold
+0.088 ns, no electrical miss. Synthesis gave 27,557 cells (+592 on
616598f), global routing ended 1,561 to 2,011 tracks over in the two
versions tried.

The turn was kept only where the block's last read of the oldest strip
starts at row 0 (run r48), which never lets a row in later than before.
