r46: a table of group places, any released group for the next strip
====================================================================

Trial of the first way to let the strip of block ``c + 1`` into the window
whatever block ``c`` still reads. Each window keeps, for every one of its
eight strips, the place of each group of three rows (8 x 16 entries of 4
bits), and each group of the new strip takes the lowest group of block
``c``'s oldest strip that the sequencer has released and that no earlier
group has taken. The sequencer releases every group that no remaining read
touches and counts them, so the new strip waits only for the number of free
groups, not for their order. The RTL of the trial is kept as
``runs/r46_place_table.patch`` against commit 616598f; it was not committed
to ``rtl/``.

Function
--------

With the reference model's rule changed to match (three rows for each
released group), the bench passed all sixteen items of the first revision
on cases regenerated from it, and the second and third revisions passed
theirs. The reference model gave these rows (170 x 4 blocks, rows 1 and 2):

=================================  ================  ================
Field                              Before (616598f)  Place table
=================================  ================  ================
saturated, seed 1                  15,515 / 15,436   13,924 / 13,897
saturated, seed 2                  15,374 / 15,407   13,924 / 13,915
alternating                        18,834 / 18,834   13,933 / 13,933
bench far30, far70, far100         13,990, 14,506,   13,906, 13,915,
                                   14,799            13,915
=================================  ================  ================

A new group needs only that as many groups be free as came before it, and a
block releases at most four groups a candidate, so the table bounds the wait
for any field, and the workload's 13,770, 13,818 and 13,912 did not change.

Layout
------

The cost is in the central band, which had little room to spare:

================================  ===============  ===============
Synthesis (estimate of the flow)  616598f          place table
================================  ===============  ===============
cells                             26,965           37,880
registers                         6,476            8,357
area with the macros              2,303,931 um2    2,404,485 um2
window module, cells              949              3,923
sequencer module, cells           3,131            5,044
================================  ===============  ===============

Global routing of the placed trial failed (``GRT-0116``)::

    [INFO GRT-9038] Overflow of the first routes: 96524 tracks on 54536 gcell edges
    [INFO GRT-9038] Overflow: 31530 tracks on 26670 gcell edges, 14239 edges short of tracks.
    [WARNING GRT-9012] 28% of the die asks for more than detailed routing can fill,
    up to 250% near (248.4, 1035.0) um.

The same flow on commit 616598f ends global routing 816 tracks over from
37,665 at the first routes. The table's 1,536 flops a design and their
multiplexers fill the whole band (``place_rudy.png`` of the trial, not kept),
so the approach cannot be laid out on the present floorplan, whose die area
is already a listed miss. It was dropped for the turn of three groups (r47,
r48).
