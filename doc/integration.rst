Integration notes
=================

``occ`` is one hard block with ten SRAM macros inside. It has no pads and no
level shifters and runs from one supply pair (``vccd1`` and ``vssd1``, which
the macros share). Its outline, pin sides and grid are fixed at RTL freeze.

Revisions
---------

The block is delivered in three revisions with the same outline, pins,
power grid, macros and clock tree. The second and third each differ from
the first in one rule. Where a candidate vector would read outside the
window, the first revision clamps the read to the window edge and the
second skips that candidate, so a block then takes 9 cycles less per
skipped candidate and its record counts only the candidates tested. The
third labels every sub-block of a block that tests fewer than two
candidates normal, with bidirectional fetch. The second revision is an ECO
on the first one's routed layout, and the third a change of its metal
alone, made on the spare cells that the first revision carries
(ECO revisions). The chip selects a revision by taking that revision's
hand-off views, built by ``make handoff``, ``make handoff_rev2`` and ``make
handoff_rev3``. Software can tell them apart by the revision byte of
``IDENTITY`` (bits 15:8), which reads 1, 2 or 3, and needs no other change.

What the top sees of the difference is small. The mean ``core_clk``
arrival at the registers is 3.569 ns at the slow corner in the first
revision, 3.580 ns in the second and 3.571 ns in the third (release run
r31); each revision's timing models carry its own. The first revision of
release 1.4 has eight scan chains of 1,000 and 1,001 flops (release run
r54); the layouts of release 1.3.3 had 830 and 831, and the second
revision's 10 new flops sit in the existing chains, so a test program takes
each chain's length from that revision's netlist. In the second revision a block whose first
candidate inside the window is a later slot starts its rows up to three
cycles late (interface, "Sequencer"), which only the sequencer's timing
shows. No revision is signed off; the README's release section lists the
open rows of each.

Placement in the chip
---------------------

Pins are placed by interface on four sides, so that the block can sit
between its neighbours without crossing wires:

=====================================  =====  ==========================================
Interface                              Side   Neighbour
=====================================  =====  ==========================================
``fill_prev_*``, ``fill_cur_*``,       north  frame-store reader (adjacent)
``fill_next_*``
``vec_*``                              west   motion estimator
``rec_*``                              east   interpolator (across the die)
``csr_*``, clocks, resets, scan        south  register bus, clock and test controller
=====================================  =====  ==========================================

Signals route on met1 to met5 inside the block. Power enters on the met4
and met5 straps of the block's grid, which the chip's grid joins from above.
The limit on the static drop inside the block is 3% per rail, with 5 mW for
each window macro and 2 mW for the vector macro. Since the drops of the two
levels add, the chip's own grid must stay within the remainder of its budget
at the block's pins.

Clocks and resets
-----------------

``core_clk`` runs at 85.5 MHz and ``cfg_clk`` at 27 MHz,
asynchronous to it. Both enter on the south edge and are buffered inside
the block. The mean clock arrival at the registers is about 3.4 ns at the
slow corner and 1.2 ns at the fast corner for ``core_clk``, and 1.4 ns and
0.56 ns for ``cfg_clk``. The timing models carry that latency, and the
port budgets count from it, not from the clock pin. The block's timing
views assume the port budgets of the specification (section "Budgets"):
the reader must launch the fill inputs
within 4.7 ns of the clock and capture ``fill_*_ready`` within 5.3 ns, the
estimator 5.9 ns both ways, the interpolator 6.4 ns both ways, and the
register bus 15 ns both ways.

Both resets may be asserted at any time and released asynchronously; each is
synchronized inside. A core reset alone loses the frame in progress and the
record that was waiting, and the block then asks the register side for its
values again, so software needs to do nothing. A configuration reset alone
returns the registers to their reset values, while the core keeps running on
the values that it has until the next write. Software that resets the
register side must therefore write every register again, ``CONTROL`` last.

Software
--------

Program ``PHASE``, ``GEOMETRY`` and the thresholds first and ``CONTROL``
last. A write reaches the core within about 30 core cycles, and values other
than ``enable`` take effect at the next frame start, so a change in the
middle of a frame never splits a frame. ``STATUS`` shows a copy pending and
the frame count. Clearing ``enable`` stops the block at once, even with the
reader stopped in the middle of a frame (game mode and 60 Hz pass-through),
and the root clock gate then closes.

Throughput
----------

With every input offered and the output always ready, an interior block
row of ordinary motion takes about 13,770 cycles and a 170 x 96 frame about
1.32 M cycles. No vector field takes longer than 1,396,358 cycles for a
frame in any revision, or 14,838 cycles for a block row, apart from the
rows of the second revision below (specification, "Throughput"). That is
within the 1,425,000 cycles a frame and 14,843 a row that 60 interpolated
frames a second allow, but the margin is only 28,642 cycles (about
0.33 ms) a frame and 5 cycles a row. The bound assumes that the reader and
the estimator always offer and that the interpolator is always ready, so
any stall that they add comes out of that margin.

In the second revision a block row after rows whose blocks skip every
candidate can take longer than 14,843 cycles while the fill streams catch
up, but such rows together stay within their share of the frame.

Estimates
---------

The SRAM macros have a typical timing view only, which the constraints
derate by 10% each way at the slow and fast corners, and their power is
what their Liberty view and the specification's figures give. Every
timing figure on a path through a macro, the power and the IR drop are
therefore estimates.

Test
----

With ``scan_mode`` high both reset synchronizers are bypassed and the
configuration flops are clocked by ``core_clk``. With ``scan_en`` high the
eight chains (``scan_in[i]`` to ``scan_out[i]``) shift at up to 20 MHz. Every
clock gate is open while ``scan_en`` is high.
