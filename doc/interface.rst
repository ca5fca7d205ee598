Interface
=========

The block ``occ`` has five interfaces: three window fill streams from the
frame-store reader, the vector record stream from the motion estimator, the
output record stream to the interpolator, a register port, and clock, reset
and test pins. Everything except the register port runs on ``core_clk``.
This page gives every rule that a testbench needs. The processing itself
(candidates, interpolation, errors and the decision) is defined in
:doc:`specification`, section "Processing".

Ports
-----

======================  =====  ======  ========  ==========================================
Port                    Dir    Width   Clock     Meaning
======================  =====  ======  ========  ==========================================
``core_clk``            in     1                 core clock, 85.5 MHz
``core_rst_n``          in     1                 core reset, active low, asynchronous assert
``cfg_clk``             in     1                 configuration clock, 27 MHz
``cfg_rst_n``           in     1                 configuration reset, active low
``fill_prev_valid``     in     1       core_clk  previous-frame fill beat offered
``fill_prev_first``     in     1       core_clk  beat is the first of a frame
``fill_prev_data``      in     64      core_clk  eight pixels
``fill_prev_ready``     out    1       core_clk  beat accepted when valid and ready
``fill_cur_*``                                   the same four ports, current frame
``fill_next_*``                                  the same four ports, next frame
``vec_valid``           in     1       core_clk  vector record offered
``vec_data``            in     32      core_clk  vector record
``vec_ready``           out    1       core_clk  record accepted when valid and ready
``rec_valid``           out    1       core_clk  output record offered
``rec_data``            out    128     core_clk  output record
``rec_ready``           in     1       core_clk  record taken when valid and ready
``csr_req``             in     1       cfg_clk   register access request
``csr_we``              in     1       cfg_clk   1 for a write
``csr_addr``            in     8       cfg_clk   byte address, bits 1:0 ignored
``csr_wdata``           in     32      cfg_clk   write data
``csr_ack``             out    1       cfg_clk   one-cycle acknowledge
``csr_rdata``           out    32      cfg_clk   read data, valid with ``csr_ack``
``scan_mode``           in     1                 test mode: reset bypass, one shift clock
``scan_en``             in     1                 scan shift enable
``scan_in``             in     8                 chain inputs
``scan_out``            out    8                 chain outputs, low until the chains are stitched
======================  =====  ======  ========  ==========================================

In functional use ``scan_mode`` and ``scan_en`` are held low. Every ready
output, ``rec_valid``, ``rec_data`` and ``csr_ack`` come straight from
registers, so none of them depends on an input in the same cycle.
``rec_data`` is zero in every cycle with ``rec_valid`` low, and
``csr_rdata`` is zero in every cycle with ``csr_ack`` low.

Streams and handshakes
----------------------

All four core streams use valid/ready. A transfer happens on the rising edge
that ends a cycle in which both are high. A source must hold valid and data
until the transfer; the block may change ready at any cycle boundary. In the
rules below, "cycle t" is the clock period that ends with edge t, and a
register's value "in cycle t" is the one it took at edge t-1.

Fill beat
~~~~~~~~~

A beat is eight horizontally adjacent pixels of one window row of one frame,
pixel 0 (leftmost) in bits 7:0 and pixel 7 in bits 63:56. Pixels are 8-bit
luma. ``fill_*_first`` is high on the first beat of each frame.

For each frame the reader sends, for every block row ``r`` from 0 to
``rows - 1``, ``columns + 7`` strips, and every strip is 48 beats, window
rows 0 to 47 from top to bottom. Strip ``s`` of block row ``r`` holds frame
pixels ``x = 8s - 28`` to ``8s - 21`` of frame rows ``y = 8r - 20`` to
``8r + 27``. A frame on one stream is therefore
``rows x (columns + 7) x 48`` beats. Pixels outside the picture are
supplied by the reader (replicated edges); the block does not check them.
Within a block row, beat ``b = 48 s + w`` is strip ``s``, window row ``w``.

Vector record
~~~~~~~~~~~~~

=======  ==========  ===============================================
Bits     Field       Meaning
=======  ==========  ===============================================
9:0      ``vx``      horizontal vector, signed, quarter pixels
19:10    ``vy``      vertical vector, signed, quarter pixels
29:20    ``error``   match error from the motion estimator, unsigned
30       ``first``   first record of a frame
31       ``weak``    the estimator marks the vector unreliable
=======  ==========  ===============================================

A frame holds ``rows x columns`` records in raster order. A vector points
from the previous frame towards the next: an object at pixel ``x`` in the
current frame is at ``x + vx/4`` in the next one.

Output record
~~~~~~~~~~~~~

=========  ===========================================================
Bits       Field
=========  ===========================================================
19:0       sub-block 0 vector (``vx`` in 9:0, ``vy`` in 19:10)
39:20      sub-block 1 vector
59:40      sub-block 2 vector
79:60      sub-block 3 vector
87:80      labels, two bits a sub-block, sub-block 0 in 81:80
95:88      fetch modes, two bits a sub-block, sub-block 0 in 89:88
115:96     background vector
116        first record of a frame (block 0, 0)
120:117    candidates tested, 0 to 8
127:121    zero
=========  ===========================================================

Sub-blocks are numbered 0 (top left), 1 (top right), 2 (bottom left) and
3 (bottom right) of the 8x8 block. Labels are 0 normal, 1 covering,
2 uncovering. Fetch modes are 0 bidirectional, 1 backward (from the current
frame only) and 2 forward (from the next frame only). Codes 3 are never
produced. One record leaves for every block, in raster order.

Register port
~~~~~~~~~~~~~

An access starts in a ``cfg_clk`` cycle where ``csr_req`` is high and
``csr_ack`` is low. The block raises ``csr_ack`` for exactly the next cycle,
with ``csr_rdata`` valid in that cycle for a read (zero for a write). The
requester holds ``csr_we``, ``csr_addr`` and ``csr_wdata`` from the request
until the acknowledge. A request that is still high in the acknowledge cycle
is not a new access. If ``csr_req`` is high in the cycle after the
acknowledge, that is a new access, so a requester that holds the request
high gets one access every two cycles. A write takes effect on the register
at the edge that ends the request cycle, so a read acknowledged after it
returns the new value.

Registers
---------

========  ======================  ======  ===========  ====================================================
Address   Name                    Access  Reset        Fields
========  ======================  ======  ===========  ====================================================
0x00      ``CONTROL``             rw      0x00000000   0: ``enable``
0x04      ``PHASE``               rw      0x00000008   3:0: output phase in sixteenths of a frame period
0x08      ``GEOMETRY``            rw      0x000060AA   7:0: ``columns`` (blocks a row); 14:8: ``rows``
0x0C      ``MATCH_THRESHOLD``     rw      0x00000258   12:0: base threshold on the two-sided cost
0x10      ``OCCLUSION_MARGIN``    rw      0x0000012C   11:0: base margin between one-sided errors
0x14      ``TEXTURE_GAIN``        rw      0x00000020   7:0: scaling of both by the block's texture
0x18      ``STATUS``              ro                   0: copy pending; 1: core active; 15:8: frame count
0x1C      ``IDENTITY``            ro      0x0CC0rrnn   31:16: 0x0CC0; 15:8: revision; 7:0: ``CANDIDATES``
========  ======================  ======  ===========  ====================================================

Bits outside the fields read as zero and ignore writes. Unmapped addresses
read as zero and ignore writes; writes to ``STATUS`` and ``IDENTITY`` are
ignored. Every access is acknowledged. The revision byte is 1 in the base
revision, 2 in the revision that skips candidates outside the window, and 3
in the revision that labels a block with fewer than two candidates normal.
``columns`` must be 2 to 170 and ``rows`` 2 to 96; other values give
undefined records but never stop the handshakes.

``frame count`` counts, modulo 256, the frames whose last block has issued
its end-of-block token since the core reset. ``core active`` is the shadow
``enable``, or a row or token still in the pipeline, the same term that
enables the core's root clock gate. It is 0 in a core reset and after it
until the enable or the pipeline is up. A record that waits in the output
queue does not hold it high. Both arrive through the status crossing, so they lag the
core by a few ``cfg_clk`` cycles and a read may see either side of a change.

Configuration crossing
----------------------

A write to any rw register sets ``copy pending``, and so does the core's
request for its values after a core reset (section "Resets"), until the
copy that the core takes. When a copy is pending
and none is in flight, the register side loads all rw values into a holding
register, clears ``copy pending`` and raises its request. The core side
synchronizes the request, copies the holding register into its shadow
registers in one edge, and answers. A write during a copy sets
``copy pending`` again, so the last write always reaches the core. The
shadow copy of ``enable`` takes effect at once. ``PHASE``, ``GEOMETRY`` and
the three thresholds take effect at the next frame start (below), so every
block of a frame uses one set of values. A copy from an idle crossing takes
about seven ``core_clk`` cycles from the write's acknowledge, and up to 28
when it waits behind a copy in flight, so software (and a testbench) must
leave at least 60 ``core_clk`` cycles between the write's acknowledge and the
frame start that should see it.

Status returns the same way: the core loads ``core active`` and
``frame count`` into a holding register when it raises its request, and the
register side copies them into ``STATUS``. The core starts a new status
copy whenever the values differ from the last one sent and none is in flight,
and once after either reset, so ``STATUS`` is correct again within one status
copy even with the core idle. After a core reset the core raises no status
request, and its holding register keeps its value, until the first copy of
the register values after the release has landed. That copy follows a whole
handshake begun after the release, so by then the register side has answered
any status request from before the reset and dropped its acknowledge.

Operation
---------

Activation and frame start
~~~~~~~~~~~~~~~~~~~~~~~~~~

The core is active when the shadow ``enable`` is 1. The first cycle in which
it is active is **cycle 0** of a run, and all cycle numbers on this page and
in the reference model count from it. A run ends when the core leaves the
active state (enable cleared or core reset).

Cycle 0 is the first frame start. After it, a frame start is the first
cycle that comes after the token of the frame's last block and in which every
fill stream has accepted the whole frame in cycles up to t-2. (The vector
stream has, since the last block needs the last record.) The two-cycle rule
lets the core decide a frame start from registered counts alone, so no
input port reaches the frame-start logic of all three windows in one cycle. At each frame start the core loads the shadow ``PHASE``, ``GEOMETRY``
and thresholds into its working registers, and the frame's ``columns``
(``W``) and ``rows`` (``H``) apply to all four input streams and the
sequencer.

Marker wait
~~~~~~~~~~~

At every frame start, cycle 0 included, each of the four input streams
starts to wait for its first-of-frame marker, and the four markers are
taken in one cycle. A core reset or a cleared enable can then never leave
one stream a frame ahead of the others: either every stream has taken the
new frame's marker or none has, and after the next run's marker wait all
four are on the same frame again. A waiting stream has ready high in cycle
``t`` in two cases:

- In cycle ``t-1`` it was offered a transfer with ``first = 0`` while its
  ready was low. It accepts that transfer in cycle ``t`` and drops it.
- All four streams were waiting in cycle ``t-1``, and each was offered a
  transfer with ``first = 1`` in cycle ``t-2`` while its ready was low.

In the second case every source still holds its marker, because a source
holds an offered transfer until it is taken, so the four markers are
accepted together in cycle ``t``. Each is its frame's first beat or record,
and the streams stop waiting. A waiting stream therefore drops at most one
transfer every two cycles. Offers made before the frame start count, so
ready can be high in the frame start's own cycle for a transfer with
``first = 0`` offered in the cycle before, and markers held from before the
frame start are accepted in the cycle after it. A testbench that holds
a transfer with ``first = 0`` on every stream before the run sees every ready
output high in cycle 0.

After its marker a stream does not examine the ``first`` bit again in the
frame. It counts its transfers to find row and frame ends, and the first
transfer after a frame's last one is expected to carry the next marker. A
stream that has accepted a whole frame holds ready low until the next frame
start, so no stream accepts data of a frame before that frame starts.

Vector stream
~~~~~~~~~~~~~

Let ``count(t)`` be the number of records of the current frame accepted in
cycles before t. Records are numbered ``n = R W + C`` and kept in a 512-entry
ring. The fetch target ``(r, c)`` is the block whose neighborhood is being
read or held (below); it moves to the next block in the cycle after the
sequencer takes the neighborhood, and stays on the frame's last block once
that is taken. In cycle t, ``vec_ready`` is high if the core is
active and either the stream is waiting for its marker, or all of these hold:
``count(t) < W H`` and ``count(t) - oldest < 512``, where ``oldest`` is 0
while the fetch target is in block row 0 (every block of row 1 reads row 0
again from its first column) and ``(r-1) W + c`` after that.

Neighborhood fetch
~~~~~~~~~~~~~~~~~~

The fetch reads a block's 3x3 neighborhood of records from the ring, one
read a cycle, and holds it until the sequencer takes it. Rows are clamped to
0 to ``H-1`` and columns to 0 to ``W-1``, so edges repeat the nearest
record. For a block with ``c = 0`` it reads six records in the order
``(r-1,0) (r,0) (r+1,0) (r-1,1) (r,1) (r+1,1)``. For ``c > 0`` it keeps the
two right columns of the previous block and reads ``(r-1,c+1) (r,c+1)
(r+1,c+1)``. A read of record ``n`` is issued in the first cycle at or after
the fetch start in which ``count(t) > n``, one read a cycle, in order. The
neighborhood is complete in the cycle that follows the last read by three
cycles (read in t, complete from t+3).

The fetch of block (0, 0) starts at the frame start. The fetch of every
later block of the frame starts in the cycle after the sequencer takes the
previous block's neighborhood. After the last block of a frame is taken,
the fetch waits for the next frame start.

Sequencer
~~~~~~~~~

The sequencer handles one block at a time in raster order. A block has at
least eight **setup cycles** followed by its **row cycles**.

Setup cycle 0 of a block is the first cycle t in which the block's
neighborhood is complete and which comes after the previous block's token
cycle (for block (0, 0), at or after the frame start). In setup cycle 0 the
sequencer takes the neighborhood. The candidate table (specification,
"Candidates") is ready after setup cycle 7. Setup cycles never stall.

A block tests ``n`` candidates, nine rows each: row ``i = 0`` to ``8`` of
candidate 0, then of candidate 1, and so on. In the revision that skips
candidates outside the window, those candidates are left out of the order.

In the base revision the row cycles begin in the cycle after setup cycle 7.
In the revision that skips, they begin ``d`` cycles later, where the block's
first candidate inside the window is slot ``2d`` or ``2d + 1`` of the table
(specification, "Candidates"), as below. Setup cycles 8 to 10 are such late
starts, and in them the sequencer issues nothing. A block that tests no
candidate has no late start.

======================  =======================================
First slot inside       First row cycle
======================  =======================================
0 or 1                  the cycle after setup cycle 7
2 or 3                  the cycle after setup cycle 8
4 or 5                  the cycle after setup cycle 9
6 or 7                  the cycle after setup cycle 10
======================  =======================================

In every row cycle the sequencer either **issues** the next row or
**holds**. It issues row ``i`` of candidate ``k``
in cycle t when, for each frame ``f`` (previous, current, next):

- the read's beat has been written: with ``(x_f, y_f)`` the candidate's
  window position in that frame (specification, "Projection"), row ``i``
  needs beat ``need_f = r B + 48 S_f + y_f + i`` of the frame, where
  ``B = 48 (W + 7)`` is a block row's beats and
  ``S_f = c + floor((floor(x_f / 4) + 2) / 2)`` is the highest strip that
  the read touches, and the stream must have accepted more than ``need_f``
  beats of the frame in cycles up to t-2;

and, for the block's last row only, the output has room: ``credit(t) > 0``,
where ``credit(t) = 2 - tokens issued before t + records taken before t``.

The block's last row carries its **end-of-block token**. A block that tests
no candidate (only possible when every candidate is skipped) issues its
token alone in a cycle of its own, in the first cycle after setup cycle 7
with ``credit(t) > 0``. The next block's setup cycle 0 can be the cycle
right after the token.

With no stall, a block therefore takes ``8 + d + 9 n`` cycles, 80 at eight
candidates, and a block that tests no candidate takes 9.

Fill streams
~~~~~~~~~~~~

Let the sequencer's row be the block row of the first block of the frame
that has not issued its token. After the frame's last token and until the
next frame start, every block row of the ending frame counts as below the
sequencer's row. Let ``done(t)`` be the number of tokens
issued in that block row before cycle t. A stream that is not waiting for its
marker has ``fill_*_ready`` high in cycle t if the core is active, the stream
has accepted fewer than ``H B`` beats of the frame, and the next beat, the
frame's beat ``L = R B + 48 s + w``, has either ``R`` below the sequencer's
row, or ``R`` equal to it and ``s < 8 + done(t)``, or ``R`` equal to it,
``s = 8 + done(t)`` and ``w < free_f(t)``.

``free_f(t)`` lets the strip of block ``c + 1`` in early, three window rows
at a time. It is 0 unless, in cycle ``t-2``, the sequencer was in the row
cycles of its current block ``(r, c)`` and issued no token, and it issued no
token in cycle ``t-1`` either. Then split the window rows into 16 groups of
three (group ``k`` is rows ``3k`` to ``3k + 2``). A group is **needed** in
frame ``f`` when the block, from the row that was next in cycle ``t-2`` on,
still reads one of its rows in window columns 0 to 7 (``x_f < 8``, after
any clamping): rows ``y_f + i`` to ``y_f + 8`` for row ``i`` of that row's
candidate, and rows ``y_f`` to ``y_f + 8`` for each later candidate. With
``e`` and ``o`` the numbers of even and odd groups that are not needed::

    free_f(t) = 3 min(2e, 2o + 1, 16)

This is 48 when no group is needed.
The new strip ``c + 8`` takes the window places of strip ``c``, and each of
its groups takes the place of a group of strip ``c`` that is not needed and
whose number has the same parity (microarchitecture, "Window memory"). Its
first ``e`` even and first ``o`` odd groups therefore have a place, and its
rows enter up to the first group without one. Which place a group takes
does not show at the ports.

For example, let the block's only remaining read of the oldest strip be its
last candidate, at window rows 1 to 9. Groups 0 to 3 are needed and ``e``
and ``o`` are both 6, so rows 0 to 35 of the new strip enter while the
earlier candidates are tested and during that candidate's first two rows.
Once it has read window row 2 (its row 1), group 0 is free, ``e`` is 7, and
rows 36 to 38 follow. Rows 39 to 41 follow once it has read window row 5,
rows 42 to 44 once it has read window row 8, and rows 45 to 47 after its
last row, once the token is out.

In a steady pan whose reads reach the newest strip of a frame (20 pixels or
more to the right), no candidate reads the oldest strip of that frame, so
the strip for the next block fills while the current one is tested and the
next block does not wait for it.

The strip for block ``c + 1`` therefore enters as block ``c``'s reads leave
its oldest strip, and at the latest once block ``c`` has issued its
token. A stream never enters the next block row while the current row's
last block can still read, so a new block row's first eight strips enter
once the previous row's last block has issued its token.

The three streams are independent: back-pressure or a gap on one never
affects another's ready, except through the sequencer's progress.

Output
~~~~~~

The output is a two-entry queue. The record of a block whose token is issued
in cycle t enters the queue at edge t+10. ``rec_valid`` is high whenever the
queue holds a record, and ``rec_data`` is its oldest record. With
``rec_ready`` high, a record is therefore offered in cycle t+11 exactly, and
never later than 11 cycles after its last row address. The credit rule above
guarantees that the queue never overflows.

Enable cleared
~~~~~~~~~~~~~~

When the shadow ``enable`` falls, no further row or token is issued and the
block in progress produces no record. Rows already issued drain through the
pipeline. The input streams, fill and vector pointers, fetch and sequencer
return to their start state, every ready output is low from the first cycle
with ``enable`` at 0, and the root clock gate closes once the row pipeline
is empty. The block is then idle however the reader, the estimator and the
interpolator behave.

Records whose token was issued are still delivered, each exactly once. They
stay in the queue, with ``rec_valid`` high, until ``rec_ready`` takes them,
however long that takes (an interpolator that is bypassed in game mode may
hold ``rec_ready`` low for good). The queue, its handshake and the output
credit run on a clock gate of their own, which is open only while a record
is on its way to the queue or in it, so a waiting record keeps no more than
a few flops clocked. Setting ``enable`` again starts a new run (cycle 0)
with every stream waiting for its marker. Records still in the queue then
leave first, and the credit rule counts them.

Resets
------

A **core reset** alone (``core_rst_n`` low) clears the core: the pipeline,
queue, streams, fetch, sequencer, shadow registers (to the reset values in
the register table) and the status crossing. Every ready output and
``rec_valid`` are low from the assertion until the core is active again, and
no transfer is accepted in between, including in the first cycles after the
reset is released. A record that was offered but not taken is lost. The
register side and its values are not touched, and register accesses go on
during the core reset.

From the reset on, the core asks the register side to send its values
again. The first copy that reaches the core after the release is answered
without being taken, because its holding register may have been loaded
before or during the reset. The request stays up, so the register side
sends its values once more, loaded after the release, and when that copy
arrives with ``enable`` set a new run starts as after enabling, with every
stream waiting for its marker. A write acknowledged during the core reset
is therefore seen from the new run's first frame. Cycle 0 comes at most 40
``core_clk`` cycles after the release of ``core_rst_n`` at the rated clocks.
The release takes two cycles through the reset synchronizer, both copies
then cross through the synchronizers and request registers of the two
sides, and the root gate opens in the two cycles after the shadow
``enable`` is set. Over every phase of the two
clocks and any length of the reset the shadow copy lands at most 37.8
cycles after the release, the latest after a reset shorter than about four
``cfg_clk`` cycles (``model/reset_cycle0.py``). The testbench checks the
bound after every core reset that leads to a new run.

A **configuration reset** alone (``cfg_rst_n`` low) returns the registers
to their reset values, clears ``copy pending``, and holds ``csr_ack`` low
until two ``cfg_clk`` cycles after the release. A request held across the
release is acknowledged after that. ``STATUS`` reads 0 from a configuration
reset until the next status copy arrives, and no status copy arrives while
the core is in reset. The core is not touched: it goes on with
the shadow values it holds, ``enable`` among them, until a later write
completes a copy. The end of the reset starts no copy of the reset values,
so a core that was running keeps running, and one that was idle stays idle. A copy that
was in flight completes with the values loaded before the reset or does not
happen; the shadow registers are never a mix of old and new values.

Both resets are asserted asynchronously and released through a two-stage
synchronizer in their own domain. With ``scan_mode`` high the synchronizers
are bypassed and both resets follow their ports.

Where requests meet
-------------------

================================================  ==========================================================
Case                                              Outcome
================================================  ==========================================================
fill write and row read on one window macro       Both happen in the same cycle on different ports, and a
                                                  read never addresses a word that is written in the same
                                                  cycle (the two-cycle rule of the sequencer).
record write and neighborhood read, vector macro  The same: a read waits until the record was accepted at
                                                  least one cycle earlier.
register write and copy in flight                 The write completes at once; a second copy follows.
register read during a core reset                 Acknowledged as usual; ``STATUS`` shows the last values
                                                  that crossed (0 if a configuration reset came since).
register access during a configuration reset      Not acknowledged until two cycles after the release.
write to a rw register in the middle of a frame   Takes effect at the next frame start.
enable cleared and set again before the copy      Only the value in the holding register at the copy edge
                                                  counts; two writes between copies give one copy.
back-pressure on several streams at once          Each stream waits on its own ready; the order in which
                                                  streams resume is free, and the records are the same.
a stream offers data while the core is inactive   Not accepted; ready is low.
``first`` set in the middle of a frame            Ignored; the stream keeps counting.
markers offered in different cycles               All four are taken in one cycle, two cycles after the last
                                                  of them is offered (marker wait).
core reset or enable cleared at a frame start     Either all four streams have taken the new frame's marker
                                                  or none has; the next run starts all four on one frame.
enable cleared with a record waiting              The record stays offered until taken, exactly once; the
                                                  root gate closes once the row pipeline is empty.
================================================  ==========================================================
