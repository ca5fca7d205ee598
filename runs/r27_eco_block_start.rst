r27: the second revision's block start and its incremental ECO
===============================================================

Release 1.0's second revision passed a block's first slot inside by the
load stage in setup cycle 7, with five copies of its arithmetic (DR19). Its
patch changed 163 points and copied 2,293 cells, its layout added 4,536
cells, and the incremental route never closed round them, so the stage
routed all 28,226 signal nets again. The slew misses that stayed open at
release 1.0 lay on nets of that whole route.

Block start
-----------

The first slot inside now takes both prepare stages like every later
candidate, and the block's rows wait for it: 0 to 3 cycles by its pair
(``doc/eco.rst``, "The block's first candidate"). The model, the interface
and the specification state the rule, and the generator rebuilt the cases
(commit 95ddc39). Only ``frame_edges/rev2`` and ``stalls_seed2/rev2``
changed, and the bench passed all twelve runs on the patched copy at the
first attempt. Every scratch copy listed in ``doc/eco.rst`` ("Testbench")
failed, release 1.0's patch among them.

=============================  ==============  ==============
Figure                         Release 1.0     Release 1.1
=============================  ==============  ==============
changed points                 163             85
cells copied                   2,293           361
flops added                    13              10
cells after synthesis          28,151          26,341
=============================  ==============  ==============

Of the 85 points, 81 read a new register: ``read_issue`` and
``token_issue`` read ``rows_read``, so every register that they step takes
a new copy of its cone's top. The specification's estimate is about 80
gates and 8 flops.

The review of the new block start found no fault in the architecture and
four in the documents (DR24 to DR27).

Incremental route
-----------------

``eco/layout.tcl`` now destroys the wires of the nets whose pins changed
and of every net of a new, moved or resized cell, and ends the incremental
global route with them. On the final base floorplan that is 1,125 nets.
The global router reported an overflow of 453 after the first pass and
cleared it with the nets around the congestion. The detailed router closed
in one call::

    [INFO GRT-0752] Incremental routing of 1125 nets left an overflow of
    453. Rerouting them with the nets around the congestion, in up to 3
    passes.
    ECO: detailed route with seed 0 leaves 0 violations

Trials
------

Trial 1 (commit 95ddc39's stage, with ``[frozen]`` corrected) ran the
pipeline to the final database and the second revision's whole sign-off:
28 checks pass, setup +0.124 ns, hold +0.069 ns, and ``electrical`` is open
on 4 slew pins at the slow corner::

    wire18266/A    0.500  0.950  -0.450 (VIOLATED)
    hold15080/X    0.500  0.950  -0.450 (VIOLATED)
    wire18267/A    0.500  0.831  -0.331 (VIOLATED)
    hold17175/X    0.500  0.831  -0.331 (VIOLATED)

Both drivers are hold cells of the base (a ``clkbuf_1`` and a
``dlygate4sd2_1``) whose nets fed one base gate or a scan input. The patch
had hung a new cone input on each, as the nearest buffered copy of its
signal. The timing round's design repair then buffered those nets, and
with no free site left among the packed cells beside the sequencer it put
the buffers 214 um away, where the wire from the weak hold cell missed slew.
The routed repair found no free site along the wire, and the last repair no
room for a larger driver.

Trial 2 took such far buffers out again after the design repair (29 of 67)
and left the nets to the routed repair. That repair found no free sites
either, and 8 pins stayed, worst 1.136 ns. It was not kept.

Trial 3 (commit a16e1af) removes the cause: a new load takes a copy that no
hold cell drives wherever one exists. The stage then routes 1,137 nets,
closes in one call, and the last repair starts with no slew pin. Sign-off
on its layout, partial (parasitics, electrical, slack, frozen): electrical
passes all but the pending row that no longer had a miss, slack passes at
every corner and mode, and ``frozen`` passes with the 10 new flops
excepted. The row was removed (commit 869706f), and the release run (r28)
judged the same stage from a clean checkout.

=====================================  ===========  ===========  ===========
Figure (second revision)               Release 1.0  Trial 1      Trial 3
=====================================  ===========  ===========  ===========
nets routed again by the ECO stage     46,149       1,125        1,137
slew pins over 0.5 ns, slow corner     21           4            0
worst slew, slow corner                0.884 ns     0.950 ns     under 0.5 ns
setup, slow corner                     +0.006 ns    +0.124 ns    met
hold                                   +0.079 ns    +0.069 ns    met
=====================================  ===========  ===========  ===========

Trial 3's figures of the whole sign-off are those of r28.

Not run
-------

Trial 2 and trial 3 ran in a scratch checkout with the base layout of this
folder's build, and trial 3's sign-off left out the checks that did not
change with the stage. Trial 1's sign-off failed ``record`` as well, since
its figures differed from release 1.0's recorded ones; only a release run
records.
