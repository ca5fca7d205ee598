Second revision as an ECO on the base layout
============================================

The second revision (``doc/eco.rst``) was laid out as an ECO on the
repaired final layout of the base, the one that the base sign-off judges:
``make route_repair`` on the layout of commit f0da05a, with the repair
stage of commit 2e25289. The stage is ``make rev2_gds``, and the sign-off of
the revision is ``signoff run signoff/occ_eco.toml -j 4 --out
build/signoff_eco``. Every run here used four threads.

Patch
-----

Synthesis of the patched RTL gave 26,645 cells and 6,840 registers, nine
more than the base netlist. The equivalence checker, with both netlists'
registers paired by name, found 290 compare points different (the 288 slot
positions, which lose their clamp, and two bits of ``read_data``, which
carry the revision byte) and left 338 uncompared because they read one of
the nine new registers. ``eco/cones.py`` found the same 338 and the nine
new flops' own data pins, 638 points in all::

    points changed: 638 (5 gate, 633 register)
    points rewired: 628, of which 0 to nets of the layout
    cells copied: 1815
    flops added: 9
    nets of the layout proved equal: 1186, refused or undecided: 2

Random words alone at first marked ``u_sequencer.load_strip[23]`` as
unchanged, and the proof of the patched netlist against the revised RTL
then ended inconclusive on that register, with the top of its 24-bit carry
chain as the suspect. A point now counts as changed when it reads a new
register or the equivalence checker finds it different, and random words
must separate nothing else. With an empty list from the checker, the step
stops (``random words separate 290 points that are not on the list``), as
it must. Two nets that random words matched were refused by z3 and copied
instead. The patched netlist is equivalent to the revised RTL (``make
rev2_equivalence``, exit 0).

Layout
------

The first trials showed where an ECO of this size hurts. The router's repairs
moved 1,617 base cells to make room for their buffers although the base
cells were marked ``dont_touch``, so the base cells are now locked through
every repair and route. The repairs also buffered the whole design against
the placement estimate (2,199 buffers) until the nets that the patch left
alone were held as well. New cells placed at the mean of their pins,
starting from the core centre, spread their nets over 163,000 um and the
router ended at 36,000 violations. Placed at the median of their pins,
starting from the pins that they feed, they took 137,000 um against the
75,700 um of the swept cones, the repair added 1,253 buffers, and two router
calls left 2,096 and then 44 violations.

The violations sat on two 100 um squares of the central band, where the
sequencer already fills 70 to 88% of the area with cells that have pins.
Two ways of spreading the new cells made it worse: a free site on either
side of each new cell (1,417 cells displaced over 12 rows, 21,000
violations, setup at -5.0 ns by the estimate) and a cap of 78% on squares
of 25 um (2,008 of 4,086 cells out of their square, 32,000 violations). The
design repair now aims at the routed repair's 10% margins, which saves
about 500 buffers, and the router gets a time limit and a second call with
another seed. A third call is left out, because one took 83 violations back
to 1,452.

The first whole sign-off of the revision (ECO stage of commit 866ba80, the
routed repair, one more router call, final step) passed 26 checks, among
them equivalence, RTL, frozen, routing, antennas, DRC, LVS, IR drop, power
and every function check, and failed these::

    FAIL  slack        41 of 42 items passed
          fail setup/func/ss_100C_1v60: -0.93829 ns (at least 0),
          u_candidates.step[7]$_DFF_PN0_/Q to u_sequencer.fills_hold$_DFF_PN0_/D;
          46 of 14150 endpoints miss, by 12.53 ns in all
    FAIL  clocks       11 of 13 items passed
          fail slew/func/tt_025C_1v80: 201.15 ps (at most 150),
          u_candidates.slot_inside[2]$_DFF_P_/CLK; 22 of 6840 pins over
    FAIL  electrical   17 of 19 items passed
          fail slew/func/ss_100C_1v60: 25 pins over; worst rev2__35111_/B2 0.5967 ns
    FAIL  goals        4 of 5 items passed
          fail die_area_um2: 3.0305e+06 (at most 2.83e+06)
    ERROR record       0 of 1 items passed

The setup miss is the block-start path of DR19: from the setup counter
through the load stage's arithmetic to ``fills_hold`` and the stepping
registers, some 40 cells deep. The placement estimate had read it at
+0.68 ns after the repair, 1.6 ns better than its route. A timing round on
sign-off's parasitics of the ECO route now repairs setup and hold on the new
cells, with the base held (``eco/route_timing.tcl``). The clock slew came
from eight new flops on one leaf net, chosen by its driver; the timing
round now moves each new flop to the leaf whose registers lie nearest, two
a leaf. The die area is the base's listed miss (DR13).

The timing round started at -0.93 ns on sign-off's extraction and ended at
-0.61 ns by its own timing, with 55 cells sized up and 204 hold cells, but
its route ended at 1,946 and then 97 violations with two nets open, and at
10 after the close step. The delivered layout is therefore repaired from
the ECO route, as in the first run, and the timing round stays available
(``REV2_REPAIR_FROM=5_timing``).

Delivered layout
----------------

``make rev2_gds`` on commit db90b52 (ECO route 47, then 0 violations; the
routed repair 19; the close step 0), then ``signoff run signoff/occ_eco.toml
-j 4 --out build/signoff_eco --record``::

    OPEN  electrical   17 of 19 items passed
    OPEN  slack        41 of 42 items passed
    OPEN  clocks       11 of 13 items passed
    OPEN  goals        4 of 5 items passed
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN occ_eco (not signed off): 26 passed; open: slack, clocks,
    electrical, goals

The open items are those of the first run, figure for figure, and stand in
``signoff/pending``. The [frozen] check passes with the nine new flops
excepted from the clock tree, and sign-off counts 3,851 cells added, 1,832
removed, 1 moved, 1 resized and 11,017 nets rerouted, so the goal
``eco_cells_changed`` reads 2 against at most 300.

==========================  =====================  =====================
Figure                      base, repaired         second revision
==========================  =====================  =====================
synthesized cells           26,160                 26,645
registers                   6,831                  6,840
cell area                   453,185 um2            465,577 um2
wire length                 2,245,660 um           2,510,728 um
setup slack, slow corner    +0.703 ns              -0.938 ns
hold slack                  +0.109 ns              +0.088 ns
power (workload)            120.19 mW              120.89 mW
router violations, DRC      0, 0                   0, 0
==========================  =====================  =====================

The project's own checks ran on the netlist and parasitics of that sign-off
run (``make rev2_checks``) and all passed:

==================  ========================================================
Check               Result on the second revision
==================  ========================================================
``xcheck_final``    no control output unknown after reset, ``IDENTITY``
                    reads 0x0cc00208 (revision byte 2)
``scan_shift``      all eight chains shift through 854, 854, 854, 855, 862,
                    854, 854 and 853 flops
``check_gating``    96.75% of flops behind a clock gate (6,618 of 6,840)
``idle_power``      4.02% of the workload's standard-cell power (1.522 of
                    37.852 mW, limit 15%)
``loop_slack``      1.466 ns, against the 1.0 ns margin that the loop keeps
                    (worst end ``u_sequencer.frame_count[6]``)
``clock_report``    SRAM clock pins within 0.046 ns of their registers' mean
                    latency at both corners
==================  ========================================================

Not run or not closed: the bad cases of these checks were not run again
for the revision, since the checks are the base's and only their inputs
changed; the hand-off views of the revision were not built in this run; the
timing round's route did not close, so setup, register clock slew and 25
slew pins stay open; global-route overflow was not measured. The stage's
own checks were seen to fail once each: the chain balance check stopped the
stage while the chain trace missed ``bufbuf`` and ``bufinv`` cells (chains of
9 to 251 flops), and ``eco/cones.py`` stopped on an empty list from the
equivalence checker.
