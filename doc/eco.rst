Second revision
===============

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
registers. The flags sit with the slot table behind ``u_projection_gate``.
A slot outside the window is never read, so the table keeps its positions
as they fall, and the clamp multiplexers of the base revision go away.

The sequencer prepares each candidate during the rows of the one before, in
two register stages: the select stage takes the slot's table entry and the
load stage its read position. In the base revision ``prepare_slot`` is the
loaded slot plus one. It now becomes the lowest slot above the loaded one
with ``slot_inside`` set, and ``select_has_next`` says whether another such
slot follows. When the ninth row of a candidate issues, the stepping
registers take the prepared candidate at the same edge as before. A skipped
slot therefore costs no row and no cycle, and ``cand_has_next`` ends the
block after its last slot inside. The decision itself does not change:
``read_issue`` and ``token_issue`` keep their gates, and the new terms only
reach the inputs of registers that the decision steps.

The block's first candidate
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The interface lets a block's first row issue in the cycle after setup
cycle 7, whichever slot it belongs to. The base revision loads slot 0
through both stages during setup: the table holds it from the end of setup
cycle 4, the select stage from the end of cycle 5, the load stage from the
end of cycle 6, and the stepping registers and the hold comparison
(``fills_hold``) take it at the end of cycle 7. In the second revision the
first slot inside may be any slot, and slots 6 and 7 are placed only at the
end of setup cycle 7. Taken through both stages, slot 6 would issue its first
row three cycles late. Two changes keep the rule:

- During setup the select stage follows the first slot inside among those
  placed so far, read from the table's inputs (``slot_x_next`` and the
  others, which equal the table outside the placement cycles). At the end of
  setup cycle 6 it holds the first slot inside among slots 0 to 5, if there
  is one.
- In setup cycle 7 (``load_first``) the load stage's arithmetic works on the
  select stage, or, when none of slots 0 to 5 is inside, on slot 6 or 7
  straight from the table's inputs. The stepping registers and
  ``fills_hold`` take the result of that arithmetic in the same cycle, in
  place of the load registers.

Every later candidate of the block comes through both stages as in the base
revision. The specification's estimate of about 80 gates leaves this path
out (design review, DR19).

A block with no slot inside
~~~~~~~~~~~~~~~~~~~~~~~~~~~

When no slot is inside (``none_inside`` in setup cycle 7), the stepping
registers are loaded with ``last_row`` set, and ``rows_read``, a copy of
``in_rows``, stays low for the block. ``issue_ready`` reads ``rows_read`` in
place of ``in_rows``, so no row issues, while ``token_ready`` still reads
``in_rows`` and ``last_row``. ``fills_hold`` is held at 1 while such a block
waits. The token then goes out alone in the first cycle after setup cycle 7
that has a credit, which is what the reference model does. The back half
already handles a token without rows: with ``block_tested`` at 0 the
classifier keeps slot 0's vector and labels every sub-block normal with a
bidirectional fetch, and the record carries the background slot's vector.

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

The strip of block ``c + 1`` enters once none of block ``c``'s remaining
candidates reads the oldest strip (interface, "Fill streams"). The mask of
remaining slots becomes the slots from ``cand_slot`` on that have
``slot_inside``, so a skipped slot never holds the strip back. A block with
no slot inside has an empty mask, and ``oldest_free`` rises in its cycles
before the token as the model's rule says. In the DR15 case, where block
``c + 1`` skips every candidate, its token goes out alone right after setup,
and the read of block ``c + 2`` that reaches strip ``c + 9`` still compares
its own highest strip with the stream's count, so it waits for the strip.
``frame_edges`` has this case in both revisions.

Changes
~~~~~~~

=================  ==================================  ==================================================
Module             Signal                              Change
=================  ==================================  ==================================================
``occ_candidates`` ``slot_inside``                     new, one flag a slot, with the table
``occ_candidates`` ``slot_x``, ``slot_y``              positions kept without the clamp
``occ_candidates`` ``slot_*_next``                     the table's inputs, new outputs
``occ_sequencer``  ``prepare_slot``                    next slot inside after the loaded one
``occ_sequencer``  ``select_*``                        in setup, the first slot inside placed so far
``occ_sequencer``  load stage input                    in setup cycle 7, the select stage or slot 6 or 7
``occ_sequencer``  stepping registers, ``fills_hold``  in setup cycle 7, from the load stage's arithmetic
``occ_sequencer``  ``rows_read``                       new, ``in_rows`` of a block with a slot inside
``occ_sequencer``  ``last_row``, ``fills_hold``        set for a block with no slot inside
``occ_sequencer``  ``remaining``, ``block_tested``     slots with ``slot_inside``, and their count
``occ_registers``  ``REVISION``                        2
``occ``                                                the new connections
=================  ==================================  ==================================================

New flops
~~~~~~~~~

Every new flop joins a clock gate that exists in the frozen netlist, and its
scan chain by location.

===============================  =====  ==========================================
Flop                             Bits   Clock
===============================  =====  ==========================================
``u_candidates.slot_inside``     8      ``u_projection_gate``, as the slot table
``u_sequencer.rows_read``        1      root gate, as ``in_rows``
===============================  =====  ==========================================

Size and timing
~~~~~~~~~~~~~~~

A trial synthesis of this change on a scratch copy gave 485 cells and 9
flops more than the base revision's 26,170 cells and 6,831 flops. Kept apart
as modules, the sequencer grew by 457 cells and the candidate table shrank by
46, because the clamps went away. About 300 of the sequencer's cells are the
block-start path of setup cycle 7: a multiplexer in front of the load
stage's arithmetic and one in front of the stepping registers. The skip
itself and the flags take the rest.

The block-start path runs in one cycle from the offset registers of the last
pair, through the load stage's arithmetic, to the stepping registers and
``fills_hold``. In the trial it was the slowest path by synthesis' fan-out
estimate, at -0.53 ns against -0.51 ns for the base revision's slowest, and
it met the clock by synthesis' estimate of the layout. None of it is on the
hold-or-advance loop.

Build and tests
~~~~~~~~~~~~~~~

``make rev2_rtl`` copies ``rtl/`` and applies the patch, and fails when the
patch does not apply exactly. ``eco/design.json`` is ``design.json`` with
the patched copies in place of ``rtl/``, and ``signoff/occ_eco.toml`` points
sign-off at it. The testbench does not change. The second revision's cases
of ``frame_edges`` and ``stalls`` have skipped slots, blocks that skip every
slot and the DR15 case, but in none of their blocks does the first row of a
first slot inside beyond slot 1 issue right after setup. ``frame_edges``
therefore gets one more frame in its second-revision cases, in which the
first slot inside takes each of slots 1 to 7 with the fill streams ahead,
and the generator checks in the model's trace that those rows issue in the
cycle after setup cycle 7. A patch without the block-start path must fail
that frame, and the base RTL with its revision byte set to 2 must fail every
run whose cases differ by revision.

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
layout step takes the copy whose driver is nearest to the new cell.

=========================================  ==========================
Patch of the base layout                   Count
=========================================  ==========================
changed points                             638
  register data pins, new flops included   633
  clock gate enables                       5 (``u_s1_gate``,
                                           ``u_stepping_gate`` and the
                                           three ``u_address_gate``)
pins moved to new cones                    628
cells copied from the revised netlist      1,815
nets of the base layout taken, proved      1,186
nets matched by words but refused by z3    2
=========================================  ==========================

Steps
~~~~~

``eco/layout.tcl`` runs in one session of the flow (variant ``rev2``):

#. The fillers are removed and global routing starts in incremental mode.
#. The copied cells and the new flops are created, and the changed pins move
   to their new cones.
#. Each new flop is the scan twin of the revised netlist's flop. It hangs on
   a leaf net below the clock gate that the revised netlist gives it, the one
   whose registers lie nearest, and is placed among those registers. A leaf
   net is one that clocks rising-edge registers already, and takes two new
   flops at most. The flop enters the scan chain just ahead of the nearest
   rising-edge scan flop, which is never the second stage of a
   synchronizer.
#. Gates left driving nothing are swept, with their antenna diodes, and then
   whatever drove only them.
#. Each new cell goes to the median of the places of what it connects to,
   and is legalized with every base cell locked.
#. The design, setup and hold repairs run on the new cells alone: the base
   cells stay locked and the nets that the patch left alone are held. The
   design repair aims at the margins of the routed repair (10%), since that
   repair follows on extracted parasitics.
#. The chains are traced from each ``scan_in`` and must stay within 5% of
   their mean, and the patched netlist is written for the equivalence proof
   (``make rev2_equivalence``).
#. Every net whose pins changed loses its wires, global routing routes them,
   and the antenna repair and the detailed router follow. The router is
   called with a time limit of an hour, and once more with another seed
   while violations are left.

The repair of slew and capacitance on the routed layout
(``flow/route_repair.tcl``, as for the base) then runs on sign-off's
parasitics of that route, adds fill and joins the supplies. Its single call
of the router can leave a few violations among the new cells, so
``eco/route_close.tcl`` calls the router again while any are left. The
flow's final step writes the database, DEF, netlist and SPEF, and the GDS
gets the same pin copy and hole fill as the base.

A timing round can run between the ECO route and the repair
(``make rev2_final REV2_REPAIR_FROM=5_timing``). ``eco/route_timing.tcl``
repairs setup and hold on the new cells on sign-off's parasitics of the
route, with the base held as before, moves each new flop to the leaf whose
registers lie nearest (two a leaf), and routes the changed nets again. The
placement estimate reads the block-start path about 1.6 ns better than the
extraction of its route, and the round took the worst setup slack from
-0.93 to -0.61 ns by that extraction. Its route did not close on this
layout (10 violations after the close step), so the delivered layout is
repaired from the ECO route and keeps the misses of ``signoff/pending``.

=============================================  ===============  ==========================================
New flop                                       Cell             Clock
=============================================  ===============  ==========================================
``u_candidates.slot_inside[7:0]``              ``sdfxtp``       leaves of ``u_candidates.u_projection_gate``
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
``clock_tree``     the tree's cells, places and sinks; the nine new flops
                   are excepted by name, each being a new sink
=================  =====================================================

The logic, its placement and the netlist change by design, so they are not
kept. The cells of the base that moved or changed size are counted by
sign-off and bounded by the goal ``eco_cells_changed`` (``cells_moved +
cells_resized``, at most 300). ``make rev2_counts`` counts the same against
the base DEF, fill left out.

Counts
~~~~~~

On the layout of the revision, against the final layout of the base:

======================================  ======================================
Count                                   Value
======================================  ======================================
cells added                             3,900: 1,815 copied, 9 flops, 1,984
                                        buffers of the repairs, the rest hold
                                        cells, antenna diodes and routed-repair
                                        buffers
cells removed                           1,832, swept with their diodes
base cells moved                        1 (an antenna diode whose name the
                                        antenna repair took up elsewhere)
base cells resized                      1 (by the routed repair)
flops added                             9
nets routed again in the ECO stage      3,270
scan chains                             854, 854, 854, 855, 862, 854, 854 and
                                        853 flops, 0.8% from their mean at most
======================================  ======================================

