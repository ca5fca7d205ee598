Microarchitecture
=================

The block is one flat level. Its units pass a block down a fixed pipeline:
the vector rows and candidate table prepare it, the sequencer issues its row
reads, the window memories return the words, three lanes interpolate, the
match-error unit sums the errors and the classifier writes one record into
the output queue. This page gives the units, the pipeline timing and the
signals between the two halves, so that each unit can be written and tested
against it.

Units
-----

=========================  ===========================================================
Module                     Job
=========================  ===========================================================
``occ``                    top level: units, root clock gate, ``core_active``
``occ_vector_rows``        vector stream, 512-entry ring, neighborhood fetch
``occ_candidates``         duplicate removal, statistics, background, projection
``occ_sequencer``          block and row order, hold-or-advance, credits, fill ready
``occ_window``             one frame: fill stream, group places, write mapping, banks, read
``occ_lane``               one frame: byte selection, quarter-pixel interpolation
``occ_match_error``        sub-block errors for each candidate, texture
``occ_classifier``         best candidate, background errors, thresholds, decision
``occ_record_out``         two-entry output queue
``occ_registers``          register file on ``cfg_clk``
``occ_config_sync``        holding registers and handshakes in both directions
``occ_sram_256x32``        window bank, one ``sky130_sram_1kbyte_1rw1r_32x256_8``
``occ_sram_512x32``        vector ring, one ``sky130_sram_2kbyte_1rw1r_32x512_8``
``occ_clock_gate``         one ``sky130_fd_sc_hd__sdlclkp_4``, test enable on ``scan_en``
``occ_clock_mux``          one ``sky130_fd_sc_hd__mux2_4`` on a clock
``occ_sync``               two-flop synchronizer
``occ_reset_sync``         asynchronous-assert, synchronous-release reset, bypassed by ``scan_mode``
=========================  ===========================================================

Pipeline
--------

Cycle ``t`` is the cycle in which the sequencer decides to issue a row (or a
token alone) and registers its read address.

=====  ==========================================================================
Cycle  Work
=====  ==========================================================================
t      hold-or-advance decision; read addresses registered
t+1    banks capture the addresses
t+2    bank data registered next to each bank, with the row's control fields
t+3    **row bus** valid; lanes pick 9 of 12 bytes, apply ``frac_x`` and reduce
       each horizontal tap pair to a sum and a carry
t+4    horizontal sums added; the vertical taps chosen by ``frac_y`` registered
t+5    vertical sums added: the interpolated row is valid in t+6
t+6    absolute differences (value and carry bit) and texture gradients, partly
       reduced
t+7    sub-block sums and texture accumulated in 4-bit carry-select blocks
t+8    best candidate and background errors kept; texture times gain as a
       carry-save pair
t+9    each threshold test computed as the sign of one sum, in three parts
t+10   labels, fetch modes and vectors decided; record written into the queue
       at the end of the cycle
t+11   record offered on ``rec_valid``
=====  ==========================================================================

Everything that the back half needs about a block comes on the row bus with
its rows and token. No later stage reads a table that the sequencer rewrites
for the next block, because the next block's setup runs while these stages
finish the current one.

Row bus
~~~~~~~

The front half (``occ_sequencer`` and the three ``occ_window``) registers
these signals so that they are valid in cycle t+3 for a decision in cycle t.
A cycle with neither ``row_valid`` nor ``row_token`` carries nothing.

==========================  =====  ============================================================
Signal                      Bits   Meaning
==========================  =====  ============================================================
``row_valid``               1      a row's words are on the bus
``row_index``               4      row of the candidate, 0 to 8
``row_token``               1      end-of-block token, with the last row or alone
``row_block_start``         1      row 0 of the block's first tested candidate
``row_first_candidate``     1      the row belongs to the block's first tested candidate
``row_vector``              20     the candidate's vector, ``vy`` in 19:10, ``vx`` in 9:0
``row_background``          1      the candidate is the background slot
``bank_data_F``             96     bank 0 in 31:0, bank 1 in 63:32, bank 2 in 95:64
``word_bank_F``             2      bank that holds the read's leftmost word
``byte_offset_F``           2      window column ``x`` modulo 4
``frac_x_F``, ``frac_y_F``  2, 2   fractions of the projection
``block_background``        20     background vector, valid with ``row_token``
``block_slot0``             20     slot 0 (center) vector, valid with ``row_token``
``block_tested``            4      candidates tested, valid with ``row_token``
``block_frame_first``       1      block (0, 0), valid with ``row_token``
``block_match``             13     ``MATCH_THRESHOLD`` of the block's frame
``block_margin``            12     ``OCCLUSION_MARGIN`` of the block's frame
``block_gain``              8      ``TEXTURE_GAIN`` of the block's frame
==========================  =====  ============================================================

``F`` is ``prev``, ``cur`` or ``next``. The three words of a read are the
word at ``word_bank``, then the bank after it, then the one after that
(modulo 3). The back half records the block on the token, so a block that
the sequencer abandons (enable cleared) never produces a record, and the
next block resets the per-block sums on ``row_block_start``.

Window memory
-------------

A frame's window is 64 x 48 pixels, 16 words of four pixels by 48 rows,
which is exactly the 768 words of three 256x32 banks. Word column ``u``
counts four-pixel words from the left edge of block 0's window in the
current block row, so strip ``s`` is words ``2s`` and ``2s + 1`` and block
``c`` sees words ``2c`` to ``2c + 15``. The window rows form 16 groups of
three. The word at column ``u``, window row ``w`` is kept in bank ``(u + w)
mod 3`` at address ``16 p + (u mod 16)``, where ``p`` (0 to 15) is the
place of group ``floor(w / 3)`` of the strip that holds column ``u``.

Any three neighbouring words of one row then fall in three different banks,
so a 9-pixel read at any offset (three words) takes one cycle, and a fill
beat (two words) writes two different banks. Each bank address holds
exactly one live word, and the two words of a new strip land where the
oldest strip's words were. A plain ``u mod 3`` interleave would fail where a
read wraps from word 15 to word 0.

Because 16 words is one more than a multiple of three, strip ``c + 8`` sits
one bank on from strip ``c`` at the same addresses. The bank of a word
depends only on its column and its row within the group, so a group of the
new strip fits exactly in the place of any group of the old one.

Group places
~~~~~~~~~~~~

Most strips are written in the plain order, group ``k`` in place ``k``: the
eight prefill strips of a block row, and a strip ``c + 8`` whose first beat
comes after block ``c``'s token. The exception is the strip of the block
after the sequencer's, strip ``c + 8`` while block ``c`` is tested, which
enters while block ``c`` still reads strip ``c`` in the same columns
(interface, "Fill streams").

For that strip the sequencer works out, per frame, which groups of strip
``c`` block ``c`` still needs: those of its current candidate from the group
of the row that it reads next, and all those that the nine rows of each
later candidate touch, wherever a candidate reads window columns 0 to 7. It
sends each window the other groups (``oldest_free``, 16 bits) and, with
``e`` and ``o`` of them even and odd, the count ``min(2e, 2o + 1, 16)`` of
groups that the new strip may fill (``oldest_groups``, 5 bits). Both are
registered, the count reads 0 from a token on, and a window sees them one
cycle late. At the first beat of each group ``k`` of the new strip, the
window picks the lowest group of strip ``c`` that has the same parity as
``k``, is released and was not taken by an earlier group of the new strip,
and group ``k`` takes its place. After block ``c``'s token every group
counts as released.

The window works out in every cycle whether its counted strip is the strip
of the block after the sequencer's, from the counted strip and the
sequencer's block column. That turns false at block ``c``'s token, so from
then on the picker counts every group as released and reads of the new
strip take ``fresh``. Whether the strip takes its places from the table at
all is decided at its first beat and held in ``refill_held``, so a strip
that started before the token keeps picking from the table after it, and
``group_taken`` starts empty at every strip's first beat. Every register of
this section loads at the edge that ends the cycle in which its beat is
counted, the cycle after the beat's transfer, so a read issued two cycles
after that transfer already sees the place.

A place thus always has the parity of its group (``p mod 2 = k mod 2``).
The places fall into two classes, and the window stores ``p / 2`` in three
bits. The picker looks at the eight groups of one class only.

Each window keeps the places in ``places``, eight entries of 16 groups, one
entry a pair of word columns. The table is a shift register: entry 0 is the
pair being filled and entry ``i`` the pair ``i`` on from it. The places of
the strip being filled are gathered in ``fresh``, and at its last beat they
go in as entry 7 while the table moves on by one pair. ``pair_base`` is the
pair of entry 0: it steps at the last beat of every strip and goes back to
0 at the first beat of a block row's first strip. A block row reads only
strips that were written in that row, so the table needs no reset.

==================  ============  ==================================================
Register            Bits          Contents
==================  ============  ==================================================
``places``          8 x 16 x 3    ``p / 2`` of every group, entry ``i`` for the pair
                                  ``i`` on from the pair being filled
``fresh``           16 x 3        ``p / 2`` of the groups of the strip being filled
``pair_base``       3             pair of word columns of entry 0
``group_taken``     16            groups of the old strip taken by the new one
``refill_held``     1             the strip being filled takes places from the table
``group_place``     4             place of the group being filled
==================  ============  ==================================================

A read takes the place of its row's group for each of its three words from
entry ``q - pair_base`` (mod 8), ``q`` being the word's pair. In the pair
being filled, entry 0 still holds the old strip, so once the first beat of
the strip being filled is in, a read of that pair takes its place from
``fresh``. The strip of the block after the sequencer's is the exception.
While it fills, reads of its pair keep entry 0, because block ``c`` still
reads the old strip there and the new strip's groups sit only in places
that block ``c`` has released. After the token, block ``c + 1`` reads the
new strip through ``fresh`` until the strip is complete.

For example, let block ``c``'s only remaining read of strip ``c`` in one
frame be a candidate at window rows 1 to 9, and let strip ``c`` have the
plain order. Groups 0 to 3 are needed, so the new strip's groups 0 to 11
take places 4 to 15 while the earlier candidates are tested. Group 12 takes
place 0 once the candidate has read window row 2, group 13 place 1 after
window row 5, group 14 place 2 after window row 8, and group 15 place 3
after the token. The new
strip's entry then reads 2, 2, 3, 3, 4, 4, 5, 5, 6, 6, 7, 7, 0, 0, 1, 1 for
groups 0 to 15.

The number of classes trades the table's size against the row bound
(specification, "Throughput"). With one class, a full 4-bit place for every
group, the bound would be 14,331 cycles, but that table could not be laid
out (run r53). With four classes (2-bit places) it would be 15,514 cycles,
over the limit of 14,843. Two classes give 14,838.

Fill writes use port 0 and reads use port 1. A fill beat accepted in cycle
``a`` is written at the edge that ends cycle ``a + 2`` (one register next to
the pin and one write stage, which also crosses the central band for the
south row), so a row issued in cycle ``t`` may use beats accepted up to
cycle ``t - 2``. A read therefore never addresses a word that is being
written in the same cycle.

Vector ring
-----------

Records are written in arrival order at address ``n mod 512``, with ``n``
counted from the frame's first record. A record accepted in cycle ``a`` is
written at the edge that ends cycle ``a + 1``, and a read issued in cycle
``t`` may use records accepted up to ``t - 1``. The room rule of the vector
stream keeps every record that a later fetch needs.

Clock gating
------------

``core_clk`` enters a root gate (``u_root_gate``) whose enable is the
registered ``core_active``: the shadow ``enable``, or any row or token still
in the pipeline. The core side of the configuration crossing and the
``core_active`` register run on the ungated clock. The output queue, the
register of the record handshake and the sequencer's output credit run
behind a second gate on the ungated clock (``u_queue_gate``), open while
``core_active`` is or the queue holds a record, so that a record that waits
for ``rec_ready`` after enable is cleared keeps the root gate shut. Below the root, leaf gates take the stage valid bits, and
the gates of the sequencer's stepping registers and the lanes' entry stage
take the step decision. The gate's test enable is ``scan_en``.

Power
-----

The sustained workload (the testbench's ``workload`` run, three frames of
three block rows) must draw at most 105.0 mW at the typical corner, with the
limits' macro allowance of 5 mW a window macro and 2 mW for the vector macro
included. Release 1.2 drew 121.65 mW. We measured where it goes with
``scripts/power_breakdown.py`` on sign-off's power of each instance, and the
duties below in the workload's gate-level simulation
(``build/checks_idle_power/workload.act``). The run records give the same
tables for later layouts (runs r33 and r34).

Release 1.2, first revision, by sign-off (run r31):

==============================================  ======
Part                                            mW
==============================================  ======
Macro allowance of the limits                   47.00
Window macro clock pins, 18 ports (1.636 each)  29.44
Vector macro clock pins, 2 ports (2.355 each)   4.71
Rest of the macro group                         0.29
Clock buffers ahead of the root gate            0.75
Clock buffers behind the gates                  10.56
Clock gates                                     0.36
Flops (clock pins and data)                     14.04
Logic, repair buffers included                  14.51
Total                                           121.65
==============================================  ======

The macros' timing views charge 9.59 pJ (window) and 13.81 pJ (vector) on
each edge of a port clock, selected or not, which is 1.640 and 2.362 mW a
port at 85.5 MHz. The root gate was open in 99.8% of the workload, so the 20
port clocks drew 34.15 mW, about 12 mW more than the standard cells' whole
clock network with the flops' clock pins. The rest of the macro group is
their output switching and leakage (0.29 mW).

About 10.4 mW of the flops' 14.04 mW is their clock pins. We read that from
our own power run of the same netlist with every data net held still, so the
clock network with the flops' clock pins takes about 22 mW, more than half
of the standard cells' 40.21 mW.

The largest clock branches, and the access duty of the SRAM ports:

=========================================  ========  =====  ===========  =====
Branch                                     Enable %  Sinks  Buffers mW   Flops mW
=========================================  ========  =====  ===========  =====
Root gate (``u_root_gate``), direct sinks  99.8      515    4.22         2.11
Lane across stage (each of 3)              85.9      258    0.33--0.39   1.08--1.18
Sequencer stepping registers               87.4      128    0.56         0.54
Ungated configuration side                 100       78     0.75         0.30
=========================================  ========  =====  ===========  =====

===========================  ========
SRAM port                    Access %
===========================  ========
Window bank write (port 0)   47.9
Window bank read (port 1)    85.9
Vector ring write (port 0)   1.4
Vector ring read (port 1)    4.3
===========================  ========

A window bank writes in 48% of cycles because two of the workload's three
block rows repeat the neighborhood's edge row and test 6 candidates in 62
cycles, and each fill beat writes two of a frame's three banks.

Measures
~~~~~~~~

Each measure comes from a line of the breakdown. The estimate is the
breakdown's figure times the measured duty, and the saving is measured
after the clock tree with ``make power_tree`` on the lines that the measure
touches (run r33).

===============================================  ========  ========
Measure (mW)                                     Estimate  Measured
===============================================  ========  ========
Gates on the nine window write ports             7.67      14.5, the
Gates on the nine window read ports              2.08      three
Gates on the vector ring's two ports             4.58      together
Lane taps picked after the row registers         1.7       2.4
Vector rows' count and target behind two gates   0.9       1.1
Window write registers gated per bank            0.4       0.7
Sizing off the paths under 1.5 ns of slack       none      0.2
===============================================  ========  ========

The port gates alone leave about 107.4 mW, so at least 2.5 mW must come
from the standard cells, and the first revision must end a little below
105.0 mW because the second draws about 0.12 mW more. The four standard-cell
measures give 4.4 mW after the tree, and sign-off reads 102.40 mW on the
first revision with all of them, 102.55 mW on the second and 102.40 mW on the
third (run r33), and release 1.3's run repeats those figures (run r34).

*Port clock gates.* Each SRAM wrapper gates its two port clocks
(``u_write_gate``, ``u_read_gate``). An enable is a register that is high
in the cycle before the macro's capturing edge whenever the port is
selected: ``write_enable`` and ``read_enable`` in the windows, and in the
vector rows ``read_valid1`` for the read port and the transfer flag
``taken`` for the write port. The vector ring's write select (``store``)
is a combination of ``taken``, ``waiting`` and a record bit, so the gate
takes ``taken``, which is high in every cycle that ``store`` is. None of
them comes from the hold-or-advance decision. Scan shift opens every gate
through its test enable. ``store`` is ``taken & (~waiting | record[30])``,
so it is never true without ``taken``. ``read_valid1`` is registered from
``read_issue`` in the same edge as the read address, so it is high in the
cycle whose closing edge the macro captures the address on. A gated macro
keeps its read data between reads, which the bank data registers never
sample outside the cycle after a read.
The clock tree puts each gated macro pin at the mean arrival of the
registers that launch that port's address and data (floorplan,
"Clock tree").

*Vector rows.* The record count (``count``, ``count_plus``, ``count_row``,
``count_col``, ``full``) changes only at a store, a frame start or when
the core is disabled, and the fetch target (``target_*``, ``base_*``,
``column_record``, ``room_limit``, ``row_limit``, ``read_pair``) only at a
take or a frame start. These 163 flops sat on the root gate's clock. Each
group now has a leaf gate with that condition as enable (``u_count_gate``,
``u_target_gate``). Both groups reset asynchronously on the core reset, so
a closed gate never holds a stale value through a reset, and ``full``
clears at a frame start or when the core is disabled, both of which open
the count's gate. The ready register and the waiting flag stay on the root
gate's clock.

*Window write stage.* A fill beat writes two of a frame's three banks, but
the write stage loaded all three banks' address and data registers on every
stored beat. Each bank's 40 flops now take the bank's own write select as
gate enable, which is also the D input of its ``write_enable``.

*Sizing.* After the tree's timing repair, cells that stand only on paths
with more than 1.5 ns of setup slack take smaller sizes
(``flow/clock_tree_repair.tcl``). The 1.5 ns is left for the second
revision, whose patch lengthens paths through the sequencer and the
register port and which may resize at most 300 cells. The drivers of the
base nets that the third revision's spares tap keep their sizes, since that
revision can add no buffer. Only sizes change, because buffers added or
removed there moved registers under the new tree and broke the clock slew
limit at ten pins (run r33).

*Lane taps.* The across stage held the two vertical taps of the filter as
registers. Each tap is the new row or the row before, which the stage
already registers, so only the two fraction bits are registered now and
the taps are picked by multiplexers ahead of the vertical sum. That removes
128 flops from each lane's most active gated branch.
