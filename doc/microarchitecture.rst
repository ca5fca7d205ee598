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
``c`` sees words ``2c`` to ``2c + 15``. The word at column ``u``, window row
``w`` is kept in bank ``(u + w) mod 3`` at address ``16 floor(w / 3) +
(u mod 16)``.

Any three neighbouring words of one row then fall in three different banks,
so a 9-pixel read at any offset (three words) takes one cycle, and a fill
beat (two words) writes two different banks. Each bank address holds
exactly one live word, and the two words of a new strip land where the
oldest strip's words were. A plain ``u mod 3`` interleave would fail where a
read wraps from word 15 to word 0.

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
