r48: layout trials of the turned strip
======================================

Layouts of the RTL with the strip turned after clamped reads (commit
085b4d6), in a copy of the working tree with ``make gds``, the second and
third revisions' layout targets and sign-off ``--only
slack,electrical,clocks`` (``NUM_CORES=8``; a run at 6 gave the same
layout). Each trial found one fault of the flow, and the commits named
below mend them; the release run r49 lays out the result again from a clean
checkout.

First revision
--------------

Synthesis gave 28,853 cells and 6,581 registers, 1,888 cells and 105
registers more than commit 616598f, most of them in the sequencer's count
(836) and the windows' turns (325 each). Global routing ended 936 tracks
over. Sign-off then found::

    FAIL  slack   setup/func/ss_100C_1v60: -0.014301 ns,
          u_lane_cur.out_pixels[33]$_DFF_P_/Q to u_match_error.pair_texture[53]$_DFF_P_/D
    FAIL  electrical  slew: worst antbuf19820/A 0.7589 ns (at most 0.5)

The setup path crosses the die through seven buffers and five full adders.
The slew pin ends a 1.5 mm wire round the east window macro, whose driver
and far load both missed, and the repair after routing had put its buffer
beside the driver, which left the far end as it was. Commit e533443 sizes
the slowest stages of a path that still misses setup on sign-off's
parasitics (two full adders to ``fa_2``: -0.015 to +0.171 ns) and puts the
buffer of a wire that misses at a load halfway along it (above the macro).
Setup then ended at +0.053 ns, hold at +0.102 ns, and every electrical
check passed.

A cheaper form of the sequencer's count, 89 cells fewer, ended global
routing with ``GRT-0232`` (7,110 tracks over after the power recovery) and
was dropped.

Second revision
---------------

The first ECO missed setup by 2.03 ns from ``u_candidates.step`` to
``u_sequencer.oldest_count``, because the patch took the turn from the
slot flags of the cycle (``inside_next``), which arrive late. With the
table's flags it still ended at -0.93 ns after the ECO flow's repairs, on
some fifty cells of the new cones of the release count. The second
revision tests only candidates inside the window, none clamped, so it now
turns no strip (commits 30346ac and 57f128c), and its ECO then ended its
last repair at +0.06 ns.

Third revision
--------------

The metal stage joins the revision byte (bit 9 of ``IDENTITY``) to the read
data register with a spare ``or2``. On this base the read data and the
select both came from ``buf_1`` repair cells by the register file, and the
nearest cluster stood 200 um away: the check after the metal route found
1.34 ns of slew on both inputs, and the stronger copies ahead of the
buffers still left 0.61 to 0.93 ns. Two trials put one more cluster there
at placement, which moved every later stage: the tested count's patch
point then lay some 600 um from the clusters by its flops, round the east
window macro, and its carry of four and five spare buffers missed setup by
0.40 and 0.92 ns. Commit 3cf659d puts the eleven logic cells of a cluster
beside the register of the ``IDENTITY`` select after routing instead, where
no cluster stands within 100 um, so that nothing else moves. The count's
patch then entered at the same ``clkinv_16`` as before, 140 um from its
spare buffer, and the ``or2`` joined its pins with 116 um of wire. The
check after the metal route also lost its count of misses over the whole
design on placement estimates, which had flipped on an untouched SRAM
output at exactly its limit, for a check of the changed nets' pins on the
extracted wires.

Result
------

With commits e533443 and 3cf659d the first revision ends with setup
+0.053 ns and hold +0.102 ns, and slack, electrical and clocks pass. The
second and third revisions' layout targets end without an error.
