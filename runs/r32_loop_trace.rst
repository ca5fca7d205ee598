r32: the second revision's loop slack, traced, and the loop found by connection
===============================================================================

In release 1.2 (r31, commit 060edc4) ``make loop_slack`` gave 1.670 ns for
the first revision and 2.747 ns for the second, where release 1.1 had
1.475 ns for the second revision. The second revision's worst end moved
from ``frame_count[7]`` to ``rows_read``, and the record did not say why.
The path from ``record_taken`` to the frame counter was traced in both
revisions of r31, on copies of the netlist and slow-corner extraction that
sign-off wrote, with the functional constraints as the check reads them.

Cause
-----

The frame counter's path from ``record_taken`` has 1.670 ns of slack in the
first revision and 2.855 ns in the second. Both layouts place the cells at
the ends in the same sites (``record_taken`` at x = 1986.74 um,
``credit_ok``'s ``or3`` at x = 1023.04 um, ``frame_count[7]`` at
x = 164.22 um), so the route from the east pins to the sequencer and on to
the counter is as long in both. The gain comes from the logic that the
patch changed.

In the first revision ``token_ready`` is ``in_rows & last_row & credit_ok``,
and synthesis built ``token_issue`` from the read decision: ``_22865_``
(``and3``) takes the output of ``_22864_``, which is ``read_issue``, with
``credit_ok`` and ``last_row``. That costs four gates after ``credit_ok``.
The patch makes ``token_ready`` ``in_rows & (last_row | ~rows_read) &
credit_ok``, which no longer follows from ``read_issue``, and the revision's
synthesis made ``token_issue`` in one ``and3`` (``rev2__23250_``) from
``fills_ok``, ``credit_ok`` and the new row term. The same synthesis put
``last_block`` in a ``nand2`` next to it, before the run west, and starts
the counter's carry with a ``nor2b_1``. The first revision starts it with
an ``or3b_1`` (``_23477_``) beside the counter, which takes 1.058 ns.
The front of the path got slower in the second revision, because the ECO's
new logic loads ``record_taken``'s buffer and ``credit_ok`` (fanout 1 to 2
and 2 to 4), and the clock arrives a few picoseconds later at both ends on
the same tree buffers.

Times of each part of the path are differences of the arrivals in the
stage tables below:

======================================================  ===============  ===============
Part of the path to ``frame_count[7]``                  First revision   Second revision
======================================================  ===============  ===============
clock at ``record_taken``                               3.750 ns         3.756 ns
clock to Q                                              0.747 ns         0.747 ns
Q to ``credit_ok`` (three buffers and the ``or3``)      1.308 ns         1.458 ns
``credit_ok`` to ``token_issue``                        1.077 ns, four   0.509 ns, one
                                                        gates            gate
``token_issue`` to the counter's first gate             2.166 ns, eight  2.056 ns, six
                                                        buffers          cells with the
                                                                         ``last_block``
                                                                         ``nand2``
counter's first gate                                    1.058 ns,        0.422 ns,
                                                        ``or3b_1``       ``nor2b_1``
carry chain and ``xnor2`` to D                          2.442 ns         2.425 ns
data arrival                                            12.548 ns        11.373 ns
clock at ``frame_count[7]``                             15.237 ns        15.254 ns
library setup time                                      0.669 ns         0.676 ns
required time (after 0.350 ns of uncertainty)           14.218 ns        14.229 ns
slack                                                   1.670 ns         2.855 ns
======================================================  ===============  ===============

Against release 1.1 the second revision's path has the same gates
(``rev2__23250_``, ``rev2__23972_``, ``rev2__23974_`` and the carry chain),
so the patch explains the step from the first revision but not the step
from 1.475 ns. Read from the check's own log of release 1.1, that path
arrived at 12.374 ns against 11.373 ns now. Its carry chain had three
buffers (one now) and took 3.376 ns (2.425 ns now), and its front had six
buffers before ``credit_ok``'s ``or3`` (three now) and took 1.864 ns
(1.458 ns now). Its clock reached
``record_taken`` at 3.662 ns and ``frame_count[7]`` at 14.870 ns (3.756 and
15.254 ns now), so the capture edge gained 0.290 ns on the launch edge.
Release 1.2 rebuilt the base layout with its spare cells, and the ECO's
buffering and the clock tree came out differently. Which change of the tree
moved the capture edge was not traced.

Ends of the check
-----------------

The check named its start registers and sorted its ends by name. Both
revisions have the same register names apart from the ten that the patch
adds (``slot_inside[7:0]`` in ``u_candidates``, ``rows_read`` and
``setup_count[3]`` in the sequencer), and the ECO renamed no register, so
the named groups matched in both:

==========================  ===============  ================================
Named group (former check)  First revision   Second revision
==========================  ===============  ================================
start registers             8                8
sequencer registers         2,264 pins       2,272 pins (with ``rows_read``
                                             and ``setup_count[3]``)
sequencer gates             8                8
lane entry gates            3, none reached  3, none reached
window stages               4,068            4,068
==========================  ===============  ================================

The names did not define the loop the same way, though. The patch made
``issue_ready`` read ``rows_read``, so ``rows_read`` is a start of the
second revision's decision, and the named list left it out. And the
starts reach three registers outside every named group in both revisions:
the vector rows' ``vec_ready`` and ``waiting``, which take ``token_issue``
in the same cycle, and the queue's ``queue_active`` (7.916 ns of slack in
the first revision, 7.877 ns in the second). In the
second revision ``vec_ready`` is the worst end of the loop at 2.569 ns,
below the 2.747 ns that the check gave.

``scripts/loop_slack.tcl`` now finds the loop by connection. The starts are
the registers in the fanin of the D pins of ``u_sequencer.s1_valid`` and
``s1_token``, which register ``read_issue`` and ``token_issue`` unchanged.
The ends are all the register inputs and gate enables that the starts
reach in the same cycle, less the scan inputs. The names only sort the ends into the
report's groups, with a new ``other_registers`` group for the rest. If
either decision register is missing, the check finds no start and fails.
``scripts/check_report.py`` leaves the new ``loop: end`` lines out of its
report.

=========================  ==================  ===================
Ends found by connection    First revision      Second revision
=========================  ==================  ===================
start registers            8                   9 (``rows_read``)
endpoints reached          64                  66
sequencer registers        42                  44
sequencer gates            4                   4
lane entry gates           0                   0
window stages              15                  15
other registers            3                   3
scan inputs left out       8                   9
=========================  ==================  ===================

The second revision's extra ends are ``u_sequencer.rows_read`` and
``u_sequencer.fills_hold``, which ``token_alone`` now feeds. No end of the
first revision is missing from the second. The ``slot_inside`` flags are
not reached from the starts. The lanes' entry gates are enabled by
``row_valid``, a register of the row bus, so the decision does not reach
them in its own cycle in either revision.

Figures
-------

====================================  ==============================  ==============================
Check on the r31 netlists             First revision                  Second revision
====================================  ==============================  ==============================
former check                          1.670 ns at ``frame_count[7]``  2.747 ns at ``rows_read``
check by connection                   1.670 ns at ``frame_count[7]``  2.569 ns at ``vec_ready``
sequencer registers                   1.670 ns                        2.747 ns
sequencer gates                       2.859 ns                        3.637 ns
window stages                         4.247 ns                        4.943 ns
other registers (``vec_ready``)       2.040 ns                        2.569 ns
====================================  ==============================  ==============================

Both revisions keep more than the plan's 1.0 ns. The loop's closure history
gives both figures for release 1.2 since this run.

Bad input
---------

``make loop_slack_unlisted_case`` builds two copies of the first revision's
final netlist with ``tests/cases/loop_unlisted/make_case.py``: one with four
delay cells before ``vec_ready``'s D pin, and one whose ``in_rows``
register is renamed ``rev2_u_sequencer.in_rows`` (the ECO's naming) with
four delay cells at its output. The check fails on both::

    loop: other_registers 3 endpoints, worst slack -2.264 ns at u_vector_rows.vec_ready$_DFF_PN0_/D
    FAIL loop_slack -2.264 ns worst setup slack of the hold-or-advance loop at the slow corner (limit 1 ns)

    loop: start rev2_u_sequencer.in_rows$_DFFE_PN0P_
    loop: sequencer_registers 41 endpoints, worst slack -1.185 ns at u_sequencer.frame_count[7]$_DFFE_PN0P_/D
    FAIL loop_slack -1.185 ns worst setup slack of the hold-or-advance loop at the slow corner (limit 1 ns)

The former script passed both copies at 1.670 ns, with seven starts on the
renamed one. A copy whose ``s1_token`` register is renamed gives
``loop: 1 of the 2 decision registers found`` and ``FAIL loop_slack no
loop path was timed``. ``make loop_slack_case`` still fails at the stepping
gate (-6.568 ns).

Paths
-----

The frame counter's path from ``record_taken`` in the first revision, which
is also its worst loop path (slack 1.670 ns):

==========================================  ========  ==========  =========  ==========  ============
Cell                                        Type      Arc         Wire (ns)  Delay (ns)  Arrival (ns)
==========================================  ========  ==========  =========  ==========  ============
``record_taken$_DFF_PN0_``                  sdfrtp_1  CLK ^                              3.750
``record_taken$_DFF_PN0_``                  sdfrtp_1  CLK to Q ^             0.747       4.497
``load_slew1346``                           buf_6     A to X ^    0.000      0.397       4.894
``rebuffer8460``                            inv_12    A to Y v    0.033      0.234       5.161
``rebuffer8461``                            inv_6     A to Y ^    0.029      0.259       5.448
``_22861_``                                 or3_1     C to X ^    0.008      0.349       5.805
``_22862_``                                 nand2b_1  A_N to Y ^  0.001      0.264       6.070
``_22863_``                                 nand3_1   C to Y v    0.000      0.224       6.295
``_22864_``                                 inv_2     A to Y ^    0.000      0.244       6.539
``_22865_``                                 and3_1    A to X ^    0.001      0.342       6.882
``rebuffer13632``                           buf_4     A to X ^    0.000      0.387       7.268
``rebuffer10156``                           inv_2     A to Y v    0.004      0.259       7.532
``rebuffer10154``                           inv_4     A to Y ^    0.003      0.284       7.818
``rebuffer10157``                           inv_4     A to Y v    0.003      0.190       8.012
``rebuffer10159``                           inv_12    A to Y ^    0.006      0.226       8.243
``rebuffer10160``                           inv_4     A to Y v    0.016      0.178       8.437
``load_slew17969``                          buf_4     A to X v    0.009      0.354       8.799
``load_slew17970``                          buf_1     A to X v    0.006      0.243       9.048
``_23477_``                                 or3b_1    A to X v    0.000      1.058       10.106
``_23481_``                                 nor2_2    B to Y ^    0.001      0.338       10.445
``_23483_``                                 nand2_1   A to Y v    0.001      0.312       10.757
``_23485_``                                 nor2_2    B to Y ^    0.000      0.355       11.113
``_23487_``                                 nand2_1   A to Y v    0.000      0.386       11.500
``_23489_``                                 nor2_2    B to Y ^    0.001      0.408       11.908
``_23491_``                                 nand2_1   A to Y v    0.001      0.333       12.241
``_23493_``                                 xnor2_1   B to Y v    0.001      0.306       12.548
``u_sequencer.frame_count[7]$_DFFE_PN0P_``  sdfrtp_1  D v         0.000                  12.548
==========================================  ========  ==========  =========  ==========  ============

The same path in the second revision (slack 2.855 ns):

==========================================  ========  ==========  =========  ==========  ============
Cell                                        Type      Arc         Wire (ns)  Delay (ns)  Arrival (ns)
==========================================  ========  ==========  =========  ==========  ============
``record_taken$_DFF_PN0_``                  sdfrtp_1  CLK ^                              3.756
``record_taken$_DFF_PN0_``                  sdfrtp_1  CLK to Q ^             0.747       4.503
``load_slew1346``                           buf_6     A to X ^    0.000      0.439       4.942
``rebuffer8460``                            inv_12    A to Y v    0.043      0.262       5.248
``rebuffer8461``                            inv_6     A to Y ^    0.029      0.261       5.538
``_22861_``                                 or3_1     C to X ^    0.007      0.417       5.961
``rev2__23250_``                            and3_1    C to X ^    0.002      0.506       6.470
``rebuffer18258``                           buf_4     A to X ^    0.000      0.477       6.947
``rev2__23972_``                            nand2_1   A to Y v    0.010      0.391       7.348
``rebuffer18314``                           inv_4     A to Y ^    0.001      0.318       7.668
``rebuffer18315``                           inv_4     A to Y v    0.003      0.193       7.864
``rebuffer18316``                           inv_6     A to Y ^    0.004      0.312       8.180
``rebuffer18317``                           inv_6     A to Y v    0.041      0.260       8.481
``rev2__23974_``                            nor2b_1   A to Y ^    0.045      0.422       8.948
``rev2__23975_``                            nand2_1   A to Y v    0.000      0.389       9.337
``rev2__23978_``                            nand2b_1  A_N to Y v  0.000      0.493       9.830
``rev2__23979_``                            nor2_2    B to Y ^    0.000      0.276       10.106
``rev2__23981_``                            nand2_1   A to Y v    0.000      0.238       10.345
``rev2__23983_``                            nor2_1    B to Y ^    0.000      0.207       10.552
``rebuffer18354``                           clkbuf_1  A to X ^    0.000      0.311       10.863
``rev2__23985_``                            nand2_1   A to Y v    0.000      0.227       11.090
``rev2__23987_``                            xnor2_1   B to Y v    0.000      0.282       11.373
``u_sequencer.frame_count[7]$_DFFE_PN0P_``  sdfrtp_1  D v         0.000                  11.373
==========================================  ========  ==========  =========  ==========  ============

The second revision's worst loop path, to the vector rows' ready register
(slack 2.569 ns, capture clock 15.097 ns, setup 0.290 ns). Its former worst
end, ``rows_read``, shares the path up to ``rebuffer18353`` and arrives at
11.347 ns (slack 2.747 ns).

=====================================  =========  ==========  =========  ==========  ============
Cell                                   Type       Arc         Wire (ns)  Delay (ns)  Arrival (ns)
=====================================  =========  ==========  =========  ==========  ============
``record_taken$_DFF_PN0_``             sdfrtp_1   CLK ^                              3.756
``record_taken$_DFF_PN0_``             sdfrtp_1   CLK to Q v             0.798       4.554
``load_slew1346``                      buf_6      A to X v    0.000      0.366       4.920
``rebuffer8460``                       inv_12     A to Y ^    0.041      0.326       5.287
``rebuffer8461``                       inv_6      A to Y v    0.030      0.214       5.530
``_22861_``                            or3_1      C to X v    0.007      0.983       6.521
``rev2__23250_``                       and3_1     C to X v    0.002      0.568       7.091
``rebuffer18258``                      buf_4      A to X v    0.000      0.416       7.508
``rebuffer18260``                      buf_2      A to X v    0.010      0.406       7.924
``rev2__23971_``                       inv_2      A to Y ^    0.003      0.289       8.215
``rev2__23795_``                       o21a_1     A1 to X ^   0.001      0.382       8.599
``rebuffer18352``                      inv_2      A to Y v    0.000      0.117       8.716
``rebuffer18353``                      inv_4      A to Y ^    0.001      0.274       8.991
``rev2__31458_``                       clkinv_16  A to Y v    0.008      0.296       9.295
``rev2__31469_``                       a31o_1     B1 to X v   0.101      0.514       9.910
``rev2__31470_``                       a21o_2     B1 to X v   0.000      0.500       10.411
``rev2__41574_``                       a311o_2    B1 to X v   0.000      0.865       11.277
``rev2__41599_``                       o21ai_1    A2 to Y ^   0.001      0.287       11.564
``rev2__41600_``                       nand2_1    A to Y v    0.000      0.187       11.751
``rev2__41601_``                       nand2_1    B to Y ^    0.000      0.136       11.887
``u_vector_rows.vec_ready$_DFF_PN0_``  sdfrtp_4   D ^         0.000                  11.888
=====================================  =========  ==========  =========  ==========  ============

Clock arrivals are propagated through the tree from ``core_clk``. The
launch edge reaches ``record_taken`` through the queue's gate
(``u_queue_gate``) and the capture edge reaches the sequencer through the
root gate (``u_root_gate``), on the same buffers in both revisions.

What was run
------------

Every session ran in openroad on copies in a scratch folder, with two
threads: the revisions' ``final.v`` and slow-corner SPEF from sign-off
(``signoff_full`` and ``signoff_eco`` of r31), the Liberty and LEF files
that ``scripts/checks.mk`` gives, and ``timing_setup.tcl`` with the
functional constraints. The register and pin lists came from
``all_registers``, the paths from ``report_checks -format
full_clock_expanded``, and the sites from the two final DEF files. The
fixed check then ran through make in a copy of the checkout whose
``build/`` held those files::

    make loop_slack loop_slack_case loop_slack_unlisted_case
    make loop_slack SIGNOFF_RUN=build/signoff_eco LOOP_DIR=build/checks_eco_loop_slack

All three targets ended with exit status 0, and the second command passed
at 2.569 ns. The release 1.1 figures come from the log of that release's
own check, which was not rerun.

Not run
-------

The third revision's check was not rerun with the new script. Neither was
``make loop_slack_tree``, which sources the same script inside a layout
stage. No layout was built and sign-off was not run, so the release's
recorded figures stay those of the former script. The clock tree's change
between releases 1.1 and 1.2 was not traced.
