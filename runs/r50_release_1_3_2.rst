r50: release run of 1.3.2
=========================

``make -j 2 signoff NUM_CORES=8`` from a clean checkout of commit 7991146,
with ``build/`` a link to an empty folder. Exit 0 after 73 minutes (11:18 to
12:31 UTC), of which the last 20 shared the cores with nothing else. It
rebuilt all three revisions with the turned strip and the second
revision's release without a loaded candidate, their hand-off views, the
whole sign-off of each with ``--record``, and every own check with its bad
cases.

Run r49 was the same command on commit c0b7828, whose tree differs from
7991146 only in ``tools/README.rst``, the runs table, the testbench README
and a pending row. It ended with exit 0 after 40.5 minutes, and the three
verdicts below. Its build folder was lost with its machine before its
reports were read, so only its verdict lines and its ``runs/signoff.csv``
rows remain. Every one of those rows equals r50's to the last digit.

First revision
--------------

::

    SIGNOFF OPEN occ (not signed off): 28 passed; open: goals; not applicable:
    frozen, rebuilt, levels, faults, record
    OPEN  goals        3 of 5 items passed
            fail bench_row_cycles: 18665 (at most 14843) [open: ...]
            fail die_area_um2: 3.0305e+06 (at most 2.83e+06) [open: ...]

Both open items are rows of ``signoff/pending``. ``bench_row_cycles`` is now
the worst of the workload run's rows, among them the saturated, alternating
and late far-vector fields; the late field reaches the bound of
``model/row_bound.py``.

Second revision
---------------

::

    SIGNOFF OPEN occ_eco (not signed off): 29 passed; open: goals; not
    applicable: rebuilt, levels, faults, record
    OPEN  goals        5 of 6 items passed
            fail die_area_um2: 3.0305e+06 (at most 2.83e+06) [open: ...]

The ECO log::

    ECO: detailed route with seed 0 leaves 0 violations
    ECO: cells_added 1865
    ECO: cells_removed 2385
    ECO: cells_moved 0
    ECO: cells_resized 0
    ECO: flops_added 10
    ECO: nets_rerouted 2730

Third revision
--------------

::

    SIGNOFF OPEN occ_metal (not signed off): 29 passed; open: goals; not
    applicable: rebuilt, levels, faults, record
    OPEN  goals        3 of 5 items passed
            fail bench_row_cycles: 18665 (at most 14843) [open: ...]
            fail die_area_um2: 3.0305e+06 (at most 2.83e+06) [open: ...]

The metal stage::

    metal ECO: tested count enters _28186_ (sky130_fd_sc_hd__nand2_1) at A
    metal ECO: the new count enters rebuffer16020 (sky130_fd_sc_hd__clkinv_16) at A, inverted 1
    metal ECO: spare spare_24_6_or2_2 joins its pins with 153.6 um of wire
    metal ECO: spare spare_24_4_nor2_2 joins its pins with 213.3 um of wire
    metal ECO: spare spare_24_2_buf_4 repeats rev3_two_or_more, 140.5 um from its load
    metal ECO: spare spare_33_6_or2_2 joins its pins with 116.1 um of wire
    metal ECO: spare_33_6_or2_2 takes the IDENTITY select from rebuffer10611
    metal ECO: 12 nets to route anew
    metal route: 0 violations

Figures
-------

From each revision's ``report.json`` (``build/signoff_full``,
``build/signoff_eco``, ``build/signoff_metal``) and the own checks' lines
of the run's log.

==================================  ===============  ===============  ===============
Figure                              First            Second           Third
==================================  ===============  ===============  ===============
setup, slow corner                  +0.053 ns        +0.041 ns        +0.053 ns
hold, fast corner                   +0.102 ns        +0.101 ns        +0.101 ns
port skew, core clock, slow corner  0.174 ns         0.176 ns         0.174 ns
register clock slew                 120.3 ps         120.3 ps         122.0 ps
worst slew, slow corner             0.361 ns         0.361 ns         0.361 ns
power, sustained workload           104.31 mW        104.42 mW        104.31 mW
cells after synthesis               28,843           28,140           29,109
cells, buffers and ties aside       28,811           28,108           29,077
registers                           6,581            6,588            6,581
cell area                           475,909 um2      474,305 um2      475,909 um2
static IR drop, VDD                 0.036%           0.036%           0.036%
DRC markers                         0                0                0
coverage, lines and branches        99.70%, 99.24%   99.26%, 98.51%   99.70%, 99.24%
mutants, all and control            29/30, 17/20     28/30, 18/20     29/30, 17/20
row cycles judged                   18,665 (late)    13,770 (scene)   18,665 (late)
loop slack                          2.608 ns         2.759 ns         2.608 ns
idle power                          4.69%            4.69%            4.69%
flops behind a clock gate           96.60%           96.61%           96.60%
scan chains, all shift              830 to 831       830 to 839       830 to 831
==================================  ===============  ===============  ===============

The first revision's gating figure is 6,357 of 6,581 flops in the
synthesized netlist; the third revision's, on the final netlist with the
spares, is 6,421 of 6,647. The bad cases failed as they must: gating at
60.00%, idle power at 22.15% with the root gate open, loop slack at
-8.494, -1.511 and -0.066 ns on the delayed and unlisted loops, the clock
report without a tree and with a late macro clock, the frozen check on a
moved macro and a removed ground via, and two of eight chains on the
swapped scan case.

Setup of the first revision is worst on ``u_lane_cur.out_pixels[32]`` to
``u_match_error.pair_texture[3]``; hold at the fast corner on
``u_candidates.background_vector[17]`` to the scan input of
``u_window_cur.bank_data[85]``. The first revision's global route, before
detailed routing, ended 941 tracks over (13 horizontal and 6 vertical at
most on one edge); its tightest spot lies at the die's east edge, at
(2028.6, 414.0) um.

Row cycles of the workload run, every revision (sign-off's figures in
``runs/signoff.csv``):

==================  =======  ======  =======
Field               First    Second  Third
==================  =======  ======  =======
scene               13,770   13,770  13,770
pan right, left     13,818,  the     as the
                    13,912   same    first
30%, 70%, 100% far  13,910,  9,888,  as the
                    14,040,  8,495,  first
                    14,164   10,986
saturated           14,151   1,530   14,151
alternating         13,933   1,530   13,933
late                18,665   1,530   18,665
==================  =======  ======  =======
