r23: first release 1.0 run
===========================

Commit 09a8109 was first named release 1.0. The second revision had no
layout in this run, so release 1.0 became the commit of r26, and 09a8109 is
its first candidate.

``make -j 2 signoff NUM_CORES=8`` ran from a clean checkout of commit
09a8109, with ``build/`` a link to an empty folder. It rebuilt synthesis,
the layout of the first revision and its repair on the routed database,
its hand-off views, and then the sign-off and own checks of the first
revision beside the second revision's ECO layout. It ended with exit
status 2 after 25 minutes.

First revision
--------------

The sign-off ended ``SIGNOFF OPEN``: 28 checks passed, and ``goals`` is
open on the die area, which ``signoff/pending`` lists with the figures of
the three outlines (r19, r20, r22). The figures were recorded in
``runs/signoff.csv``::

    SIGNOFF OPEN occ (not signed off): 28 passed; open: goals; not
    applicable: frozen, rebuilt, levels, faults, record
    fail die_area_um2: 3.0305e+06 (at most 2.83e+06) [open: ...]

==============================  ==========================================
Figure                          Value
==============================  ==========================================
setup, slow corner              +0.322 ns
hold, worst corner and mode     +0.063 ns (shift mode, slow corner)
worst slew, slow corner         0.373 ns (limit 0.5 ns)
register clock slew, typical    141 ps (limit 150 ps)
port skew, ``core_clk``         0.210 ns (limit 0.5 ns)
static IR drop                  0.041% VDD, 0.040% VSS (limit 3%)
cell area                       456,346 um2
power                           121.0 mW
coverage                        99.68% of lines, 99.44% of branches
mutants                         27 of 30, 19 of 20 in control logic
global-route overflow           455 tracks (final congestion table)
==============================  ==========================================

Every own check passed, and each of their bad cases failed as it must:
no unknown control output on the RTL, placed and final netlists, 96.75%
of flops gated, all eight chains shifting (853 and 854 flops), idle power
4.11% (1.571 of 38.257 mW), loop slack 1.630 ns, and the SRAM clock pins
0.040 ns (slow) and 0.010 ns (fast) before their registers' mean latency.
The hand-off views were written and passed their checks.

Second revision
---------------

The ECO stage patched the first revision's routed layout (4,192 cells
added, 1,919 removed, none moved or resized, 9 flops added, 3,167 nets
routed again), and its timing round on sign-off's extraction read -1.14 ns
of setup at the slow corner. The detailed route after it did not close:
27,380 violations were left after three rounds, the router stopped, and
the final report's extraction refused the layout with 5,521 faults
(``RCX-0577``). The make target ``handoff_rev2`` failed there, so the
revision's GDS, hand-off views, sign-off and own checks were not run in
this release. It has no verdict.

An earlier run of the same stage on the layout before r22, without the
timing round, had routed clean and was judged by the whole sign-off
(``SIGNOFF FAIL``): ``frozen`` passed (ports, pins, pin order, outline and
clock tree unchanged), two base cells were moved or resized against the
300 allowed, equivalence with the revision's netlist and RTL, the bench,
gate simulation, DRC and LVS passed, and three checks failed:

* setup at the slow corner, -0.938 ns on 46 endpoints, worst from
  ``u_candidates.step[7]`` to ``u_sequencer.fills_hold``: the block-start
  path of setup cycle 7 that the ECO review found (DR21);
* register clock slew at the typical corner, 201 ps on 22 pins, where
  the new flops loaded one clock leaf;
* slew at the slow corner, 25 pins up to 0.597 ns on the new cones.

Not run
-------

The second revision's sign-off, hand-off views and own checks; CI was run
separately on the landed commit.
