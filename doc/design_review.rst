Design review
=============

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan, and who worked concrete cases through it. Each
finding below was fixed in the plan before the specification was written.
The last column names the testbench run (``+test=NAME``) or the layout run
that covers the finding. Runs are described in the testbench document
("Runs"), and the layout runs in ``runs/``.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - Static picture, all vectors zero. The rule "needed rows at or below
       the fill pointer" held block ``c+1``'s first read until the strip of
       block ``c+1`` was written, although that read touches only older
       strips. A block took about 93 cycles and a row 16,194.
     - serious
     - A read compares its own highest strip and row with the frame's
       written count (interface, "Sequencer"), so only a read that reaches
       the newest strip can wait.
     - ``workload`` (no stall with ordinary vectors, ``row_cycles`` 13,774);
       ``frame_edges`` and ``stalls`` (reads of the newest strip stall and
       still match the model)
   * - DR2
     - Block ``(r,169)`` issues its last row, then block ``(r+1,0)`` waits
       for the prefill. With every stage gated by the step decision, the
       record left near cycle 390 instead of 10, and at a frame end with
       enable low it never left.
     - serious
     - The step decision gates only the sequencer and the lanes' entry
       stage; later stages run on their own valid bits, and the record
       follows the end-of-block token.
     - assertion in every run: a record is offered exactly 11 cycles after
       its token when the queue ahead of it is empty; ``workload`` and
       ``stalls`` exercise row and frame ends
   * - DR3
     - Block ``c`` has background (-12,0) and block ``c+1`` (0,0). Block
       ``c+1``'s setup rewrote the table that block ``c``'s last stages
       still read, so record ``c`` carried (0,0).
     - serious
     - Everything the record needs travels on the row bus with the rows and
       the token (microarchitecture, "Row bus"); texture scaling is applied
       at the compare stage.
     - ``neighbors``
   * - DR4
     - Rows of four with 60 um channels are 2,099 um wide, so 1.4:1 needs
       a core of 3.21 mm2 and, at 46%, 0.555 mm2 of cells.
     - serious
     - Rows flush with the core edges and 30 um channels (2,009 um, at
       least 0.40 mm2 of cells); both figures checked at the first
       synthesis. See DR13 for the result.
     - first synthesis and ``flow/outline.tcl``; the layout check in CI
   * - DR5
     - With 0.555 mm2 of cells the central band starts at 69% and ends at
       76 to 79%.
     - serious
     - The central band starts at no more than about 60%; region densities
       are measured at the first placement.
     - band densities at the trial placement (``runs/``)
   * - DR6
     - After reset every ready is low and enable was to take effect at a
       frame start that only a record can show, so the block stayed idle.
       Clearing enable waited for a frame end that never came with the
       reader stopped.
     - serious
     - Setting enable makes the core active at once and every stream waits
       for its marker; clearing it stops at once, drains issued rows,
       drops the rest of the frame and closes the root gate.
     - ``enable``; ``workload`` ends with enable cleared and idle ports
   * - DR7
     - A core reset during block (40,77) with the reader in the middle of a
       strip left every later window offset, and the interpolator got a
       partial frame.
     - serious
     - ``fill_*_first`` marks each frame's first beat and every stream
       drops data until its marker; the output record carries a
       first-of-frame bit.
     - ``core_reset`` (mid-strip reset, access in the first cycle after it,
       next frame matched)
   * - DR8
     - A uniform pan of 20 pixels at phase 0.5 projects 30 pixels into the
       previous frame. The skipping revision issued no row and the record
       never came.
     - serious
     - Every block sends an end-of-block token with its last row or in a
       cycle of its own, and the record, the room check and the 11-cycle
       rule follow it. The record with every error saturated is defined.
     - ``frame_edges`` (the pan, clamped in the base revision and skipped
       in the second, which runs on the patched RTL of ECO revisions)
   * - DR9
     - A threshold write's request passes the synchronizer, then
       ``cfg_rst_n`` asserts before the copy edge, so the core copied
       defaults or a mix.
     - serious
     - Each direction sends from a holding register without reset, loaded
       when the request rises; only request and acknowledge reset.
     - ``config_reset`` (six resets during a copy, next frame wholly old or
       wholly new); ``core_reset`` (reset during a status copy)
   * - DR10
     - Thresholds copied whenever the handshake completes applied from
       block ``k`` or ``k+1``; cutting the rows at row 50 left the row
       counter past the last row.
     - minor
     - Thresholds, phase and geometry take effect at the next frame start;
       ``STATUS`` shows a copy pending.
     - ``midframe_writes``, ``stalls``
   * - DR11
     - The read-address pins were described on the wrong edges, and 32
       read-address wires ran through unbudgeted bands.
     - minor
     - Description corrected; the eastern macros are R180 (north) and MY
       (south).
     - macro orientation in the layout check (``scripts/check_layout.py``)
   * - DR12
     - The budget left out the scan flop's clock-to-output and setup, so
       9.7 ns remain flop to flop, and 4.2 ns on the SRAM read path.
     - minor
     - Budget table corrected.
     - placed timing at the slow corner with scan flops (``runs/``)

Findings after the first synthesis
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR13
     - The full design at eight candidates synthesizes to 25,059 cells and
       0.304 mm2 after the scan swap, a quarter short of the 0.40 mm2 that
       rows of four need at 46% and 1.4:1. At 46% the die would be 1.50:1.
       Channels of 15 um need 0.34 mm2, and channels narrow enough to fit
       (5 um) leave the short-edge pins unreachable. Rows of three leave
       87 um of the central band for three gaps between four stacked
       macros.
     - serious
     - No arrangement meets both 46% and 1.4:1 with these cells. The
       aspect limit is kept and the arrangement of the plan stays, because
       it is the one that the data flow wants: the core is sized by the
       rows of four at 1.4:1. The first placements then overflowed the
       channels (runs r02 and r05), so the channels were widened from 30 to
       40 um, which halved the overflow and costs 3.4 points of
       utilization. The starting utilization (34.4%) stands as a miss in
       ``signoff/pending``; 46% would need 0.44 mm2 of cells. No logic is
       added to reach a size.
     - floorplan; the layout check reports the utilization as a
       listed miss

Findings of the second review
-----------------------------

The second review worked the plan's stream start, fill and idle rules
through. Its first, third and fourth cases changed the interface
("Marker wait", "Fill streams", "Enable cleared"). The last column names the
testbench run that now covers each case, and the fix column says whether the
design before that change failed it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR14
     - A core reset or a cleared enable comes after two streams have taken
       the new frame's marker and before the other two, for example while
       the reader is late with the current frame's marker. Each stream had
       locked onto its own marker, so after the restart two streams dropped
       a whole frame and the four worked on different frames from then on.
     - serious
     - Every stream waits at each frame start, and the four markers are
       taken in one cycle once all four are held (interface, "Marker
       wait"). The design before the change failed it: with each stream
       releasing its own marker, 11 of the 13 new reset runs and all 8
       enable runs fail.
     - ``core_reset`` (14 resets from 3 cycles before to 30 after a frame
       start, with one or two markers late); ``enable`` (8 clears and sets
       near a frame start with markers late, 5 just after the markers were
       taken and 3 in mid-frame); the transfer count at every segment end
   * - DR15
     - Block ``c`` issues its last row and the reader pauses the previous
       frame for 100 cycles. Block ``c+1`` has small vectors (or skips every
       candidate in the second revision) and never waits. Block ``c+2``
       reads the previous frame 12 pixels to the right, and the ninth pixel
       of that read lies in strip ``c+8``, the newest strip of block
       ``c+1``, which is not yet written. A rule that holds only reads of 20
       pixels or more would read stale pixels there.
     - serious
     - None needed. Every read compares its own highest strip with the
       written count (DR1), so the read waits. The design before the change
       passed it, and a read whose highest strip is taken one short fails
       the new frame.
     - ``frame_edges`` (strip 9 of block row 1 in a 6 x 3 frame, both
       revisions)
   * - DR16
     - A steady pan of 16 pixels a frame to the left at phase 8 reads the
       previous frame 24 pixels to the right, on the newest strip. Every
       block waited about 13 cycles for the strip of the next block, and a
       170-block row took about 16,200 cycles against 14,843.
     - serious
     - The strip of block ``c+1`` enters, three window rows at a time, as
       block ``c``'s remaining candidates release the groups of its oldest
       strip in that frame. Each group of the new strip takes a released
       place of its own parity, which the window keeps in a table of
       places (interface, "Fill streams"; microarchitecture, "Window
       memory"). The design before the change failed it.
     - ``workload`` (pans to the right and left, ``row_cycles_pan_right``
       13,818 and ``row_cycles_pan_left`` 13,912; the run fails above
       14,843), its ``far_fields`` and ``window_fields`` cases
       (``row_cycles`` 13,933); ``make frame_cycles_window`` (``window_a``,
       ``window_b`` and ``window_b_top`` as whole frames, held to both
       budgets); ``model/row_bound.py`` (at most 14,838 cycles a row and
       1,396,358 a frame in every revision)
   * - DR17
     - Enable cleared while a record waits and the interpolator, bypassed in
       game mode, holds ``rec_ready`` low. The root gate stayed open for the
       queue, so the whole core stayed clocked and ``STATUS`` showed it
       active.
     - serious
     - The queue, its handshake and the output credit run behind a gate of
       their own, and the root gate closes once the row pipeline is empty.
       The design before the change failed it (``STATUS`` reads core active
       1 during the wait).
     - ``enable`` (two records held for 5,000 cycles after the clear,
       ``STATUS`` read three times, each record taken exactly once);
       ``make idle_power``, whose idle window now has a record waiting
   * - DR18
     - A configuration reset alone in the middle of a frame with enable set.
       Had the end of the reset started a copy of the reset values, enable
       would have fallen and the frame would have been dropped.
     - serious
     - None needed. The reset clears ``copy pending`` and only a later
       write starts a copy, so the core goes on with its shadow values. The
       design before the change passed it, and the existing run already
       showed every part of the case: a copy started at the end of the reset
       fails it 25 cycles after the reset.
     - ``config_reset`` (reset 300 cycles into the first frame, reset
       values read back, next frame on the shadow values, compared cycle
       by cycle)

Findings of the second revision's plan
--------------------------------------

The ECO plan (ECO revisions, "Plan") worked the second revision through the
frozen RTL and found one case that the specification's estimate of the
change leaves out.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR19
     - A block whose slots 0 to 5 lie outside the window and whose slot 6
       lies inside, with the fill streams ahead. The interface lets slot 6
       issue its first row in the cycle after setup cycle 7, but the
       projection places slots 6 and 7 only at the end of that cycle, and
       the sequencer loads its first candidate through its select and load
       registers, where slot 6 would arrive three cycles after the cycle
       that needs it. The specification's estimate of about 80 gates
       covers the next-slot logic alone.
     - serious
     - Release 1.0 kept the rule and passed the first slot inside by the
       load stage in setup cycle 7, with five copies of its arithmetic.
       Release 1.1 changes the rule instead: the first slot inside takes
       both prepare stages like every later candidate, and the block's
       first row waits 0 to 3 cycles by the pair of that slot (interface,
       "Sequencer"; Second revision, "The block's first candidate").
     - ``frame_edges``, second revision (the late-start frame, now with the
       late start of each first slot); it fails on release 1.0's patch

Findings of the ECO review
--------------------------

A review of the ECO plan worked its cases through the patched RTL. The
first case got a testbench frame, which the patch passes. The patch
changed later for the timing of DR21, and passes that frame in every form.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR20
     - A block whose slots 0 and 6 (or 4 and 6) lie inside the window, after
       a block whose slots 6 and 7 were flagged otherwise. Slots 6 and 7 are
       flagged at the edge that loads the first candidate, so a
       ``cand_has_next`` or ``prepare_slot`` read from the registered flags
       sends the token after slot 0's ninth row, 9 cycles early, or reads
       slot 7.
     - serious
     - None needed. In release 1.0, setup cycle 7 read the flags of slots 6
       and 7 from the projection's output registers. In release 1.1, the
       first candidate's ``cand_has_next`` is taken from ``inside_next``,
       the flags as the table holds them after setup cycle 7. A copy that
       takes it from the select stage fails, as does one that takes it from
       the registered flags.
     - ``frame_edges``, second revision (the pair frame, blocks (1, 2),
       (1, 6), (1, 10) and (1, 14))
   * - DR21
     - The block-start path of setup cycle 7, from the offset registers
       through the inside test, the slot choice, the strip add and the fill
       compare into ``fills_hold``, a register of the loop, is about 25
       levels long.
     - moderate
     - The path was shortened in three steps (runs r24): the table keeps
       its clamp, so only the first candidate passes the load stage in
       setup cycle 7; each place it can come from gets its own arithmetic;
       and registers choose among them (``first_way``, and the window test
       registered with the offsets). Routed: -0.938 ns on the layout of
       r21, -0.44 to -2.22 ns in the other forms, -0.237 ns on 6 ends
       in r25, and met (+0.006 ns) after the last repair on the routed
       database (r26).
     - sign-off ``slack`` on the revision's layout (r26); loop slack
       1.494 ns (``make rev2_checks``). Release 1.1's block start has no
       such path (DR19)
   * - DR22
     - The plan did not say how new cases reach the second revision and
       leave the first revision's files as they are.
     - minor
     - Stated (Second revision, "Build and tests"). Every run was
       regenerated, and only ``frame_edges/rev2`` changed.
     - ``python3 tests/cases/generate.py``
   * - DR23
     - The plan's cell figures by module (+457 and -46) add up to 411, not
       the 485 of the flat netlist.
     - minor
     - Counts by module with the changed modules kept in place, and the
       flat figure's noise explained, for the patch's first form. The final
       form adds about 1,980 cells, most of them the five copies of the
       first candidate's arithmetic (Second revision, "Size and timing").
     - ``make rev2_modules`` (first form), ``make rev2_synth``

Findings of the review of release 1.1's block start
----------------------------------------------------

Release 1.1 changed the second revision's architecture: a block's first
slot inside now takes both prepare stages, and its rows start up to three
cycles late (DR19). That change was reviewed the same way, from the
requirements, the specification, the interface and the ECO plan alone. The
review worked the hold term, the decision's timing, resets and stalls in
the late setup cycles, blocks with no slot, only slot 7 or slots 6 and 7
inside, stale flags of slots not yet placed, and the DR15 and DR20 cases
through the plan, and found no fault in the architecture. It found the
faults below in the documents.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR24
     - The ECO plan's testbench table, mutant survivors and checks seen to
       fail were those of release 1.0's patch. A block whose first slot
       inside is slot 6 now sends its token 3 cycles later, so the claim
       that every form passes with the same cycles no longer holds.
     - serious
     - The bench, coverage, mutants and the second revision's whole
       sign-off were run on release 1.1's patch and recorded (runs r27),
       and the checks seen to fail were repeated on it: release 1.0's patch,
       ``setup_last`` without its flag term, ``setup_last`` without its pair
       term, ``prepare_slot`` in setup from the registered flags, and the
       first candidate's ``cand_has_next`` from the select stage or from
       the registered flags
     - sign-off ``bench`` on the revision (r27); each copy fails
       ``frame_edges`` or other runs (Second revision, "Testbench")
   * - DR25
     - The plan's ``[frozen]`` table, layout counts, synthesis figures,
       setup and loop slack were release 1.0's. Its clock-tree exceptions
       named ``place_ok`` and ``first_way``, which release 1.1 does not
       have, and missed ``setup_count[3]``, a new sink.
     - serious
     - The exceptions follow the new-flop table, and the layout, its counts
       and the loop slack come from release 1.1's own runs
     - sign-off ``frozen``, ``slack`` and ``goals`` on the revision (r27,
       r28); ``make rev2_checks``. With release 1.0's exception list,
       ``frozen`` fails on release 1.1's layout: ``setup_count[3]`` is a
       change that no name covers, and four names match no change
   * - DR26
     - A block that tests no candidate takes 9 cycles from its setup cycle
       0 to the next block's, since its token needs a cycle of its own.
       The interface's ``8 + d + 9 n`` gave 8.
     - moderate
     - The interface and the specification state 9 cycles for such a
       block, and the interface says that ``free_f`` is 1 in its row cycles
       before the token
     - the generator's check of ``frame_edges`` (second revision): every
       block without a candidate in the late-start frame comes 9 cycles or
       more after the token before, and at least one exactly 9; a model
       that sent its token a cycle later failed it
   * - DR27
     - The interface used ``k`` both for the late start and for the
       candidate index; the plan's wording of ``token_ready`` and of the
       lone token's gate could be read as leaving no token.
     - minor
     - The late start is ``d``; the plan gives ``token_ready`` as
       ``last_row | ~rows_read`` and states that the lone token keeps its
       fill gate, which ``token_alone`` holds open
     - review of the text

Findings of the review of the column floorplan
----------------------------------------------

The fourth outline at 46%, window macros in columns (floorplan,
"Macro columns"), was reviewed from the requirements, the plan, its scripts
and the traffic measured on its four layouts. The review recomputed the
outline, the strap lattice on every macro's ring (each gets one VDD and one
VSS strap, and no strap comes within 1.72 um of a bar of the other net),
each bank's sides against its registers, and the read-address bits that
cross each column below met5, and found no fault there. It found the faults
below, and agreed with the conclusion that the outline does not route at
46%.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR28
     - The 130 record nets must cross the next column below the vector
       macro's bottom edge, since above it the east strip and the east band
       are the only vertical paths. There met5 has 91 tracks and the lowest
       gap about 30 free ones, some 110 after the reserve, for the record
       and four read-address bits. The crossing table compared whole
       columns and showed a margin that never held.
     - serious
     - The plan states the crossing below the vector macro, and the
       overflow over each column is reported by height
       (``scripts/crossings.py overflow``). No layout fix: spreading the
       record pins over the whole edge (round 2) moved the overflow into
       the east band.
     - ``crossings.py overflow`` on round 1: 1,012 of the next column's
       1,141 tracks of horizontal overflow lie between y = 100 and 800 um
       (r29)
   * - DR29
     - The plan put 291,000 um2 of the central units on 485,000 um2 of
       rows, 60%, but 76,000 um2 of those are the strips beside the vector
       macro, which must carry the upper banks' and the vector macro's
       wires. Below the macro the load is 71% of the scan netlist and 81%
       after placement's growth, against a placement density of 0.74, so at
       least 29,000 um2 must spill into the strips or bands.
     - serious
     - The plan gives the load below the vector macro and the 447,000 um2
       of rows that it would need, and the result names the outline as the
       cause
     - r29 round 1: 71.5% below the macro and 50.4% in the strips, the
       planned load grown by 13.8%. Review run with the strips kept free
       and density 0.82: the strips cleared and the bands and the next
       column overflowed, 17,221 tracks (r29)
   * - DR30
     - VDD and VSS straps alternating every 7.26 um leave one met5 track
       between two straps, 201 a column. Pairs 7.26 um apart every 29.04 um
       also seat every macro and leave six tracks in eight, 302 a column.
     - moderate
     - The lattice script takes the pair spacing (``OCC_MET5_VSS_SHIFT``)
       and both pairings of the bars, and a check after the grid finds both
       supplies' vias on every turned macro. The alternating straps stay:
       the router derates the tracks beside each strap, and with pairs its
       met5 capacity rose by 3% and the overflow to 17,882.
     - review run with paired straps (r29); the grid check passes on both
       lattices and fails on a grid 1 um off
   * - DR31
     - The hold-or-advance loop spans the die: the previous frame's fill
       pointer sits 870 um from the sequencer and the record's handshake
       register by the east pins. No run measured its 1.0 ns.
     - moderate
     - Measured, and stated in the plan; the outline is not used
     - ``make loop_slack_tree`` on the committed option: 1.288 ns from
       ``record_taken``, against 2.812 ns for the released floorplan at the
       same stage, which ends at 1.630 ns routed (r29)
   * - DR32
     - The result blamed the placer for stretching units in the bands,
       where the outline forces the spill (DR29). Each fill stream is 67
       ports, not 66, and the band densities were worked for bands of 40,
       60 and 40 um.
     - minor
     - Corrected: 67 nets a stream, densities of 17%, 38% and 27% at the
       committed widths, and the cause in the result
     - review of the text

Findings of the review of the spare cells and the third revision
----------------------------------------------------------------

The spare-cell rule (floorplan, "Spare cells") and the plan of
the third revision (ECO revisions, "Third revision") were reviewed from the
requirements, the specification, the plan, their scripts and a placement
and final layout of the first revision with the spares of the first rule (30
clusters). The review found the patch equal to the patched RTL for all 16
values of the tested count and for every register address, the best vector
equal to the background with one candidate in the third revision (at frame
edges, with weak records and after abandoned blocks), the spare flops within
their leaves' latency, the chains balanced and no check broken by tied
inputs or open outputs. It did not route the patch or run the sign-off.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR33
     - The plan takes the spare nearest to each gate's load. The decision
       gate stands 1,000 um west of the ``context_tested`` flops, so the
       spares went there and three ``sdfxtp`` outputs drove about 1,250 um
       each: 0.23 pF against limits of 0.10 and 0.19 pF, slews of 1.8 to
       3.3 ns against 0.5 ns, and no buffer may be added.
     - serious
     - A spare gate is the one with the least wire to its inputs' drivers,
       and to its load where that is within 300 um. A further load is
       reached through spare ``buf_4`` cells, and a weak driver that would
       drive a long new wire is rebuilt by a spare of its type. The new
       count enters the repeater chain that serves the decision gate alone.
       The stage stops on any slew, setup or hold miss of a changed net or
       a rise in the design's electrical misses.
     - ``make rev3_layout_case`` (the patch without its spare buffers stops
       with the ``nor2`` at 2.97 ns of slew); the third revision's sign-off
       (electrical and slack) and ``make rev3_counts``
   * - DR34
     - Every spare flop hung on a gated leaf. The root gate's own flops
       (486, the sequencer's loop among them), the 77 on the ungated clock
       and the 145 on ``cfg_clk`` had none, so a fix in the loop or the
       register file that needs a flop would have to move a clock pin, which
       ``[frozen]`` ``clock_tree`` fails.
     - moderate
     - The ``sdfrtp`` of each cluster goes on the nearest clock that runs
       while the block is enabled or always (the root gate's net, the
       ungated ``core_clk`` or ``cfg_clk``) where one of that clock's flops
       lies within 50 um. Hung further off, two of them drew branches of the
       ungated tree across the band, whose buffers missed the slew limit.
     - layout check: 57 spare flops on gated leaves, 9 on the root gate, 1
       on the ungated clock and 1 on ``cfg_clk``; it fails when a kind has
       none (``make check_layout_case``)
   * - DR35
     - The first rule left 143 south-band and 137 north-band cells more
       than 300 um from a cluster, up to 533 um (the write registers of the
       south row's eastern bank), and 32 in channel 2-3 of the north row.
       Tiles there held fewer than the 40 cells that the rule asked for.
     - moderate
     - After the full tiles, clusters go wherever a tile still has 10 or
       more cells beyond 300 um of every cluster: 34 clusters
     - the spare step's report: 25 logic cells beyond 300 um, the farthest
       at 389 um
   * - DR36
     - The plan named an ``and2b`` and an ``inv_8`` that the repairs of the
       layout had turned into other gates, so a search by type finds
       nothing.
     - minor
     - The plan describes the meeting gate by what it reads, as the script
       finds it
     - review of the text
   * - DR37
     - "With one candidate the best vector is the background" fails under
       the second revision's count, where a skipped slot can be the
       background of a block that tests one other slot.
     - minor
     - The sentence is limited to the third and the base revision, which
       have no skipped slots
     - review of the text; the second revision does not take the rule
   * - DR38
     - The register table gave ``IDENTITY`` as ``0x0CC001nn`` in every
       revision, and the third reads ``0x0CC003nn``.
     - minor
     - Given as ``0x0CC0rrnn``, with the revision byte ``rr``
     - review of the text
   * - DR39
     - A cluster was given as about 160 um2. The LEF sizes give 147.64 um2.
     - minor
     - Corrected to 148 um2
     - review of the text

Findings of the review of the power recovery
--------------------------------------------

The power recovery of release 1.3 was planned from release 1.2's figures
(microarchitecture, "Power"). The plan's own review found four
faults (P1 to P4). The section with its measured breakdown and measures was
then reviewed from the requirements and that section alone. That review
recomputed every figure, walked the new enables through reset, disable,
scan shift and stalls, and found DR40 to DR44. It also raised seven points
that the two documents could not settle. The section now answers them: the
vector write select implies ``taken``, ``read_valid1`` is high in the cycle
in which the macro captures the read address, the count and target groups
reset asynchronously and ``full`` clears at a frame start or disable, and
the idle and gating shares, hold at the gated macro pins, the loop's slack
and the second revision's power are given by the release run.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The plan's duties and savings were those of an 80-cycle block row.
       Two of the workload's three block rows repeat the neighborhood's edge
       row and test 6 candidates in 62 cycles, so a window bank writes in
       48% of cycles, not 40%, and the port gates leave about 107.4 mW.
     - serious
     - The duties are measured in the workload's gate-level simulation
       (47.9%, 85.9%, 1.4% and 4.3%) and at least 2.5 mW is set for the
       standard cells
     - ``scripts/power_breakdown.py --activity`` (run r33); sign-off's
       ``power_mw`` of all three revisions in the release run
   * - P2
     - Downsizing judged on the first revision's slack can leave the
       second revision short (it closed at +0.139 ns with no cell moved or
       resized), and the third can add no buffer to a weakened base net.
     - serious
     - The tree step downsizes only cells off the cones of endpoints under
       1.5 ns, and keeps the drivers that the third revision taps
     - setup, hold and slew of all three revisions in the release run
   * - P3
     - The plan gave the clock-pin energy as 36 mW. The timing views give
       34.24 mW for twenty port clocks that run every cycle.
     - minor
     - The breakdown gives the measured 34.15 mW (the root gate was open in
       99.8% of the workload)
     - the breakdown of run r31 in the section
   * - P4
     - ``csb0`` of the vector macro is ``~store``, a combination of
       ``taken``, ``waiting`` and a record bit, so a gate enabled by it
       would see its enable late.
     - moderate
     - The gate takes the register ``taken``, which is high in every cycle
       that ``store`` is
     - the testbench's cycle-exact records, sign-off's setup at the gate's
       enable and its gate-level simulation in the release run
   * - DR40
     - The section gave only estimates for the standard-cell measures, and
       on them the first revision ended at 104.77 mW, with 0.11 mW to
       spare for the second revision and none set aside for the third.
     - moderate
     - Each measure was measured after the tree, and sign-off read
       102.40 mW on the first revision with all of them (run r33); a
       window write-stage gate and sizing were added for margin
     - runs r33 and the release run, which give all three revisions'
       ``power_mw``
   * - DR41
     - With a synchronous reset, the count and target groups would keep
       stale values through a core reset, because their gates open only
       at a store, a take or a frame start.
     - moderate
     - None needed: both groups reset asynchronously on ``core_reset_n``,
       which needs no clock edge. The section says so.
     - testbench runs ``core_reset`` and ``config_reset``; the four-state
       run (``make xcheck``)
   * - DR42
     - 9.59 pJ on both edges at 85.5 MHz is 1.640 mW a window port, not
       the 1.636 mW of the table (2.362 mW, not 2.355 mW, for the vector
       ports).
     - minor
     - The table's figures are measured; the section now gives both and
       the cause, the root gate's 99.8% duty
     - review of the text
   * - DR43
     - "4.6 mW more than the standard cells' whole clock network" matched
       no sum of the table's rows.
     - minor
     - Corrected: about 12 mW more than the 22 mW of the clock network
       with the flops' clock pins
     - review of the text
   * - DR44
     - Rows named "each" port gave the total of nine ports.
     - minor
     - Rows name the nine ports
     - review of the text

Findings of the review of the group place table
-----------------------------------------------

The table of group places of release 1.4 changes the window and the fill
release. It was reviewed from the requirements and the plan's sections on
throughput, window memory and fill streams alone. The review modelled the
stated rules of one fill stream, reproduced the per-block waits of one,
two and four classes (1, 4 and 8 cycles) and the row bound's parts, and
worked place uniqueness, reads against writes, reads of two pairs, row
changes, the pair base and the second revision's empty blocks through
without a fault. It found DR45 to DR52.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR45
     - The throughput section named reads of the oldest strip at window
       rows 31, 25, 13 and 1 as the 4-cycle case, but they hold groups 0
       to 13, leave one even and one odd group free, and cost one cycle.
     - moderate
     - The section names a case that costs 4 cycles (every even group
       held until the candidate at row 22 ends). It is not played by the
       testbench.
     - ``model/row_bound.py``; the case is not a bench field
   * - DR46
     - The frame bound of 1,396,358 did not follow from the row figures,
       which allow 94 rows of 14,838 (about 1,418,100).
     - moderate
     - The section says that the frame bound follows the beats left from
       row to row along the derivation's worst path (rows of 14,609), and
       gives the row-figure bound too, also within the limit
     - ``model/row_bound.py``
   * - DR47
     - The plan gave no state that marks block ``c``'s token while its
       successor's strip fills. If the strip fell back to the plain order
       after the token, group 15 could take a place that group 11 holds.
     - serious
     - None needed in the RTL: the window decides at every cycle from the
       counted strip and the block column whether the strip is the
       successor's, and ``refill_held`` keeps the table's order for the
       whole strip. The microarchitecture now says so.
     - bench ``window_fields`` and ``far_fields``, whose tokens fall inside
       such strips; ``make frame_cycles_window``
   * - DR48
     - The plan did not say in which cycle the table, ``fresh``,
       ``pair_base`` and ``group_taken`` load. A load one cycle later than
       the counted beat would let a read see an old place.
     - minor
     - The microarchitecture gives the edge: the one that ends the cycle
       in which the beat is counted
     - the testbench's cycle-exact records
   * - DR49
     - The plan did not say that ``group_taken`` and ``refill_held`` are
       set anew at each strip's first beat, which a disable in the middle
       of a strip needs.
     - minor
     - Stated in the microarchitecture
     - bench ``enable`` and ``core_reset``
   * - DR50
     - The workload scene's 13,770 cycles is given as 170 x 80 + 170
       without deriving the first block's wait.
     - minor
     - None: the figure is measured on the bench and the bound is derived
       in full by ``model/row_bound.py``
     - bench ``+test=workload``
   * - DR51
     - "48 as in a block that tests no candidate" was misleading, and in
       the second revision a block after one that skips every candidate
       waits about 33 cycles, more than the stated 4.
     - minor
     - The interface drops the clause, and the specification states the
       second revision's longer wait and why the row bound still holds
     - ``model/row_bound.py`` (second revision)
   * - DR52
     - "Once it has read row 2" mixed window rows with a candidate's rows.
     - minor
     - The examples say window row
     - review of the text
