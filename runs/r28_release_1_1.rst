r28: release 1.1 run
=====================

``make -j 2 signoff NUM_CORES=8`` ran from a clean checkout of commit
869706f, with ``build/`` a link to an empty folder. It rebuilt synthesis,
the first revision's layout and its repair on the routed database, the
second revision's patch, synthesis and ECO layout (the redesigned block
start and the incremental route of r27), the hand-off views of both
revisions, and then the whole sign-off (recorded) and the own checks of
each. It ended with exit status 0 after 36 minutes. Commit 869706f is
release 1.1.

Verdicts
--------

::

    SIGNOFF OPEN occ (not signed off): 28 passed; open: goals; not
    applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN occ_eco (not signed off): 29 passed; open: goals; not
    applicable: rebuilt, levels, faults, record

Both open rows are the die area of the outline (``signoff/pending``). The
first revision's figures are those of r26, figure for figure: its rows of
``runs/signoff.csv`` did not change. The second revision's ECO stage gave
the same counts as trial 3 of r27 (676 cells added and 323 removed by the
stage), so the layout repeats at eight threads.

Figures
-------

==================================  =====================  =====================
Figure (sign-off)                   First revision         Second revision
==================================  =====================  =====================
setup, slow corner                  +0.322 ns              +0.119 ns
hold, worst corner and mode         +0.063 ns              +0.069 ns
worst slew, slow corner             0.373 ns               0.373 ns (no pin over)
register clock slew                 141.1 ps               143.2 ps
port skew, ``core_clk``             0.213 ns               0.207 ns
core clock latency, slow corner     3.409 ns               3.418 ns
static IR drop                      0.041%                 0.041%
power (workload)                    121.02 mW              121.15 mW
cells after synthesis               26,160                 26,331
registers                           6,831                  6,841
cell area                           456,346 um2            459,197 um2
wire length                         2,332,338 um           2,390,826 um
router violations, DRC              0, 0                   0, 0
coverage, lines and branches        99.68%, 99.44%         99.69%, 99.46%
mutants, all and control            27 of 30, 19 of 20     27 of 30, 19 of 20
==================================  =====================  =====================

The worst slew of both revisions is an SRAM address pin, under the 0.5 ns
limit that the SDC sets for the macros' inputs. The second revision's
mutant survivors are all on lines of the base RTL (``doc/eco.rst``,
"Coverage and mutants").

ECO counts
----------

Sign-off's ``frozen`` check, against the first revision's final layout:

=====================  ================
Count                  Value
=====================  ================
cells added            762
cells removed          278
cells moved            0
cells resized          0
flops added            10
nets routed again      3,115
``eco_cells_changed``  0 (at most 300)
=====================  ================

The stage itself routes 1,137 nets again. The rest of sign-off's count
comes from the timing round, the routed repair and the last repair, which
each route the nets that they change, and from base nets that the global
router took round the congestion of the new ones. ``frozen`` passes on
ports, pins, pin order, outline and clock tree, with the 10 new flops
excepted by name.

Own checks
----------

=================  ================================  ================================
Check              First revision                    Second revision
=================  ================================  ================================
``xcheck_final``   no unknown control output         no unknown control output
``scan_shift``     8 chains (853 and 854) shift      8 chains (853 to 862) shift
``check_gating``   96.75% (6,609 of 6,831)           96.75% (6,619 of 6,841)
``idle_power``     4.11% (1.571 of 38.257 mW)        4.10% (1.573 of 38.386 mW)
``loop_slack``     1.630 ns                          1.475 ns
``clock_report``   -0.040 ns ss, -0.010 ns ff        -0.041 ns ss, -0.010 ns ff
``check_frozen``   n/a                               10 macros, VDD and VSS wires and
                                                     vias the same as the base's
=================  ================================  ================================

Each check's bad case failed as it must in the first revision's run, the
new ``check_frozen_case`` among them (a macro moved by one site, a ground
via removed).

Hand-off views
--------------

Both revisions' views were built and checked (``make handoff`` and ``make
handoff_rev2``): GDS, LEF abstract, netlist, Liberty and SPEF at the three
sign-off corners, the three SDC files and the README. All twelve checks
passed in both, among them each output's clock-to-output faster at the fast
corner than the typical and the slow one (first revision 1.250 to 4.098 ns
at the slow corner, second 1.236 to 4.117 ns).

Pictures
--------

``make routed_image`` and ``make routed_image_rev2`` drew
``doc/images/occ_routed.png`` and ``doc/images/occ_rev2_routed.png`` from
this run's layouts, the second with the ECO's cells marked.

Not run
-------

Nothing of either sign-off or of the own checks was left out. The CI of
commit 869706f passed in 3.8 minutes (``bash .ci/run`` with an empty
``HOME``). Three more mutant draws (``--seed 1`` to ``3``) on the second
revision are in ``doc/eco.rst``; they ran outside this run.
