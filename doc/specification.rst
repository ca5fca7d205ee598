Specification
=============

``occ`` is the occlusion classifier and background-vector selector of a WXGA
120 Hz frame-rate converter. It sits between the motion estimator and the
interpolator. For every 8x8 block of the interpolated frame it tests up to
``CANDIDATES`` vectors from the block's 3x3 neighborhood against the
previous, current and next frames, picks a background vector, and labels
each 4x4 sub-block normal, covering or uncovering with the vector and fetch
mode that the interpolator should use. The frame is 1360 x 768 pixels, or
170 x 96 blocks, and one interpolated frame must take no more than 1/60 s,
which is 1,425,000 cycles of the 85.5 MHz core clock.

The ports, registers, handshakes and the cycle rules of the streams and the
sequencer are in :doc:`interface`. This page defines what the block computes,
then how it is built: pipeline, memories, clocks, floorplan and budgets.
The reference model in ``model/`` implements exactly this page and
:doc:`interface`, cycle for cycle.

Processing
----------

Block ``(r, c)`` covers pixels ``8c`` to ``8c+7`` across and ``8r`` to
``8r+7`` down. Each block is handled in four steps: candidates, projection,
errors and decision.

Candidates
~~~~~~~~~~

The nine records around the block are taken in this order, with rows and
columns clamped to the frame as in the fetch:

=====  =======================
Index  Record
=====  =======================
0      ``(r, c)``, the center
1      ``(r, c-1)``
2      ``(r, c+1)``
3      ``(r-1, c)``
4      ``(r+1, c)``
5      ``(r-1, c-1)``
6      ``(r-1, c+1)``
7      ``(r+1, c-1)``
8      ``(r+1, c+1)``
=====  =======================

Walking this list, a record whose vector (``vx`` and ``vy`` together)
differs from every earlier one opens a new slot. The first ``CANDIDATES``
slots are kept, so slot 0 always holds the center vector, and the block has
``n = min(distinct vectors, CANDIDATES)`` candidates.

For each kept slot ``j`` the **count** is the number of the nine records
with that vector and ``weak = 0``, and the **error sum** is the sum of their
``error`` fields. The **background** slot is the one with the largest count;
a tie goes to the smaller error sum, and a further tie to the lower slot.
With every record weak, the background is slot 0.

Projection
~~~~~~~~~~

With ``p`` the ``PHASE`` field (sixteenths), a vector ``(vx, vy)`` is
projected into each frame in quarter pixels, with ``>>`` an arithmetic
(flooring) shift::

    px = (p * vx + 8) >> 4          py = (p * vy + 8) >> 4
    previous: dx = -vx - px         dy = -vy - py
    current:  dx = -px              dy = -py
    next:     dx = vx - px          dy = vy - py

Each offset splits into an integer part ``dx >> 2`` and a fraction
``dx & 3``. The window position in that frame is ``x = 28 + (dx >> 2)``,
``y = 20 + (dy >> 2)`` with fractions ``fx = dx & 3`` and ``fy = dy & 3``.
The read of a candidate in one frame covers window columns ``x`` to ``x+8``
and window rows ``y`` to ``y+8``, so it lies **inside the window** when
``0 <= x <= 55`` and ``0 <= y <= 39``. A candidate is outside when any of
its three frames is outside.

- Base revision: each frame's ``x`` is clamped to 0 to 55 and ``y`` to 0 to
  39, the fractions are kept, and every candidate is tested.
- Revision 2: a candidate that is outside is skipped. It issues no row, and
  its errors read as saturated (4095 for every sub-block and both errors).
  A block whose first candidate inside is not slot 0 or 1 starts its rows
  one to three cycles late (interface, "Sequencer").

For vectors of ordinary size every frame stays inside: at any phase the
previous frame sees at most twice the vector, and the window reaches 27
pixels right, 28 left, 19 down and 20 up from the block.

Interpolation
~~~~~~~~~~~~~

For one candidate and one frame, row ``i`` (0 to 8) reads window row
``y + i``, pixels ``x`` to ``x + 8`` (``q0`` to ``q8``). The lane
interpolates across and then down, rounding each step::

    h[j] = (q[j] * (4 - fx) + q[j+1] * fx + 2) >> 2              j = 0 .. 7
    o[i-1][j] = (h_(i-1)[j] * (4 - fy) + h_i[j] * fy + 2) >> 2   i = 1 .. 8

so the nine rows give the eight rows ``o[0]`` to ``o[7]`` of the block as
that frame sees it along the candidate.

Errors and texture
~~~~~~~~~~~~~~~~~~

With ``P``, ``C`` and ``N`` the interpolated previous, current and next
pixels, each sub-block ``s = 2 (m >> 2) + (j >> 2)`` (row ``m``, column
``j``) gets two sums of absolute differences, each at most 4080::

    SADpc[s] = sum |P - C|          SADcn[s] = sum |C - N|

The **cost** of a candidate for a sub-block is ``SADpc + SADcn``.

The block's **texture** ``T`` is measured on the current frame of the first
candidate that is tested: the sum of ``|C[m][j+1] - C[m][j]|`` over
``m = 0..7, j = 0..6`` plus the sum of ``|C[m][j] - C[m-1][j]|`` over
``m = 1..7, j = 0..7`` (at most 28,560). A block that tests no candidate
has ``T = 0``. The texture raises both thresholds, because a textured area
gives larger errors for a correct vector::

    s_t       = ((T >> 5) * TEXTURE_GAIN) >> 6
    match     = min(8191, MATCH_THRESHOLD + s_t)
    margin    = min(4095, OCCLUSION_MARGIN + (s_t >> 1))

Decision
~~~~~~~~

For each sub-block, the **best** candidate is found by starting from slot 0
with a cost of 8190 and taking, in test order, each candidate whose cost is
strictly lower than the best so far. A skipped candidate never wins, and a
block that tests nothing keeps slot 0. With ``a`` and ``b`` the background
slot's ``SADpc`` and ``SADcn`` for the sub-block:

=========================================  ===========  ==============  ==========
Condition, first that holds                Label        Fetch mode      Vector
=========================================  ===========  ==============  ==========
best cost ``<= match``                     normal       bidirectional   best
``a + margin < b``                         covering     backward        background
``b + margin < a``                         uncovering   forward         background
otherwise                                  normal       bidirectional   best
=========================================  ===========  ==============  ==========

A covering area is seen in the previous and current frames along the
background vector but is hidden in the next, so the interpolator fetches it
from the current frame only. An uncovering area appears in the next frame,
which is then the only source.

Revision 3 adds one rule ahead of the table: a block that tests fewer than
two candidates (``n`` of 0 or 1) labels every sub-block normal, with
bidirectional fetch and its best vector. In revision 3, as in the base
revision, a block with a single candidate has that candidate as its
background, so a covering or uncovering label there only says that the two
errors differ by more than the margin, which film grain on a uniform pan
does. The interpolator would then fetch such a block from
one frame only, and the pan flickers. In revision 3 the record of such a
block keeps its vectors, which are the best and the background vector
alike, and only its labels and fetch modes change to normal and
bidirectional. A block with ``n = 0`` is labeled normal in every revision.
The base revision and revision 2 do not have the rule.

The record holds the four sub-block vectors, labels and fetch modes, the
background slot's vector, the first-of-frame bit for block (0, 0) and the
number of candidates tested (``n``, or the in-window count in revision 2).

Throughput
----------

A block takes ``8 + 9 n`` cycles when nothing stalls: eight setup cycles
and nine row reads for each of its ``n`` candidates. In revision 2 ``n``
counts the candidates inside the window, and the block takes ``d`` cycles
more when its first candidate inside is slot ``2d`` or ``2d + 1``, so a
block that skips slots 0 to 5 takes 3 cycles more and saves 54. A block
that tests none takes 9 cycles (interface, "Sequencer"). In a frame of ordinary
motion the interior blocks have eight distinct vectors in their
neighborhood, so ``n = 8`` and a block takes 80 cycles. Blocks on the top and
bottom block rows see a clamped neighborhood with at most six distinct
vectors, and take 62 cycles at most.

Each block row also waits for the window prefill, which can only start
after the previous row's last token. The first block of a row reads only
the strips that it touches, so its reads overlap the last part of the
384-beat prefill. On the scene of the testbench's workload run, whose
vectors all stay within the window's reach, an interior 170-block row takes
``170 x 80 + 170 = 13,770`` cycles, so a frame of 96 rows takes about
1.32 M cycles, against the 1,425,000 cycles that 60 interpolated frames a
second allow (14,843 cycles a row). The plan's figure of 13,984 cycles a row
counted the whole prefill.

A read that reaches the newest strip of the window (a displacement of 20
pixels or more to the right) needs that strip before its block starts. The
strip for block ``c + 1`` therefore enters while block ``c`` is tested,
three window rows at a time, into the window places of those groups of
three rows of block ``c``'s oldest strip that block ``c``'s remaining
candidates no longer read in that frame (interface, "Fill streams"). In the
workload run's steady pans of 16 pixels a frame at phase 8, no candidate
reads both edges of one frame's window, the new strip fills while the block
before is tested, and an interior row takes 13,818 cycles to the right and
13,912 to the left. Without that early release the pan to the left, which
reads the previous frame 24 pixels to the right, would wait about 13 cycles
in every block, and a row would take about 16,200 cycles.

A group of the new strip may take the place of any released group of the
oldest strip whose number has the same parity as its own, and the window
keeps a table of where each group went (microarchitecture, "Window
memory"). A neighborhood whose candidates read both edges of one frame's
window, whether or not its vectors reach beyond the window, then holds the
new strip back only from its first group for which no released group of
the same parity is left. A read of nine rows needs at most two groups of each
parity, so while a single candidate of block ``c`` still reads the oldest
strip, rows 0 to 35 of the new strip can already enter.

The fields below, every input offered and the output always ready, take the
following cycles in the reference model (``model/row_cycles.py``, seeds 1
and 2 where a field is drawn at random). A row is an interior row of a
four-row frame or, where a frame is given, also the worst interior row of a
whole frame of 96 block rows, which runs from cycle 0 to the take of its
last record. The testbench measures the rows and frames of its own draws on
the RTL. Every figure of revision 1 holds for revision 3. With ``v = (c mod
3) + 3 ((r / 2) mod 2)``, the window fields are played at the phase given,
and all of their reads lie inside the window.

===============================================  ===========  =============  ===========  =============
Vector field                                     Row, rev. 1  Frame, rev. 1  Row, rev. 2  Frame, rev. 2
===============================================  ===========  =============  ===========  =============
30% of the vectors anywhere in the 10-bit range  13,816 to
                                                 13,915
70% anywhere                                     13,897 to
                                                 13,933
100% anywhere                                    13,897 to    1,329,962 and               815,051 and
                                                 13,934       1,330,390                   815,288
saturated: each component ``511 - a`` or         up to        1,329,159 and  1,530        147,071
``-512 + a`` (``a`` up to 7), random signs       13,933       1,329,192
alternating: ``vx = vy = 511 - d`` in even       13,933       1,331,470      1,530        147,071
block rows and ``-512 + d`` in odd ones,
``d = 3 (c mod 3) + (r mod 3)``
late: ``(216 + v, 152)`` in even block rows and  13,933       1,331,470      1,530        147,071
``(-216 - v, -152)`` in odd ones
window_a, phase 8: ``(-60 - v, -51)`` in even    13,933       1,330,602      13,933       1,330,602
block rows and ``(60 + v, 49)`` in odd ones
window_b, phase 0: ``(84 + v, 76)`` and          13,933       1,331,470      13,933       1,331,470
``(-84 - v, -76)``
window_a_top, phase 8: ``(-60 - v, -51)`` and    13,933       1,330,602      13,933       1,330,602
``(60 + v, 52)``
window_b_top, phase 0: ``(84 + v, 77)`` and      13,933       1,331,470      13,933       1,331,470
``(-84 - v, -77)``
===============================================  ===========  =============  ===========  =============

``model/row_bound.py`` derives the bound of each revision from the rules of
the interface document, for any vector field and every phase, and checks it
against the model on these fields (``nice python3 model/row_bound.py``,
about 5 minutes, exit 0 when every bound is within its limit). A block's
setup never stalls, the neighborhood fetch waits only in block (0, 0), and
the output credit never waits, so every stall comes from the fill streams.
In the worst case the first block of a row waits 598 cycles for the 384
beats of prefill and 229 beats left from the row before, and the later
blocks wait 676 cycles in all, 4 a block. A block waits 4 cycles where its
first candidate reads rows 39 to 47 of a frame's newest strip and the block
before holds every even group of its oldest strip until late: for example
its candidates 2 to 7 read that strip from window rows 17, 7, 22, 10, 35
and 2, so no group of the new strip can enter until the candidate at row
22 has finished. A block row then takes at most::

    170 x 8 + 9 (168 x 8 + 2 x 6) + 598 + 676 = 14,838 cycles

and 14,609 after a row that leaves no beat behind. The frame bound follows
the beats that each row leaves to the next along the derivation's worst
path, on which rows 1 to 94 take 14,609 cycles each, row 0 11,372 and row
95 11,549, so a 96-row frame takes at most 1,396,358 cycles. Ninety-four
rows at the row bound of 14,838 would give about 1,418,100, which is also
within the limit. The bound is the same in every revision, so every
revision meets the limits of 14,843 cycles a row and 1,425,000 a frame on
any legal vector field, with the one exception of revision 2 below, whose
rows still keep the frame's limit. The margin is 5 cycles a row and 28,642
cycles a frame. Five cycles a row is very little. A change that adds one
cycle to a block, to the fill path or to the release can break the limit, so
every such change must be checked with ``model/row_bound.py`` first.

Revision 2 tests a candidate inside the window as revision 1 does. A row
after rows whose blocks all skip every candidate starts behind by the beats
of those rows, because such blocks take 9 cycles and wait for no beat, and
it takes at most 14,609 cycles plus the beats it starts behind. For the
same reason a block after a block that skips every candidate can wait
about 33 cycles, more than the 4 above, and the row still keeps its bound
because the skipping block took 9 cycles instead of about 80. With block
rows 0 to 2 at the ends of the range and small vectors below (phase 8), row
1 takes 1,530 cycles and row 2 22,099, together 23,629 of the 29,686 that
two rows may take, so such rows keep the frame's share.

Clocks and resets
-----------------

``core_clk`` (85.5 MHz, 11.695 ns) drives all core logic and the 20 clock
pins of the ten memories. It first enters the root gate ``u_root_gate``,
placed near the clock port, whose enable is the registered ``core_active``
(the shadow ``enable``, or a row or token still in the pipeline). The core
side of the configuration crossing and the ``core_active`` register run on
the ungated clock, so the block can wake up. The output queue, its
handshake register and the output credit hang from a second gate on the
ungated clock, ``u_queue_gate``, whose registered enable ``queue_active``
is ``core_active`` or a record in the queue. A record that the interpolator
does not take after enable is cleared then keeps only those few flops
clocked, and the root gate closes as soon as the row pipeline has drained. Leaf gates below the root take the stage valid bits, and
the gates of the sequencer and of the lanes' entry stage take the step
decision. The gate cell is ``sky130_fd_sc_hd__sdlclkp_4``, whose test enable
is driven by ``scan_en``, so every flop shifts in scan mode.

``cfg_clk`` (27 MHz, 37.037 ns) drives only the register file and the
register side of the crossing. It is asynchronous to ``core_clk``. In scan
mode ``u_cfg_clock_mux`` switches these flops to ``core_clk``, so that all
eight chains shift on one clock.

The two clocks meet only in the configuration crossing. Each direction is a
four-phase request and acknowledge, with the request synchronized by two
flops (``occ_sync``) and the data held in a register without reset that is
loaded when the request rises and stays unchanged until the acknowledge
returns. The data paths of the crossing are bounded to one core period in
the constraints, and nothing else crosses.

``core_rst_n`` and ``cfg_rst_n`` are asserted asynchronously and released
through ``occ_reset_sync`` in their own domain. ``scan_mode`` bypasses both
synchronizers, so that the resets are controllable in test.

Scan
----

The block has full scan in eight chains, balanced within 5%, which shift at
20 MHz on ``core_clk`` with ``scan_en`` high. The flops are swapped for scan
flops after the floorplan, and the chains are stitched by location after
global placement. No chain ends on the first stage of a synchronizer. The
``shift`` mode holds ``scan_mode`` and ``scan_en`` at 1 by case analysis,
and the ``func`` mode holds them at 0. The scan ports stand in the RTL from
the start, with ``scan_out`` tied low until the chains are stitched, so the
RTL, the netlist and the abstract always have the same ports.

Budgets
-------

Setup is signed off at the slow corner (ss, 1.60 V, 100 C) with a 5%
derate on cells and wires, and 10% on the SRAMs, which have only a typical
timing view. Hold is checked at the fast corner as well.

====================================================  ===========================================
Path                                                  Budget
====================================================  ===========================================
register to register, ``core_clk``                    11.695 - 0.35 uncertainty = 11.345 ns; less
                                                      the 5% derate, the scan flop's clock to
                                                      output (0.52 to 0.57 ns) and setup (about
                                                      0.45 ns): about 9.7 ns of logic and wire
SRAM read data to its register                        data comes about 0.48 ns after the falling
                                                      edge; derated by 10%, about 4.2 ns remain
fill inputs (4.7 ns outside)                          about 6.5 ns inside, to a register next to
                                                      the pin
``fill_*_ready`` (5.3 ns outside)                     driven straight from a register
``vec_*`` (5.9 ns both ways)                          captured in and driven from registers next
                                                      to the west pins
``rec_*`` (6.4 ns both ways)                          driven from the queue's registers next to the
                                                      east pins
register port (15 ns of 37.037 ns both ways)          about 21 ns inside
configuration crossing                                at most one core period, 11.695 ns, from the
                                                      holding register to the shadow register
hold-or-advance decision                              at least 1.0 ns of setup slack kept for the
                                                      revision that skips candidates
====================================================  ===========================================

The hold-or-advance decision is the only one-cycle loop of the design that
cannot be pipelined. The sequencer computes every comparison that it needs
one cycle ahead for both outcomes, step and hold, from registered counts, and
the registered decision selects one. The loop is then a select and the gate
enables of the sequencer's own registers and the lanes' entry stage.
