Cases of the second review, after the RTL freeze
================================================

A second review of the plan worked five cases through it (DR14 to DR18 in
``doc/design_review.rst``). Three failed on the frozen RTL and were fixed
at their causes, in the specification and the reference model first
(commit 54b306a) and then in the RTL (commit 4234a67). Two were already
handled. A sixth fault, in the register copy after a core reset, was found
by the new reset tests and fixed too (commit d64dd1b). Each case has a
directed test that was seen to fail on a scratch copy of the RTL with the
old behaviour (testbench README, "Checks seen to fail").

Streams locked to different frames (DR14)
-----------------------------------------

Each stream took its own first-of-frame marker. A core reset or a cleared
enable that came after some streams had taken the new frame's marker, and
before the others had, left the first group dropping that whole frame
while the others took it, and from then on every frame paired the wrong
luma with the wrong vectors. The streams now wait at every frame start,
drop a transfer only after seeing it offered without ``first``, and take
the four markers in one cycle once all four are held (interface, "Marker
wait"). A frame start costs one cycle more. With each stream releasing its
own marker again, 11 of the 13 new reset points of ``core_reset`` and all 8
clear points of ``enable`` fail.

Fast pans and the newest strip (DR16)
-------------------------------------

The strip for block ``c + 1`` could only enter after block ``c``'s token, so
a pan whose reads reach the newest strip of a frame waited about 13 cycles
in every block. The strip now enters as soon as none of block ``c``'s
remaining candidates reads the oldest strip of that frame (interface, "Fill
streams"). Row figures of the reference model for a 170 x 3 frame with
vectors of about 16 pixels a frame at phase 8, against 14,843:

=========================  ==========  ==========
Row                        before      after
=========================  ==========  ==========
pan to the left            16,212      13,914
pan to the right           13,821      13,817
small vectors              13,774      13,770
=========================  ==========  ==========

The ``workload`` run of the testbench now holds two such pan frames and
prints ``row_cycles_pan_right`` 13,818 and ``row_cycles_pan_left`` 13,912 on
the RTL; without the early release the left pan takes 16,111 cycles a row
there and the run fails its row budget.

Record waiting with enable cleared (DR17)
-----------------------------------------

The root clock gate stayed open while a record waited in the output queue,
so an interpolator that holds ``rec_ready`` low in game mode kept the core's
whole clock tree running. The queue, its handshake register and the output
credit now run behind ``u_queue_gate`` on the ungated clock, and the root
gate closes once the row pipeline has drained. The ``enable`` run holds two
records for 5,000 cycles after a clear, reads ``STATUS`` three times during
the wait and checks that each record is taken exactly once. The idle-power
run (``tb/occ_idle_tb.sv``) now measures that state, with a record waiting
through the window. On the RTL before the change it fails with ``STATUS``
0x00000002 (core still active).

Handled cases (DR15, DR18)
--------------------------

A read 12 pixels to the right whose last pixel lies in a strip that the
reader has not yet written waits, because every read compares its own
highest strip with the written count. The ``frame_edges`` run holds such a
read behind a 100-cycle pause of the reader (60 cycles of wait in the base
revision; the second revision's case, where block ``c + 1`` skips every
candidate, is built for that revision). A configuration reset alone in
mid-frame leaves the core running on its shadow values, and the end of the
reset starts no copy; the ``config_reset`` run already showed every part of
it.

Register copy after a core reset
--------------------------------

A new ``core_reset`` case wrote the next run's registers during a core
reset, with ``enable`` still set. The first frame of the new run used the
values from before the writes, although the last write was acknowledged
over 120 core cycles before its cycle 0: the copy that answers the core's
resend request had loaded its holding register when the reset began. The
core side now answers the first copy after a core reset without taking it,
and the register side sends its values again, loaded after the release
(interface, "Resets"). The case passes on the RTL and fails on a copy
without the change.
