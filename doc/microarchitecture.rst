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
``occ_window``             one frame: fill stream, write mapping, three banks, read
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
three. The word at column ``u``, window row ``w`` is kept in bank
``(u + w) mod 3`` at address ``16 ((floor(w / 3) + t) mod 16) + (u mod
16)``, where ``t`` is the turn of the strip in that pair of word columns.

Any three neighbouring words of one row then fall in three different banks,
so a 9-pixel read at any offset (three words) takes one cycle, and a fill
beat (two words) writes two different banks. Each bank address holds
exactly one live word, and the two words of a new strip land where the
oldest strip's words were. A plain ``u mod 3`` interleave would fail where a
read wraps from word 15 to word 0.

Because 16 words is one more than a multiple of three, strip ``c + 8`` sits
one bank on from strip ``c`` at the same addresses, and a group of three
rows of the new strip fits exactly where a group of the old one was. The
new strip's turn is its predecessor's, or three more where the sequencer
turns it (``oldest_turn``): then its group ``k`` takes the place of group
``(k + 3) mod 16`` of strip ``c``. The sequencer lets the new strip in
before block ``c``'s token only by whole groups whose places block ``c`` no
longer reads, in that order (interface, "Fill streams"). It turns the strip
where block ``c``'s last candidate that reads the oldest strip starts at
window row 0, as far vectors up or to the left are clamped to. Those rows 0
to 8 then come last, and the new strip's rows 39 to 47, which a far vector
down or to the right reads at the newest strip, are the only ones held
back. Without the turn the last candidate would hold group 0 until its
third row and keep the whole strip out until then, and with it every group
but the last three has been released by earlier candidates, so the turn
never lets a row in later. Each window keeps the turns of its eight pairs
of word columns in ``turn`` (4 bits each, 0 after reset), and while the new
strip is written, reads of block ``c``'s oldest strip take three off its
pair's turn (``refill_turned``).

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
registers that launch that port's address and data (doc/floorplan.rst,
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
