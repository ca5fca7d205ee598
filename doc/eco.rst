ECO revisions
=============

The second revision skips a candidate whose read would leave the window in
any of the three frames, where the base revision clamps the read to the
window edge (specification, "Projection"). Both revisions are delivered. The
frozen RTL stays in ``rtl/`` and still builds the base revision, and the
change is a patch, ``eco/occ_rev2.patch``, that make applies to a copy in
``build/occ_rev2/rtl``. The copy reads 2 in the revision byte of
``IDENTITY``, and the testbench picks its cases by that byte.

Plan
----

Skipping a slot
~~~~~~~~~~~~~~~

``occ_candidates`` places the slots a pair at a time, slots ``2k`` and
``2k + 1`` at the end of setup cycle ``4 + k``. With each slot it now
registers a flag, ``slot_inside``, which is set when the slot is below
``slot_total`` and all six window positions of its read lie inside the
window: ``x`` in 0 to 55 and ``y`` in 0 to 39 in each frame. That is the test
that decides a clamp in the base revision, made on the same offset
registers. The flags sit with the slot table behind ``u_projection_gate``,
and ``inside_next`` gives them as the table will hold them after the
current cycle, so a pair's flags can be read in the cycle that places it.
The table keeps the base revision's clamp: inside the window it changes
nothing, and a slot outside is never read, so the position registers of
the table and their logic stay as the frozen netlist has them.

The sequencer prepares each candidate during the rows of the one before, in
two register stages: the select stage takes the slot's table entry and the
load stage its read position. In the base revision ``prepare_slot`` is the
loaded slot plus one. It now becomes the lowest slot above the loaded one
with its flag set, and ``select_has_next`` says whether another such slot
follows. When the ninth row of a candidate issues, the stepping registers
take the prepared candidate at the same edge as before. The select and load
stages read the table and compute as in the base revision. A skipped slot
therefore costs no row and no cycle, and ``cand_has_next`` ends the block
after its last slot inside. The decision keeps its form: ``read_issue``
and ``token_issue`` are still the fill select and a ready term, and the new
terms (``rows_read`` in the ready terms, ``token_alone`` into
``fills_hold``) come from registers or reach only registers.

The block's first candidate
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The base revision loads slot 0 through both stages during setup: the table
holds it from the end of setup cycle 4, the select stage from the end of
cycle 5, the load stage from the end of cycle 6, and the stepping registers
and the hold comparison (``fills_hold``) take it at the end of cycle 7,
which ``setup_last`` marks. The second revision takes the block's first
slot inside the same way, through both stages, and waits for it:

- In setup, ``prepare_slot`` is the lowest slot with its flag set among the
  slots placed so far, read from ``inside_next``. Slots are placed in
  ascending pairs, so once a slot inside is found no later one can come
  before it, and ``prepare_slot`` stays on it.
- The first slot inside, ``2k`` or ``2k + 1``, is placed in setup cycle
  ``4 + k``. The select stage holds it from the end of cycle ``5 + k`` and
  the load stage from the end of cycle ``6 + k``. ``setup_last`` is set for
  cycle ``7 + k`` when the select stage in cycle ``6 + k`` holds a slot of
  pair ``setup_count - 6`` whose flag is set. A slot that the select stage
  holds before then comes from a pair placed later, or is slot 0 with its
  flag clear, so it cannot set ``setup_last`` early.
- The block stays in setup until ``setup_last``, which loads the stepping
  registers as in the base revision. ``setup_count`` grows to four bits,
  since setup now ends in cycle 7, 8, 9 or 10, and the row cycles begin in
  the cycle after. ``cand_has_next`` of the first candidate is taken from
  ``inside_next`` at that load, because the last pair's flags are still on
  their way to the table in setup cycle 7.

A block whose first slot inside is slot 6 thus starts its rows three cycles
later than the base revision would, and saves 54 cycles on the six slots
that it skips. Every candidate of the block comes through the select and
load stages, and the stepping registers and the load stage's arithmetic
keep the base revision's logic. The interface states the rule, with the
first row cycle for each first slot (interface, "Sequencer").

A block with no slot inside
~~~~~~~~~~~~~~~~~~~~~~~~~~~

When no slot is inside (``none_inside`` in setup cycle 7, from
``inside_next``), setup ends in cycle 7 without a load, and ``rows_read``,
a copy of ``in_rows`` for a block with a first candidate, stays low for the
block. ``issue_ready`` reads ``rows_read`` in place of ``in_rows``, so no
row issues, and ``token_ready`` takes ``last_row | ~rows_read`` in place of
``last_row``. The token keeps its gate by the fill test, and ``fills_hold``
is forced to 1 while such a block waits (``token_alone``), so the test
passes. The token then goes out alone in the first cycle after
setup cycle 7 that has a credit, which is what the reference model does.
The back half already handles a token without rows: with ``block_tested``
at 0 the classifier keeps slot 0's vector and labels every sub-block normal
with a bidirectional fetch, and the record carries the background slot's
vector.

Errors and the record
~~~~~~~~~~~~~~~~~~~~~

A skipped candidate sends no row, so it never enters the best-candidate
compare, where its cost of 8190 could not beat the starting cost anyway. When
the background slot is skipped, the classifier's ``background_tested`` flag
stays clear for the block, and a clear flag passes neither one-sided test,
just as 4095 in both errors would, since the difference of two equal errors
never exceeds the margin. This part of the classifier is in the base RTL and
does not change. The record's count of candidates tested (bits 120:117)
becomes the number of slots with ``slot_inside``, which ``block_tested``
takes at the token in place of ``slot_total``. The texture comes from the
first candidate tested, which ``row_first_candidate`` marks as before.

Fill streams
~~~~~~~~~~~~

The second revision keeps the first one's table of group places and its
release of the oldest strip (interface, "Fill streams"; microarchitecture,
"Window memory"). The patch changes the release in two places only. The
mask of the slots after the current one, which the stepping registers take
with each candidate (``cand_later``), becomes the slots after it that are
inside the window (``inside_next``, which already holds the last pair's
flags in the cycle of the first load), so a skipped slot never holds a
group of the oldest strip. A block with no slot inside loads no candidate,
and its stepping registers still hold the last load of the block before,
so the sequencer counts no group as needed while ``rows_read`` is low. The
window may then take all 16 groups in the block's cycles before its token,
as the model's rule says.

In the DR15 case, where block ``c + 1`` skips every candidate, its token
goes out alone right after setup, and the read of block ``c + 2`` that
reaches strip ``c + 9`` still compares its own highest strip with the
stream's count, so it waits for the strip. ``frame_edges`` has this case in
both revisions.

Changes
~~~~~~~

==================  ======================================  ==============================================
Module              Signal                                  Change
==================  ======================================  ==============================================
``occ_candidates``  ``slot_inside``                         new, one flag a slot, with the table
``occ_candidates``  ``inside_next``                         the flags after this cycle, a new output
``occ_sequencer``   ``prepare_slot``                        next slot inside after the loaded one; in
                                                            setup, the first slot inside placed so far
``occ_sequencer``   ``select_has_next``                     another slot inside follows
``occ_sequencer``   ``cand_has_next``                       for the first candidate, from ``inside_next``
``occ_sequencer``   ``setup_count``, ``setup_last``         four bits; set once the first slot inside
                                                            reaches the load stage
``occ_sequencer``   ``state``, ``in_rows``                  setup ends at ``setup_last``, or in cycle 7
                                                            with no slot inside
``occ_sequencer``   ``rows_read``                           new, ``in_rows`` of a block with a slot inside
``occ_sequencer``   ``issue_ready``, ``token_ready``,       no row and a lone token for a block with no
                    ``fills_hold``                          slot inside
``occ_sequencer``   ``remaining``, ``block_tested``         slots with ``slot_inside``, and their count
``occ_sequencer``   ``load_later``                          later slots inside the window only
``occ_sequencer``   ``needed_groups``                       none while ``rows_read`` is low
``occ_registers``   ``REVISION``                            2
``occ``                                                     the new connections
==================  ======================================  ==============================================

New flops
~~~~~~~~~

Every new flop joins a clock gate that exists in the frozen netlist, and its
scan chain by location.

===============================  =====  ==========================================
Flop                             Bits   Clock
===============================  =====  ==========================================
``u_candidates.slot_inside``     8      ``u_projection_gate``, as the slot table
``u_sequencer.setup_count[3]``   1      root gate, as ``setup_count``
``u_sequencer.rows_read``        1      root gate, as ``in_rows``
===============================  =====  ==========================================

Size and timing
~~~~~~~~~~~~~~~

``make rev2_synth`` gives 26,341 cells and 6,841 registers against the base
revision's 26,170 and 6,831 (synthesis' counts, macros included): 10 flops
and 171 cells more. The specification's estimate is about 80 gates and 8
flops. The patch of the base layout (below) changes 85 compare points and
copies 361 cells, because a point whose cone reads a new register counts as
changed: ``read_issue`` and ``token_issue`` now read ``rows_read``, so every
register that they step takes a new copy of its cone's top.

The block-start path of the base revision runs through the select and load
stages in three cycles, and it still does. No path of setup cycle 7 is new
but the flag test of the last pair (``inside_next``) into ``prepare_slot``,
``cand_has_next``, ``state`` and ``fills_hold``, which starts at the
projection's offset registers. ``setup_last`` is formed a cycle ahead from
registers, as in the base revision.

The patch's earlier form, of release 1.0, passed the block's first
candidate past the load stage in setup cycle 7 with five copies of its
arithmetic (DR19). It changed 163 points, copied 2,293 cells and added 13
flops, and its layout added 4,536 cells. It is kept in the history of
``eco/occ_rev2.patch``.

Build and tests
~~~~~~~~~~~~~~~

``make rev2_rtl`` copies ``rtl/`` and applies the patch, and fails when the
patch does not apply exactly. ``eco/design.json`` is ``design.json`` with
the patched copies in place of ``rtl/``, and ``signoff/occ_eco.toml`` points
sign-off at it. The testbench does not change. The second revision's cases
of ``frame_edges`` and ``stalls`` have skipped slots, blocks that skip every
slot and the DR15 case. ``frame_edges`` has one more frame in its
second-revision cases, in which the first slot inside takes each of slots 1
to 7 with the fill streams ahead, and the generator checks in the model's
trace that each such block's first row issues in the first row cycle that
the interface allows for its first slot (interface, "Sequencer"). A pair
frame follows it, with blocks whose slots 0 and 6 or 4 and 6 are inside,
after blocks whose slot 6 and 7 flags differ (DR20), which must run their 18
rows in 26 cycles from the token before, or 28 where slot 4 comes first.

Changes of the cases reach the second revision through the case files
alone. Where the two revisions expect different outputs, a run's folder in
``tests/cases`` holds ``rev1`` and ``rev2``, and the testbench reads the
revision byte of ``IDENTITY`` and takes the matching folder, so the base RTL
keeps reading ``rev1`` and the patched copy ``rev2``. The generator builds
each revision with its own random generator from the same seed, and the
frames that only the second revision has draw from it only in that
revision's build, so the first revision's cases cannot move. We checked
this by regenerating every run after the pair frame was added: only the
files of ``frame_edges/rev2`` changed, and every ``rev1`` file and every
folder that both revisions share is the same, byte for byte.

Verification
------------

The figures below are those of release 1.1's patch, from the second
revision's whole sign-off on it (runs r27) and from the release run
(r28): bench, coverage, mutants, gate simulation, equivalence and RTL
checks. Release 1.0's forms of the patch passed the same runs with the
cases of their own rule, and their figures are in runs r24 to r26.

Testbench
~~~~~~~~~

Every run passes on the patched copy with the second revision's cases, and
on ``rtl/`` with the base revision's, every record and its take cycle
matching the reference model. The bench checks in every run that each
record is offered within 11 cycles of its token, so that rule held as well.

===================  =====================  =====================
Run                  Second revision        Base revision
                     (cycles, records)      (cycles, records)
===================  =====================  =====================
``workload``         pass, 183,926, 3,060   pass, 217,812, 3,060
``stalls``, seed 1   pass, 11,693, 57       pass, 11,693, 57
``stalls``, seed 2   pass, 17,075, 63       pass, 17,079, 63
``stalls``, seed 3   pass, 10,980, 50       pass, 10,980, 50
``core_reset``       pass, 49,356, 219      pass, 49,356, 219
``config_reset``     pass, 8,637, 53        pass, 8,637, 53
``enable``           pass, 43,983, 140      pass, 43,983, 140
``midframe_writes``  pass, 10,174, 78       pass, 10,174, 78
``frame_edges``      pass, 21,995, 187      pass, 15,399, 91
``neighbors``        pass, 26,865, 286      pass, 26,865, 286
``long_frames``      pass, 242,937, 10,078  pass, 173,639, 2,067
``back_pressure``    pass, 42,943, 163      pass, 42,943, 163
===================  =====================  =====================

The totals count every case that a run plays. The late start moves cycles
and records within ``frame_edges`` and the second seed of ``stalls``, and
the workload's far-vector fields and the further cases of ``long_frames``
have case files of their own in each revision. The workload's own figures are the base
revision's (``row_cycles_scene`` 13,770, pans 13,818 and 13,912), because no
vector of its first case leaves the window. Its far-vector fields take
9,888, 8,495 and 10,986 cycles a row with 30, 70 and 100% of the vectors
anywhere in the range, against 13,906, 13,915 and 13,915 in the base
revision, and 1,530 on the saturated, the alternating and the late field,
against 13,924, 13,933 and 13,933. Its window fields, whose reads all stay
inside the window, take the base revision's cycles, 13,915 or 13,933 a row.

Each check was also seen to fail, on scratch copies of the patched RTL with
the bench of sign-off:

=====================================================  ==========================================
Copy                                                   Runs that fail
=====================================================  ==========================================
release 1.0's patch (first row right after setup       ``frame_edges`` (record offered early in
cycle 7, whichever slot)                               the late-start frame), ``stalls`` seed 2
the base RTL with its revision byte set to 2           ``frame_edges`` and the three ``stalls``
``prepare_slot`` in setup from the registered flags    ``frame_edges`` and the three ``stalls``
``setup_last`` without its flag term                   ``frame_edges``
``setup_last`` without its pair term (from setup       11 of the 12 runs
cycle 6 on)
the first candidate's ``cand_has_next`` from the       ``frame_edges``, ``stalls`` seed 3,
select stage                                           ``core_reset`` and four more
the first candidate's ``cand_has_next`` from the       ``frame_edges`` (the pair frame)
registered flags
=====================================================  ==========================================

``make rev2_rtl`` stops when a line is added at the top of
``rtl/occ_sequencer.sv`` (every hunk lands one line off) and when a line
under a hunk is changed. The generator checks in the model's trace that
every block of the late-start frame starts at the cycle of its first slot,
that the pair frame's blocks run their 18 rows without a stall, and that a
block without a candidate takes 9 cycles; a model that sent the lone token
a cycle later failed the last.

Cycles per block row
~~~~~~~~~~~~~~~~~~~~

``model/row_cycles.py`` runs the reference model on a full-width frame of
four block rows, every input offered and the output always ready, and
measures the middle two rows. The testbench compares the RTL with the same
model in every cycle, on the workload, on its far-vector and window fields
and on ``frame_edges``, whose late-start frame has vectors beyond reach.

With a share of the vectors 30 to 60 pixels to one side (seed 1, mean of
the two rows):

=====================  ==============  ===============  ===================================
Vectors outside        First revision  Second revision  Blocks late by 0, 1, 2, 3 cycles,
                                                        and with no slot inside
=====================  ==============  ===============  ===================================
none                   13,810          13,810           340, 0, 0, 0, 0
30%                    13,916          9,606            298, 37, 5, 0, 0
70%                    13,916          8,528            192, 82, 31, 15, 20
=====================  ==============  ===============  ===================================

With a share of the vectors drawn over the whole 10-bit range in both
components (seeds 1 and 2, each of the two rows):

=====================  =====================  =====================
Share over the range   First revision         Second revision
=====================  =====================  =====================
30%                    13,816 to 13,915       9,969 to 10,427
70%                    13,897 to 13,933       8,482 to 8,529
100%                   13,897 to 13,933       8,382 to 9,340
=====================  =====================  =====================

On these fields a block starts ``d`` cycles late only when it skips at least
``2d`` slots, which saves ``18d`` cycles, and every row of both revisions
stays within the ``row_cycles`` goal of 14,843. On the far-vector fields at
the ends of the range (specification, "Throughput") the second revision
skips every candidate and takes 1,530 cycles a row and 147,071 a frame.

The second revision tests every candidate whose reads stay inside the
window as the first does, with the same release of the oldest strip, so on
the window fields it takes the first revision's cycles: at most 13,933 a
row, and 1,330,602 (``window_a`` and ``window_a_top``) or 1,331,470
(``window_b`` and ``window_b_top``) a whole frame. ``model/row_bound.py``
derives the same bound for both revisions, 14,838 cycles a row and
1,396,358 a frame (specification, "Throughput").

A row of the second revision after a row whose blocks all skip can take
longer than the goal, because the fill streams still bring 8,496 beats a
row while such blocks take 9 cycles each. In the 96-row frame with every
vector anywhere in the range (seed 1) block row 43 takes 1,530 cycles and
row 44 17,351, and the frame 815,051, about 8,490 a row. No field of the
workload run has a row that tests candidates after a row whose blocks all
skip, so the row figure that sign-off judges does not cover such rows, and
the frame keeps its share.

Coverage and mutants
~~~~~~~~~~~~~~~~~~~~

Sign-off's coverage of the patched copy is 99.69% of lines and 99.46% of
branches (r27). The points left are the two clamps of an unsupported
geometry in ``occ_sequencer`` (columns above 170, rows above 96), which no
run writes, as in the base revision. Sign-off's own mutant draw catches 27
of 30 mutants over all modules and 19 of 20 in control logic. Every
survivor is one of the base revision's (testbench README, "Mutants"): the
tail load enable of ``occ_record_out``, the rounding constant of the phase
product, a constant bit of the classifier's product and ``block_row``
loading 16 at a frame's last token. None lies on a line of the patch.

Three review draws on release 1.1's patched copy (``--seed 1`` to ``3``)
caught 30, 27 and 27 of 30 mutants over all modules and 19, 19 and 17 of 20
in control logic. None of their 11 survivors lies on a line of the patch.
For release 1.2 seven of them got tests that catch them (the ``margins``,
``frame_count`` and ``ring_limit`` cases and the register port in test
mode), and the other four are argued unobservable in the testbench README
("Mutants"). The same draws then caught 30, 30 and 29 of 30 and 19, 19 and
19 of 20.

Synthesis
~~~~~~~~~

``make rev2_synth`` gives the netlist ``build/occ_rev2/synth/occ.v``
(synthesis' own counts, macros included):

===================================  ===============  ===============
Figure                               Base revision    Second revision
===================================  ===============  ===============
cells                                26,170           26,341
registers                            6,831            6,841
area by synthesis' count (um2)       2,304,417        2,305,320
slack by the layout estimate (ns)    +0.07            +0.13
===================================  ===============  ===============

The 10 new flops are ``u_candidates.slot_inside[0]`` to ``[7]``, behind
``u_candidates.u_projection_gate``, and ``u_sequencer.setup_count[3]`` and
``u_sequencer.rows_read``, on the root gate. No flop of the base revision
goes away. Synthesis' latest path is in the error units in both revisions.

Not run
~~~~~~~

Nothing of the revision's checks was left out. The survivors of the review
draws are not analyzed to the end.

Layout
------

The second revision is laid out as an ECO on the final database of the base
revision, the repaired layout that the base sign-off judges
(``build/occ/flow/results/sky130hd/occ/repair/6_final.odb``). Macros, pins,
power grid and clock tree stay as they are, and at most 300 cells of the base
may be moved or resized. ``make rev2_gds`` runs every step below into
``build/occ_rev2``, from the two synthesized netlists to the revision's GDS.
The scripts find registers, clock gates, leaf nets and chains by query, so
the stage runs unchanged on another floorplan of the base.

Functional patch
~~~~~~~~~~~~~~~~

No tool computes the patch. We synthesize the patched RTL (``make
rev2_synth``) and compare its netlist with the base netlist, whose register
names match it while gate and net names do not. A compare point (the data
pin of a register, the enable of a clock gate, an output or a macro input)
has changed when it reads one of the new registers, or when the equivalence
checker, with the registers of both netlists paired by name, finds it
different (``make rev2_differing``). Random words on both netlists then
confirm the list, which must hold every point that they separate. On their
own they missed ``u_sequencer.load_strip[23]``, whose difference shows only
at the top of a 24-bit carry chain.

``eco/cones.py`` copies the cone of each changed point from the revised
netlist. At every net of a cone it first looks for a net of the base layout
that carries the same random words, and takes it once z3 has proved the two
equal over the same registers, ports and macro outputs. Otherwise it copies
the driver under a new name (``rev2_`` and the synthesized name) and goes on
with the driver's inputs. Where a net has buffered copies in the layout, the
layout step takes the copy whose driver is nearest to the new cell, among
those that no hold cell drives where there are any. A hold cell is a weak
delay cell placed for one scan path, and two of them that fed new loads
left 4 slew pins at up to 0.950 ns (runs r27).

=========================================  ==========================
Patch of the base layout                   Count
=========================================  ==========================
changed points                             85
  register data pins, new flops included   78
  clock gate enables                       7 (``u_block_gate``,
                                           ``u_s1_gate``,
                                           ``u_stepping_gate``,
                                           ``u_working_gate`` and the
                                           three ``u_address_gate``)
points that read a new register            81 (``cones.rpt``)
points that the checker found different    2 (``read_data[9:8]``, the
                                           revision byte)
pins moved to new cones                    73
cells copied from the revised netlist      361
flops added                                10
nets of the base layout taken, proved      354
nets matched by words but refused by z3    3
=========================================  ==========================

Release 1.0's form of the patch, with five copies of the load stage,
changed 163 points, copied 2,293 cells and added 13 flops. The first form,
which dropped the table's clamp, changed 638 points and copied 1,815 cells
(runs r21).

Steps
~~~~~

``eco/layout.tcl`` runs in one session of the flow (variant ``rev2``):

#. The fillers are removed, and the incremental global route starts.
#. The copied cells and the new flops are created, and the changed pins move
   to their new cones.
#. Each new flop is the scan twin of the revised netlist's flop. It hangs on
   a leaf net below the clock gate that the revised netlist gives it: among
   the leaves whose registers lie within 150 um, the one with the fewest
   registers, two new flops a leaf at most. The flop enters the scan chain
   just ahead of the nearest rising-edge scan flop, which is never the
   second stage of a synchronizer.
#. Gates left driving nothing are swept, with their antenna diodes, and then
   whatever drove only them.
#. Each new cell starts at the median of the places of what it connects to,
   or beside a macro where that median falls inside one. Decap cells give
   way where the new cells need room. With every base cell locked, the
   timing-driven global placer spreads the new cells, and they are
   legalized.
#. The design, setup and hold repairs run on the new cells alone: the base
   cells stay locked and the nets that the patch left alone are held. The
   design repair aims at the margins of the routed repair (10%), since that
   repair follows on extracted parasitics. Each new flop then takes its leaf
   again from where it stands and moves beside that leaf's registers.
#. The chains are traced from each ``scan_in`` and must stay within 5% of
   their mean, and the patched netlist is written for the equivalence proof
   (``make rev2_equivalence``).
#. The nets whose pins changed, and every net of a new, moved or resized
   cell, lose their wires, and the incremental global route ends with them.
   Every other wire of the base stays. The antenna repair and the detailed
   router follow, with a time limit of an hour and once more with another
   seed while violations are left.

Macros, pins, the power grid and the clock tree's cells, places and sinks
stay as they were ([frozen] and the macro and grid check below).

A timing round then runs on sign-off's parasitics of that route
(``eco/route_timing.tcl``): setup and hold repair on the new cells, the base
held as before, each new flop on the leaf whose registers lie nearest, and
an incremental route of the nets that changed. The repair of slew and
capacitance on the routed layout (``flow/route_repair.tcl``, as for the
base) follows on sign-off's parasitics of the timed route, adds fill and
joins the supplies. Its single call of the router can leave a few violations
among the new cells, so ``eco/route_close.tcl`` calls the router again while
any are left. Two rounds of the last repair follow (``eco/route_finish.tcl``),
each on sign-off's parasitics of the layout that the round before left: the
cells of the paths that still miss setup, and the drivers of the pins that
still miss slew, take the next larger size of the same function where that
gains, leaves hold as it was and fits into the room beside the cell; they
are legalized with every other cell locked but their row neighbours within
10 um, a size that legalization would still carry off is taken back, and
their nets are routed again. Resized and shifted base cells count against
the 300. The flow's final step writes the database, DEF, netlist and SPEF,
and the GDS gets the same pin copy and hole fill as the base.

=============================================  ===============  ==========================================
New flop                                       Cell             Clock
=============================================  ===============  ==========================================
``u_candidates.slot_inside[7:0]``              ``sdfxtp``       leaves of ``u_candidates.u_projection_gate``
``u_sequencer.setup_count[3]``                 ``sdfrtp``       a leaf of ``u_root_gate``
``u_sequencer.rows_read``                      ``sdfrtp``       a leaf of ``u_root_gate``
=============================================  ===============  ==========================================

Frozen items
~~~~~~~~~~~~

``signoff/occ_eco.toml`` compares the revision's final DEF with the base's
final DEF:

=================  =====================================================
``[frozen]`` item  Held
=================  =====================================================
``ports``          the block's ports
``pins``           the pin shapes
``pin_order``      the edge and order of the pins
``outline``        die and core
``clock_tree``     the tree's cells, places and sinks; the 10 new flops
                   are excepted by name, each being a new sink
=================  =====================================================

The logic, its placement and the netlist change by design, so they are not
kept. The cells of the base that moved or changed size are counted by
sign-off and bounded by the goal ``eco_cells_changed`` (``cells_moved +
cells_resized``, at most 300). ``make rev2_counts`` counts the same against
the base DEF, fill left out.

Frozen macros and grid
~~~~~~~~~~~~~~~~~~~~~~

Sign-off's ``[frozen]`` table does not look at the macros or the power
grid, so ``make check_frozen`` (``scripts/check_frozen.py``) compares them
in the two final DEF files. A macro is an instance of a master that the
SRAM LEF files mark ``CLASS BLOCK``, and each must keep its master, status,
place and orientation, with none missing or added. For the nets with ``USE
POWER`` or ``USE GROUND`` the check compares every wire and via of the
special wiring with its layer, width, shape and position, in any order, and
the definitions of the vias used. The nets' connection lists (``( * VPWR
)`` and the like) are left out, because the cells that the ECO adds change
them while the grid stays. An unreadable file or line, or a base without
macros or supply shapes, fails the check. It runs with ``make
rev2_checks``, and ``make check_frozen_case`` shows it failing on copies of
the base with one macro moved by a site and with one ground via removed.

Results
~~~~~~~

The figures of each release's layout of the revision, with sign-off's
``frozen`` counts against the base, are in the README's table of targets
and in the run records.

.. image:: images/occ_rev2_routed.png
   :alt: Routed layout of the second revision

The picture is the second revision's routed layout from release 1.3.2's run r50
(generated by ``make routed_image_rev2``), drawn like the first revision's
with the fill, tap, decap and diode cells left out. Cells that the ECO
added are magenta, each with a small cross, and base cells that it moved or
resized would be circled in cyan. None is in release 1.3.2. The list comes
from the two final DEF files (``eco/counts.py --changed-cells``). The added cells sit
in the central band around the sequencer and the candidate logic, with a
few repair buffers and hold cells near the macros' edges.

Third revision
--------------

The third revision is the first revision with one late fix, made in metal
only on the spare cells of its final layout (floorplan, "Spare cells"). A
block that tests fewer than two candidates labels every sub-block normal,
with bidirectional fetch and its best vector (specification, "Decision").
The patch ``eco/occ_rev3.patch`` changes the tested-count term of
``background_usable`` in ``occ_classifier`` from ``!= 0`` to ``> 1`` and
sets the revision byte to 3, and make applies it to a copy in
``build/occ_rev3/rtl``. The second revision does not take the fix, because
it is a full-layer revision that would take it as RTL.

Registers and records
~~~~~~~~~~~~~~~~~~~~~

``IDENTITY`` reads ``0x0CC00308``, and no other register changes. A record
differs from the first revision's only for a block that tested exactly one
candidate and whose sub-block the first revision labels covering or
uncovering. Its label and fetch mode fields then read normal and
bidirectional. The vector field does not change, because with one candidate
the best vector is the background vector. Records leave on the same cycles,
so throughput, latency and back-pressure are those of the first revision.
The interpolator sees bidirectional fetch on such blocks, which are mostly
found on uniform pans, where all nine records of a neighborhood carry one
vector.

Build and tests
~~~~~~~~~~~~~~~

``make rev3_rtl`` applies the patch to a copy as for the second revision,
``eco/design_rev3.json`` points sign-off at the copy, and the reference model
takes the revision (``revision=3``), which projects, clamps and times as the
first one. The cases of every run with a record that differs hold ``rev1``,
``rev2`` and ``rev3`` folders, and the testbench takes the folder that the
revision byte names. The ``neighbors`` run carries two frames of grain pans
of 8 x 3 blocks: every record holds one vector, (24, 0) at phase 8 on a
smooth picture and (26, -6) at phase 5 on a fine one, and each frame gets
its own noise of standard deviation 8 with a match threshold of 300, a
margin of 40 and a gain of 32. The first and second revisions label 12
sub-blocks covering and 25 uncovering, in 18 of the 48 blocks, and the
third labels all 192 normal. The generator fails if the first revisions
show no one-sided label there or the third shows any. The texture frames
test one candidate a block too, so in the third revision block (0, 1) holds
a second vector and every block tests two, which keeps their labels those
of the first revision and keeps the texture in use.

``make rev3_bench_case`` runs the testbench on the frozen RTL with the third
revision's records in place of the first one's, and passes only when
``neighbors`` reports a mismatch of ``rec_data``. With the first revision's
records (``REV3_CASE_RECORDS=rev1``) every run passes and the target fails.

Patch in gates
~~~~~~~~~~~~~~

In the first revision's netlist of release 1.3 the test
``context_tested != 0`` is an ``or4`` of the four ``context_tested`` flops,
which stand at the east end of the central band. In that of release 1.3.1
it is a ``nor3`` of three of them and an ``and2b`` with the fourth, so the
script finds the gate by its function. Its inverse, ``nothing_tested``, selects slot 0's vector
there, and a chain of repeaters carries it about 1,000 um west to the gate
where it meets ``background_tested`` and becomes ``background_usable``.
Synthesis made that gate an ``and2b``, and the repairs of the layout made it
an inverter and a ``nor2b`` in one layout and an ``or2_4`` in another, so the
script finds it by what it reads and not by its type. The patch replaces
the count at the start of the repeater chain that serves that gate alone
(a ``buf_4`` about 680 um west of the flops in the release layout) with
``!(t1 | t2 | t3)``, from a spare ``or2`` and a spare ``nor2`` beside the
flops. ``nothing_tested`` stays as it is for the vector select. A
two-input spare can't drive 680 um, so four spare ``buf_4`` carry the new
signal west, the first beside the ``nor2`` and each next one the spare
buffer that gets nearest the load within 300 um of the last.

The revision byte changes bit 9 of ``IDENTITY`` from 0 to 1. No other
register drives bit 9 of the read data during an ``IDENTITY`` read, so a
spare ``or2`` adds the IDENTITY read select to the data input of
``read_data[9]``. The select is a ``nor2_2`` that already drives two loads,
and the 90 um to the nearest cluster took its slew to 0.74 ns, so a spare
``nor2`` rebuilds it beside the ``or2`` from the same two inputs. Each input
is taken from the net with the strongest driver ahead of its buffers: one
from its own ``bufbuf_8`` net, the other from the ``buf_12`` net ahead of a
``buf_6`` that drives the select to 15 register read gates, where the
copy's pin took that ``buf_6`` from 0.39 to 0.57 ns of slew by the flow's
extraction. The fix takes eight spares: two ``or2_2``, two ``nor2_2`` and
four ``buf_4``.

On the base of release 1.3 the IDENTITY select reaches ``identity_read``
through a ``buf_4`` that the antenna repair put beside the register, with
the gate before it (a repair inverter) 430 um north. A copy of that gate
left 0.68 ns of slew on its own output when placed between its ends, and
1.40 ns on its input wire when placed by the ``or2``, and the stage's
timing guard stopped both. Where a buffer by ``identity_read`` drives the
select alone, the ``or2`` therefore takes that net as it is, as one more
load 25 um away. The fix then takes seven spares: two ``or2_2``, one
``nor2_2`` and four ``buf_4``.

On the base of release 1.3.1 the fix took four spares. Before that base
was settled, the stage failed on three others. In run r37 the nearest spare
cluster stood 175 um from the ``context_tested`` flops, and the new wires
took the flops' outputs to 0.61 and 0.54 ns of slew against 0.5 ns, so the
timing guard stopped it with 13 misses. In runs r38 and r39 a ``bufbuf_16``
that the repairs had put on the count hid the meeting with
``background_tested`` from the script, which took no ``bufbuf`` for a
buffer; it now does, and ``clkdlybuf`` and ``bufinv`` as well. In runs r41
and r43 the stage then found every patch point about 1,000 um west of the
flops and stopped, as the next spare cluster on the way stood 327 um off,
over the 300 um that one spare ``buf_4`` may drive; with 400 um allowed, the
guard found -0.272 ns of slack and 0.529 ns of slew (run r41).

The placement of release 1.3.1 keeps the strip below the vector macro at
half density (floorplan, "Placement"), and on its base (runs r44 and r45)
the chain that serves the count's gate alone starts at an ``inv_12`` 100 um
from the cluster by the flops. A spare ``or2`` of bits 1 and 2 and a spare
``or2`` with bit 3 make the new count there, in the polarity of the pin it
replaces. In r44 the second ``or2`` drove the 209 um to the ``inv_12`` at
0.63 ns of slew, so a two-input spare now drives 100 um at most and the
cluster's ``buf_4`` takes the rest (run r45). The IDENTITY select's copy
takes its net from a repair buffer as it is. The fix takes four spares:
three ``or2_2`` and one ``buf_4``, and its 13 nets routed in the first
round.

On the base of release 1.3.2 (run r50) the new count enters a
``clkinv_16`` of the repairs, and the fix takes four spares: two ``or2_2``,
one ``nor2_2`` and one ``buf_4``. The IDENTITY select's copy takes its net
from a repair buffer by the cluster that the repair after routing placed
beside ``u_registers.identity_read``. Its 12 nets routed in the first round
with no violation, and no cell was added, removed, moved or resized.

The second revision's cone copy is not used here. The registers whose next
state changes are the label, fetch and vector bits of the output queue, and
their cones hold the decision and the vector select of all four
sub-blocks, so the copy would need far more gates than the spares near
them. Equivalence of the final netlist with the synthesized patched RTL is
what shows the hand-mapped patch to be right.

Steps
~~~~~

The stage runs in sessions of the flow (variant ``rev3``) on the first
revision's final database
(``build/occ/flow/results/sky130hd/occ/repair/6_final.odb``):

#. ``eco/metal.tcl`` finds each point of the patch by query from registers
   that keep their RTL names: the gate nearest the ``context_tested`` flops
   whose output is their OR or its inverse, found by evaluating its cone of
   simple gates over all 16 inputs, the gate
   input where its signal (through buffers and inverters, in either
   polarity) meets ``background_tested``, the first repeater of the chain
   that serves that input alone, and the data inputs of ``read_data[9]``
   and ``identity_read``. Each must be found exactly once.
#. For every gate of the patch it takes the unused spare of its type with
   the least wire to the drivers of its inputs, counting the wire to its
   load too where the load is within 300 um. A load further away is reached
   through spare buffers. A weak existing driver that would drive a long
   new wire is rebuilt by a spare of its own type from its inputs.
#. The spares' inputs leave the tie net and join the patch nets, and the
   changed load pins move to the new outputs. Every net whose pins changed
   loses its wires, and the patched design is written as a DEF with the
   list of those nets and of the cells as they were.
#. ``eco/metal_route.tcl`` reads that DEF in a session of its own, turns
   every other net into a special net with special wires of the same
   shapes, and routes the changed nets among them, with antenna faults
   cured by metal bridges only. The router moves the wires of a loaded
   design to make way, which in release 1.2 lengthened the base net
   ``_01637_`` by the register port to 0.5014 ns of slew; held as special
   wires, they can't move.
#. Where the route leaves violations, the held nets named in them or with
   wire within a margin of them (0, 1, 3 and then 6 um) are let go, and the
   next round routes them too, from their own wires and the last round's
   wires of the others. The stage stops if the last round leaves any.
#. ``eco/splice_nets.py`` puts the wires of the routed nets into the
   patched DEF, in place of their entries; every other net keeps the
   first revision's wires.
#. ``eco/metal_check.tcl`` reads the spliced DEF and extracts it. It stops
   if any cell was added, removed, moved or resized, if a pin of a routed
   net is over the slew limit, if a path through one misses setup or hold,
   or if the design's count of slew, capacitance or fanout misses on
   placement estimates grows (``make rev3_layout_case`` shows it stopping
   on the patch without its spare buffers, where the ``nor2`` drives the
   width of the band at 4.03 ns of slew). Filler cells stay, since no cell
   moves.
#. The database is written as the variant's ``6_1_fill`` stage, and the
   flow's final report and GDS steps follow.

``make rev3_counts`` compares the final layout with the first revision's:
cells added, removed, moved and resized must all be zero, and the spares
whose connections changed are listed by type. Sign-off's ``[frozen]`` table
holds ``base_layers``, ports, pins, pin order, outline and clock tree
against the same start. A setup, hold, slew or antenna problem of the
changed nets may only be fixed with further spares or by layer changes,
since no diode or buffer can be added.

Results
~~~~~~~

The figures of each release's layout are in the README's table of targets,
and the spares that its fix used and its route are in the run records.

.. image:: images/occ_rev3_routed.png
   :alt: Routed layout of the third revision

The picture is the third revision's routed layout from release 1.3.2's run r50
(generated by ``make routed_image_rev3``), drawn like the first revision's.
The spares that the fix uses are circled in magenta, and the unused ones
are marked with yellow crosses. The fix's ``or2`` and ``nor2`` stand beside
the ``context_tested`` flops at the east end of the central band, three of
its four buffers carry the new signal west along the band's south edge, and
the register fix stands by the register port in the strip along the die's
south edge.
