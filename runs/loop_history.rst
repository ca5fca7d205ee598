Hold-or-advance loop: closure history
=====================================

The sequencer decides in one cycle whether the next rows step or hold. The
decision starts at its own registers (``step_last``, ``fills_hold``,
``fills_step``, ``in_rows``, ``last_row``, the output credit, and in the
second revision ``rows_read``) and at ``record_taken``, and ends at the
sequencer's registers, the enables of its clock gates, the windows' read
stages and ready registers, and the vector rows' ready register and waiting
flag. The plan keeps 1.0 ns of setup slack on it at the slow corner for the
second revision. ``make loop_slack`` measures it on the netlist and
slow-corner extraction of a sign-off run. Since run r32 it finds the starts
as the registers ahead of the decision's row-bus registers and the ends as
all that they reach in the same cycle, so every revision is measured the
same way. It fails on a copy with a delayed stepping enable, and on copies
delayed at ends or starts that no name covers.

Every decisive run of the revisions:

=====  =======  ======================  =========  ===============================  =======================================
Run    Commit   Layout                  Slack      Worst end                        What moved it
=====  =======  ======================  =========  ===============================  =======================================
r04    38ef5d9  placed, ideal clocks    +4.27 ns   not recorded                     ``record_taken`` registered next to
                                                                                    the east pins, so ``rec_ready`` left
                                                                                    the loop
r09    9055df1  final                   2.414 ns   not trusted                      read from the flow's netlist, with
                                                                                    2,732 drivers without parasitics;
                                                                                    the check failed
r10    9055df1  final                   3.558 ns   ``frame_count[7]``, from         the netlist and extraction of
                                                   ``record_taken``                 sign-off's own run
r14    15ac8eb  final                   4.695 ns   not recorded                     not traced; the flow changes of
                                                                                    r11 to r13 came between
r16    bfafd1b  final                   2.141 ns   ``frame_count[7]``               RTL for the second review: the
                                                                                    output queue and ``record_taken``
                                                                                    on a gate of their own
r17    f0da05a  final                   1.915 ns   ``frame_count[6]``, from         size-2 clock leaves; the queue's
                                                   ``record_taken``                 branch reaches ``record_taken``
                                                                                    0.43 ns after the root gate's tree
                                                                                    reaches the sequencer
r18    af7a4ff  final, repaired         1.915 ns   as r17                           the repair on the routed layout
                                                                                    leaves the loop alone; with
                                                                                    margins of 10% the flow gave
                                                                                    1.615 ns
r19    4045a04  turned macros,          0.652 ns   not recorded                     read at global route, against
                global route                                                        1.668 ns for the present floorplan
                                                                                    at the same stage
r21    db90b52  second revision, ECO    1.466 ns   ``frame_count[6]``               the ECO on the layout before the
                on the layout of r18                                                final floorplan: its new cones and
                                                                                    buffers among the sequencer's cells
r22    291ac81  final, repaired         1.630 ns   ``frame_count[7]``, from         channel widths, ninth macro inset
                                                   ``record_taken``                 and free channel mouths
r25    f98bb33  first revision, final   1.630 ns   as r22                           release 1.0; the first revision is
                                                                                    the layout of r22
r25    f98bb33  second revision, ECO    1.490 ns   ``frame_count[7]``, from         the ECO's new cells among the
                on the final base                  ``record_taken``                 sequencer's, and every signal net
                                                                                    routed again: 0.140 ns of the
                                                                                    0.630 ns of margin above the plan's
                                                                                    1.0 ns
r26    26c8eb3  second revision, with   1.494 ns   as r25                           release 1.0: the last repair's 16
                the last repair                                                     larger cells, none of them on the
                                                                                    loop
r28    869706f  second revision,        1.475 ns   ``frame_count[7]``, from         release 1.1: the first slot inside
                release 1.1                        ``record_taken``                 through both prepare stages, and
                                                                                    ``read_issue`` and ``token_issue``
                                                                                    reading ``rows_read``; 0.155 ns
                                                                                    below the first revision, 0.475 ns
                                                                                    above the plan's 1.0 ns
r30    b5011a9  first revision,         1.670 ns   ``frame_count[7]``, from         release 1.2: 442 spare cells in the
                release 1.2-rc1                    ``record_taken``                 base; 0.040 ns above release 1.1
r30    b5011a9  second revision,        2.747 ns   ``rows_read``                    release 1.2: the ECO on the base with
                release 1.2-rc1                                                     spares; the frame counter's path from
                                                                                    ``record_taken`` no longer the worst
r30    b5011a9  third revision,         1.670 ns   ``frame_count[7]``, from         release 1.2: the metal fix on spares
                release 1.2-rc1                    ``record_taken``                 touches no net of the loop
r31    060edc4  third revision,         1.669 ns   ``frame_count[7]``, from         release 1.2: the metal fix routed
                release 1.2                        ``record_taken``                 among held wires; 1 ps below r30,
                                                                                    not traced; the first and second
                                                                                    revisions repeat r30's figures
r32    060edc4  second revision,        2.569 ns   ``u_vector_rows.vec_ready``      the check by connection on r31's
                release 1.2, checked                                                netlist: ``rows_read`` a start and
                again                                                               the vector rows' ready an end; the
                                                                                    patch's ``token_issue`` is one gate
                                                                                    after ``credit_ok``, not four, so
                                                                                    the frame counter's path gains
                                                                                    1.185 ns (2.855 ns); the first
                                                                                    revision reads 1.670 ns as before
r34    dad65cb  first revision,         3.348 ns   ``block_row[4]``                 release 1.3, power measures; the
                release 1.3                                                         frame counter's path is no longer
                                                                                    under it, not traced
r34    dad65cb  second revision,        1.975 ns   ``frame_count[7]``               release 1.3: the same patch on the
                release 1.3                                                         new base
r34    dad65cb  third revision,         3.345 ns   ``block_row[4]``                 release 1.3: the metal fix touches
                release 1.3                                                         no net of the loop
=====  =======  ======================  =========  ===============================  =======================================

The slack of r04 is an estimate before the clock tree. From r10 on, every
figure is read from sign-off's netlist and slow-corner extraction, with
about 460 to 480 drivers unannotated (tie cells and unused outputs), and
the worst path runs from ``record_taken`` through the frame counter's
enable and carry chain. ``record_taken`` sits with the output queue near
the east pins, about 1,100 um from the sequencer, and has sat behind the
queue's own clock gate since commit 4234a67, whose branch of the tree
arrives later than the sequencer's leaves.

The second revision changes the loop in one term: ``issue_ready`` reads
``rows_read`` in place of ``in_rows``, both registers, so the decision's
depth stays. Its block-start logic ends at ``fills_hold`` and the stepping
registers, which the loop starts from. The loop lost
0.136 ns in the ECO (1.630 to 1.494 ns in release 1.0, r26), on the same
worst end, because the whole signal route and the new cells in the
sequencer's area lengthened its wires; it keeps 0.494 ns above the plan's
1.0 ns. The revision's setup miss before its last repair (-0.237 ns, r25)
lay on the window test registered with the offsets in setup cycle 6
(``place_ok``) and on block-start paths into the loop's start registers
(DR21), not on the loop; release 1.0 meets setup with +0.006 ns.
