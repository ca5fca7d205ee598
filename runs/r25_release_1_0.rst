r25: second release 1.0 run
============================

Commit f98bb33, release 1.0's second candidate. This run's second
revision missed setup by 0.237 ns; the last repair on the routed database
(``eco/route_finish.tcl``, trial K4 of r24) closed it, and the release run
r26 rebuilt both revisions with it.

``make -j 2 signoff NUM_CORES=8`` ran from a clean checkout of commit
f98bb33, with ``build/`` a link to an empty folder. It rebuilt synthesis,
the layout of the first revision and its repair on the routed database,
the second revision's patch, synthesis and ECO layout, the hand-off views
of both revisions, and then the whole sign-off (recorded) and the own
checks of each. It ended with exit status 0 after 39 minutes; both
sign-offs ended ``SIGNOFF OPEN``, whose open rows stood in
``signoff/pending``. Release run r23, at commit 09a8109, had left the
second revision without a layout.

The second revision's ECO stage ran twice in this run: with ``make -j 2``,
the hand-off views' recursive make started beside the layout in the same
call and built the stage a second time, with the same result. Commit
26c8eb3 makes the views a call of their own after the layout.

Verdicts
--------

::

    SIGNOFF OPEN occ (not signed off): 28 passed; open: goals; not
    applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN occ_eco (not signed off): 27 passed; open: slack,
    electrical, goals; not applicable: rebuilt, levels, faults, record

    occ_eco:
    fail setup/func/ss_100C_1v60: -0.23663 ns (at least 0),
      u_candidates.scaled_vector[10]$_DFF_P_/Q to
      u_candidates.place_ok[0]$_DFF_P_/D; 6 of 14158 endpoints miss,
      by 0.6819 ns in all
    fail slew/func/ss_100C_1v60: 21 pins over; worst wire21596/A
      0.8838 ns (at most 0.5)
    fail slew/func/tt_025C_1v80: 1 pins over; worst load_slew15693/A
      0.5516 ns (at most 0.5)
    fail die_area_um2: 3.0305e+06 (at most 2.83e+06)

The first revision's figures are those of r23, figure for figure. The
second revision's layout is trial K of r24, with the same figures.

Figures
-------

==================================  =====================  =====================
Figure (sign-off)                   First revision         Second revision
==================================  =====================  =====================
setup, slow corner                  +0.322 ns              -0.237 ns (6 ends)
hold, worst corner and mode         +0.063 ns              +0.079 ns
worst slew, slow corner             0.373 ns               0.884 ns (21 pins
                                                           over 0.5 ns)
register clock slew, typical        141.1 ps               146.4 ps
port skew, ``core_clk``             0.213 ns               0.228 ns
core clock latency, slow corner     3.409 ns               3.467 ns
static IR drop                      0.041%                 0.041%
power (workload)                    121.02 mW              122.03 mW
cells after synthesis               26,160                 28,141
registers                           6,831                  6,844
cell area                           456,346 um2            481,727 um2
wire length                         2,332,338 um           2,659,111 um
router violations, DRC              0, 0                   0, 0
coverage, lines and branches        99.68%, 99.44%         99.71%, 99.48%
mutants, all and control            27 of 30, 19 of 20     27 of 30, 19 of 20
==================================  =====================  =====================

The second revision's mutant survivors are the four of the first
revision, analyzed in the testbench README ("Mutants").

ECO counts
----------

Sign-off's ``frozen`` check, against the first revision's final layout:

=====================  =======
Count                  Value
=====================  =======
cells added            4,536
cells removed          526
cells moved            2
cells resized          4
flops added            13
nets routed again      28,210
``eco_cells_changed``  6 (at most 300)
=====================  =======

``frozen`` passes on ports, pins, pin order, outline and clock tree, with
the 13 new flops excepted by name. The ECO stage's own count, taken before
the timing round and the repair on the routed layout, was 4,238 cells
added, 637 removed, none moved or resized, and 46,149 nets routed (every
signal net); sign-off counts the nets whose wiring differs at the end.

Own checks
----------

=================  ================================  ================================
Check              First revision                    Second revision
=================  ================================  ================================
``xcheck_final``   no unknown control output         no unknown control output
``scan_shift``     8 chains (853 and 854) shift      8 chains (853 to 864) shift
``check_gating``   96.75% (6,609 of 6,831)           96.76% (6,622 of 6,844)
``idle_power``     4.11% (1.571 of 38.257 mW)        4.02% (1.579 of 39.231 mW)
``loop_slack``     1.630 ns                          1.490 ns
``clock_report``   -0.040 ns ss, -0.010 ns ff        -0.052 ns ss, -0.013 ns ff
=================  ================================  ================================

Each check's bad case failed as it must in the first revision's run. The
scan chains of the second revision are 854, 854, 854, 857, 854, 864, 854
and 853 flops, at most 1.0% from their mean.

Hand-off views
--------------

Both revisions' views were built and checked (``make handoff`` and ``make
handoff_rev2``): GDS, LEF abstract, netlist, Liberty and SPEF at the three
sign-off corners, the three SDC files and the README. Every check passed in
both, among them each output's clock-to-output faster at the fast corner
than the typical and the slow one (first revision 1.250 to 4.098 ns at the
slow corner, second 1.257 to 4.286 ns), and parasitics of 43,443 and 47,490
nets.
