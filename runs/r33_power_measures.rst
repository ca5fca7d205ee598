r33: power recovery, measure by measure
=======================================

Release 1.2 drew 121.65 mW on the sustained workload (r31, first revision),
and the target is 105.0 mW. We broke that figure down with
``scripts/power_breakdown.py`` (``doc/microarchitecture.rst``, "Power"),
and judged each measure after the clock tree with ``make power_tree``: the
tree's netlist runs the workload in the simulator, and its power is taken
at the typical corner with wires estimated from the placement. The macro
allowance of the limits (47 mW) is added to every figure below. All layouts
ran at eight threads.

The estimate after the tree reads 2.3 to 2.9 mW below sign-off on the same
layout (118.75 against 121.65 mW on r31's base, 100.54 against 103.45 mW on
the trial of sizing with buffers, 100.07 against 102.40 mW on a2a3d09),
part wires and repairs after the tree and part the activity of our own
simulation against sign-off's. The repair's choices also move the
logic's share by up to 0.6 mW between runs of nearly equal netlists, so a
measure's saving is read from the lines of the breakdown that it touches.

Measures after the tree
-----------------------

=======================================  ==========  ======  =======  ======  ======  ======  ======
Layout (cumulative)                      Commit      Macro   Clock    Clock   Flops   Logic   Total
                                                     pins    buffers  gates
=======================================  ==========  ======  =======  ======  ======  ======  ======
release 1.2 (r31)                        060edc4     34.17   11.54    0.36    13.96   11.62   118.75
SRAM port gates                          (trial)     19.89   11.19    0.49    14.00   12.24   104.91
and lane taps after the registers        (trial)     19.89   10.38    0.48    12.41   11.55   101.81
and vector-row count and target gates    5b45638     19.89   9.97     0.47    11.76   11.78   100.98
and sizing off the 1.5 ns cones          (trial)                                              100.77
and window write registers per bank      a2a3d09     19.89   9.59     0.52    11.42   11.55   100.07
=======================================  ==========  ======  =======  ======  ======  ======  ======

Clock buffers are those ahead of and behind the gates together, in mW. The
macro row excludes their output switching and leakage (0.10 mW here). The
trial of the port gates alone ran in a scratch copy of 5b45638 with the lane
and vector-row RTL of release 1.2. The sizing trial was the commit before
the window change, and its breakdown was not kept.

Saving by measure, from the lines it touched:

===========================================  ========  ==========================================
Measure                                      mW        Lines
===========================================  ========  ==========================================
gates on the 20 SRAM port clocks             14.5      macro pins -14.28, SRAM clock buffers
                                                       -0.35, 20 gates +0.13
lane taps picked after the row registers     2.4       flops -1.59, clock buffers -0.81
vector-row count and target behind gates     1.1       flops -0.65, root-branch buffers -0.41
sizing off the 1.5 ns cones (3,115 cells)    0.2       total only
window write registers per bank              0.7       total only (with the sizing: flops
                                                       -0.34, clock buffers -0.38)
===========================================  ========  ==========================================

The measured duties of the SRAM ports (47.9% write and 85.9% read on each
window bank, 1.4% and 4.3% on the vector ring) gave an estimate of
14.33 mW for the port gates, and 14.28 mW came off the macro pins.

Sizing
------

The tree step now downsizes the cells that stand only on paths with more
than 1.5 ns of setup slack (``flow/clock_tree_repair.tcl``), because the
repair recovers power only down to its own setup margin, which would give
away the slack that the second revision's patch needs (design review P2).
A first trial let the repair add and remove buffers too: it removed 888,
added 1,920 and resized 3,193 cells, and saved 0.44 mW after the tree. The
legalization that followed moved registers under the tree that had just
been built, and sign-off then failed the clock slew limit::

    fail slew/func/tt_025C_1v80: 170.89 ps (at most 150),
    u_sequencer.bank[3]$_DFF_PN0_/CLK; 10 of 6521 pins over

The leaf net there ran 306 um over a cluster 139 um wide. With sizes alone
(3,115 cells resized, no cell moved) the saving is 0.21 mW and the clock
passes.

A clock net round the congestion
--------------------------------

The first layout with the port gates (commit 5b45638) failed electrical at
sign-off on one clock net of the classifier's candidate gate::

    fail slew/func/ss_100C_1v60: 2 pins over; worst
    clkbuf_3_2__f__00652_/A 0.7024 ns (at most 0.5)

The global router had sent ``clknet_2_1_0__00652_`` from (1631, 519) to
(1324, 699) by way of (1035, 207), about 1.5 mm, round the congested corner
of the current window's third bank, and the repair after routing left
clock nets alone. A ``clkinv_16`` would have given 0.429 ns but found no
room within 50 um. The repair now gives a clock net a stronger driver, held
to the limit itself, or else a clock buffer halfway along its wire; here a
``clkbuf_16`` split it, and electrical passed with setup and hold unchanged
(+0.162 and +0.057 ns, 104.01 mW).

The third revision on the new base
----------------------------------

The metal stage stopped on its own timing guard at first. The IDENTITY
select now reaches ``identity_read`` through a ``buf_4`` of the antenna
repair, with the gate before it 430 um north, and the copy of that gate
left 0.68 ns (placed between its ends) and then 1.40 ns (placed by the or2)
on the changed nets. Where a buffer by ``identity_read`` drives it alone,
the or2 now takes that net (commit 0e0ab3f).

Sign-off on the layouts of a2a3d09
----------------------------------

``signoff run --only slack,electrical,clocks,power`` (and ``frozen`` for
the revisions) on each revision built from a2a3d09 and 0e0ab3f:

==========================  ==============  ===============  ==============
Figure                      First revision  Second revision  Third revision
==========================  ==============  ===============  ==============
power (workload)            102.40 mW       102.55 mW        102.40 mW
setup, slow corner          +0.398 ns       +0.121 ns        +0.397 ns
hold                        +0.096 ns       +0.097 ns        +0.096 ns
electrical, clocks          pass            pass             pass
frozen                      n/a             pass             pass
==========================  ==============  ===============  ==============

The second revision's stage counted 721 cells added, 309 removed, none
moved or resized, 10 flops added; the third used two ``or2_2``, one
``nor2_2`` and four ``buf_4``. Global routing of the first revision ended
550 tracks over before detailed routing, against 887 in release 1.2, in the
same central band.

By sign-off's instances, the first revision's 102.40 mW is 47.00 of
allowance, 19.87 of macro clock pins, 0.28 of the rest of the macro group,
0.57 of clock buffers ahead of the gates, 8.82 behind them, 0.51 of clock
gates, 11.50 of flops and 13.85 of logic.

Not run here: the whole sign-off, the own checks and the hand-off views,
which the release run gives.
