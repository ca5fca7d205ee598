r52: release run of 1.3.3
=========================

``make -j 2 signoff NUM_CORES=8`` from a clean checkout of commit 8d23760,
with ``build/`` a link to an empty folder. Exit 0 after 41 minutes (17:28
to 18:09 UTC). The RTL, constraints and layout scripts are those of
release 1.3.2. The commit adds the window fields to the testbench's
workload run, so that ``bench_row_cycles`` is judged on them in every
revision, and the pending rows that list the result. The run rebuilt all
three layouts, their hand-off views, the whole sign-off of each with
``--record``, and every own check with its bad cases.

The layouts are those of run r50. Every figure that sign-off recorded in
``runs/signoff.csv`` is unchanged apart from the new rows, and ``make
routed_image``, ``routed_image_rev2`` and ``routed_image_rev3`` on this
run's build gave pictures byte-identical to the committed ones.

Verdicts
--------

::

    SIGNOFF OPEN occ (not signed off): 28 passed; open: goals; not applicable:
    frozen, rebuilt, levels, faults, record
            fail bench_row_cycles: 18665 (at most 14843) [open: ...]
            fail die_area_um2: 3.0305e+06 (at most 2.83e+06) [open: ...]

    SIGNOFF OPEN occ_eco (not signed off): 29 passed; open: goals; not
    applicable: rebuilt, levels, faults, record
            fail bench_row_cycles: 18834 (at most 14843) [open: ...]
            fail die_area_um2: 3.0305e+06 (at most 2.83e+06) [open: ...]

    SIGNOFF OPEN occ_metal (not signed off): 29 passed; open: goals; not
    applicable: rebuilt, levels, faults, record
            fail bench_row_cycles: 18665 (at most 14843) [open: ...]
            fail die_area_um2: 3.0305e+06 (at most 2.83e+06) [open: ...]

Every open item is a row of ``signoff/pending``. The second revision's
``bench_row_cycles`` is new (13,770 in r50): the workload run now plays
the window fields, whose reads all stay inside the window, so the second
revision tests those candidates and waits like the first, and on
``window_a_top`` and ``window_b_top`` it waits one cycle a block longer,
because it turns no strip.

Row cycles
----------

Sign-off's figures, from the workload run on the RTL:

=======================  ========  ========  ========
Field                    First     Second    Third
=======================  ========  ========  ========
scene                    13,770    13,770    13,770
pan right, left          13,818,   the       as the
                         13,912    same      first
30%, 70%, 100% far       13,910,   9,888,    as the
                         14,040,   8,495,    first
                         14,164    10,986
saturated                14,151    1,530     14,151
alternating              13,933    1,530     13,933
late                     18,665    1,530     18,665
window_a, rows 1 and 2   13,915,   the       as the
                         18,665    same      first
window_b, rows 1 and 2   18,665,   the       as the
                         18,665    same      first
window_a_top             13,915,   13,915,   as the
                         13,933    18,834    first
window_b_top             13,933,   18,834,   as the
                         13,933    18,834    first
judged (worst)           18,665    18,834    18,665
=======================  ========  ========  ========

Sign-off's RTL simulation of its twelve bench runs took 16.0, 13.0 and
16.8 s in the three revisions, within the 40 s that its runs should stay
under together. The whole frames are not among sign-off's runs. ``make
frame_cycles_window`` on commit d44970d gave 1,557,734 and 1,785,734 cycles
for ``window_a`` and ``window_b`` in every revision and 1,331,470 or
1,801,958 (second revision) for ``window_b_top``, each failing on its
budgets alone, and its bad case failed as it must.

Figures
-------

From each revision's ``report.json`` (``build/signoff_full``,
``build/signoff_eco``, ``build/signoff_metal``) and the own checks' lines
of the run's log. All equal run r50's.

==================================  ===============  ===============  ===============
Figure                              First            Second           Third
==================================  ===============  ===============  ===============
setup, slow corner                  +0.053 ns        +0.041 ns        +0.053 ns
hold, fast corner                   +0.102 ns        +0.101 ns        +0.101 ns
port skew, core clock, slow corner  0.175 ns         0.176 ns         0.175 ns
register clock slew                 120.3 ps         120.3 ps         122.0 ps
worst slew, slow corner             0.361 ns         0.361 ns         0.361 ns
power, sustained workload           104.31 mW        104.42 mW        104.31 mW
cells after synthesis               28,843           28,140           29,109
registers                           6,581            6,588            6,581
cell area                           475,909 um2      474,305 um2      475,909 um2
static IR drop, VDD                 0.036%           0.036%           0.036%
DRC markers                         0                0                0
coverage, lines and branches        99.70%, 99.24%   99.26%, 98.51%   99.70%, 99.24%
mutants, all and control            29/30, 17/20     28/30, 18/20     29/30, 17/20
loop slack                          2.608 ns         2.759 ns         2.608 ns
idle power                          4.69%            4.69%            4.69%
flops behind a clock gate           96.60%           96.61%           96.60%
scan chains, all shift              830 to 831       830 to 839       830 to 831
==================================  ===============  ===============  ===============

The port skew is 0.1747 ns in report.json, which r50's record gave as
0.174. The mutant survivors are those of r50 (testbench README,
"Mutants"). The second revision's ECO log again reads 1,865 cells added,
2,385 removed, none moved or resized, 10 flops and 2,730 nets rerouted,
and the third revision's metal stage takes the same four spares and routes
its 12 nets with 0 violations. The first revision's global route log ends
936 tracks over (``5_1_grt.log``, last ``GRT-9038`` line); r50's record
gave 941 without naming its source, and its reports are not on this
machine to compare.

Not run in this release run: ``make frame_cycles`` and ``make
frame_cycles_window`` (run separately, above, and in CI), and
``model/row_bound.py`` (run r51).
