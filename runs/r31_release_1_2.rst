r31: release 1.2 run
=====================

``make -j 2 signoff NUM_CORES=8`` ran from a clean checkout of commit
060edc4, with ``build/`` a link to an empty folder. It rebuilt synthesis,
the first revision's layout with its 442 spare cells and its repair on the
routed database, the second revision's patch, synthesis and ECO layout on
that base, the third revision's patch, synthesis and metal stage on spares,
the hand-off views of all three, and then the whole sign-off (recorded) and
the own checks of each. It ended with exit status 0 after 52 minutes.
Commit 060edc4 is release 1.2. The checkout has no ``../shared``, so the
lock check had nothing to compare and reads not applicable; ``signoff
lock`` in the repository passes.

Against the first run of release 1.2 (r30, commit b5011a9, now named
1.2-rc1) only the third revision's metal stage changed: it routes the
changed nets with every other wire held (``doc/eco.rst``, "Third revision",
"Steps"), and the copy of the IDENTITY read select takes each input from
the net with the strongest driver ahead of its buffers. The first and second
revisions' layouts, sign-off figures and own checks equal r30's.

Verdicts
--------

::

    SIGNOFF OPEN occ (not signed off): 27 passed; open: goals; not
    applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN occ_eco (not signed off): 28 passed; open: goals; not
    applicable: lock, rebuilt, levels, faults, record
    SIGNOFF OPEN occ_metal (not signed off): 28 passed; open: goals; not
    applicable: lock, rebuilt, levels, faults, record

The open ``goals`` row of each is the die area of the outline, listed in
``signoff/pending``. The third revision's ``electrical`` row, open in r30
with two pins of base net ``_01637_`` at 0.5014 ns, passes:

::

    PASS  electrical   20 of 20 items passed
    slew/func/ss_100C_1v60: 0 pins over; worst
    u_vector_rows.u_ring.u_macro/addr1[6] 0.3833 ns (at most 0.5)

Figures
-------

==================================  ===================  ===================  ===================
Figure (sign-off)                   First revision       Second revision      Third revision
==================================  ===================  ===================  ===================
setup, slow corner                  +0.372 ns            +0.139 ns            +0.378 ns
hold, worst corner and mode         +0.053 ns            +0.053 ns            +0.053 ns
worst slew, slow corner             0.383 ns             0.387 ns             0.383 ns
register clock slew                 139.0 ps             142.2 ps             140.0 ps
port skew                           0.196 ns             0.202 ns             0.194 ns
mean core clock arrival, slow       3.569 ns             3.580 ns             3.571 ns
static IR drop                      0.041%               0.041%               0.041%
power (workload)                    121.65 mW            121.77 mW            121.66 mW
cells after synthesis               26,160               26,331               26,200
registers                           6,831                6,841                6,831
cell area                           466,137 um2          468,956 um2          466,137 um2
wire length                         2,387,394 um         2,439,257 um         2,389,815 um
router violations, DRC              0, 0                 0, 0                 0, 0
coverage, lines and branches        99.68%, 99.44%       99.69%, 99.46%       99.68%, 99.44%
mutants, all and control            27 of 30, 19 of 20   27 of 30, 19 of 20   27 of 30, 19 of 20
global-route overflow before        887 tracks           224 tracks (ECO's    3 tracks (the first
detailed routing                                         incremental route)   round, 20 nets)
==================================  ===================  ===================  ===================

The third revision's worst slew is now the first revision's SRAM address
pin. Its setup slack rose from +0.372 to +0.378 ns against r30 and the
first revision, on the same worst path (the core reset's release stage to
the previous window's write enable); the cause of the 6 ps was not traced.

Own checks
----------

====================================  =============  ==============  ==============
Check                                 First          Second          Third
====================================  =============  ==============  ==============
hold-or-advance loop slack            1.670 ns       2.747 ns        1.669 ns
idle power, share of the workload's   4.16%          4.16%           4.16%
flops behind clock gates              96.75% (6,609  96.76% (6,685   96.75% (6,675
                                      of 6,831)      of 6,909)       of 6,899)
scan shift through every chain        pass           pass            pass
four-state run, control outputs       none unknown   none unknown    none unknown
frozen macros and power grid          n/a            pass            pass
====================================  =============  ==============  ==============

Every bad case of the own checks failed as it must. The third revision's
loop slack fell by 1 ps against r30: its worst end is still
``frame_count[7]`` from ``record_taken``; the cause was not traced.

ECO counts
----------

=====================  ==================  ===================
Count (``frozen``)     Second revision     Third revision
=====================  ==================  ===================
cells added            730                 0
cells removed          295                 0
cells moved            0                   0
cells resized          0                   0
nets routed again      3,508               34 (334 in r30)
spares used            0                   8
=====================  ==================  ===================

The third revision uses the spares of r30: two ``or2_2``, two ``nor2_2``
and four ``buf_4`` (``spare_23_6``, ``spare_23_4``, ``spare_23_2``,
``spare_22_2``, ``spare_21_2``, ``spare_19_2``, ``spare_5_6`` and
``spare_5_4``). Its route took three rounds:

=====  ==========  ===========  =============  ==========================
Round  Margin      Nets routed  Violations     Held nets let go after it
=====  ==========  ===========  =============  ==========================
1      0 um        20           10             24
2      1 um        44           2              8
3      3 um        52           0              none
=====  ==========  ===========  =============  ==========================

The violations of the first round (``more nets than tracks``) lay where the
new nets reach the two spares by the register port. Sign-off counts 34 nets
whose wiring changed. ``make rev3_counts`` gives 0 cells added, removed,
moved and resized.

Trials before the run
---------------------

Each trial below ran the metal stage on the first revision's final layout
of r30, which this run rebuilt unchanged:

=====================================  ======================================  ======================================
Trial                                  Result                                  Fix that followed
=====================================  ======================================  ======================================
every other net held, changed nets     27 violations, pins of the select net   let held nets go where violations are
routed anew, one round                 walled in by held wires
held nets kept their ordinary wires    352,088 violations in the first round   held nets lose their ordinary wires
beside the special ones
rounds from the patched DEF each time  6, then 16 violations in new places     each round starts from the last one's
(nets that only gained pins kept                                               wires
their wires)
rounds from the last round's wires,    27 violations in each of four rounds,   the select copy takes its input from
copy's pin on the ``buf_6`` select     as the router put back its given        the ``buf_12`` net ahead of the
net                                    wires; the select net at 0.57 ns        ``buf_6``
                                       (flow's extraction, 0.39 in the base)
the release's stage                    3 rounds, 0 violations; a trial         none
                                       sign-off of the third revision passed
                                       every check but the die area and the
                                       stale pending row of its slew miss,
                                       which was then removed
=====================================  ======================================  ======================================

The project's new checks were each seen to fail on a bad input:
``eco/splice_nets.py`` on a listed net that the patched DEF lacks, on a
routed DEF whose ``VIAS`` section differs, and on a net with no wires in the
routed DEF; ``eco/metal_check.tcl`` on a cell list with ``_23336_`` moved by
one site (``metal check: 1 cells changed and 0 removed``) and, through
``make rev3_layout_case``, on the patch without its spare buffers
(``metal ECO: 7 timing or slew misses``, the ``nor2`` at 4.03 ns of slew);
``eco/metal_route.tcl`` on its last round with violations left (the fourth
trial above).

Not run
-------

Nothing of the three runs was left out.
