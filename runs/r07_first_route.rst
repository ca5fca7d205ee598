First route
===========

The placement of commit b7597c4 was taken through the clock tree, global
and detailed routing, filler cells and the GDS merge (``make gds``), and the
whole sign-off was run once on the result (``build/signoff_full``). The flow
from the floorplan to the GDS takes under three minutes on eight threads:
43 s for the clock tree and its repair, 22 s for global routing, 37 s for
detailed routing and 14 s for the GDS merge.

Clock tree
----------

The tree builder puts the SRAM clock pins on a tree of their own. We take
their 20 clock pins off the gated clock before the tree and join them to the
register tree afterwards, with delay to match the registers on each port
(``doc/floorplan.rst``, Clock tree). Each pin ends within 0.1 ns of its
registers at the slow corner. A first version placed a pin's delay buffers
beside the wrong macro edge, and the wire from the last buffer to the vector
macro's ``clk0`` ran 700 um on met5 and broke the antenna rule. It also gave
each buffer and its output net the same name, which Yosys refuses in the
final netlist, so the first sign-off run stopped in its netlist checks and
was cut short. Both are fixed.

Setup after the tree started at -4.48 ns, almost all of it at leaf-gate
enables. Such a gate is clocked about 1.4 ns before the registers behind the
other gates, so a long enable path, such as the one from
``u_match_error.top`` through the group sums into
``u_classifier.g_best[1].u_best_gate``, loses that much against its
estimate at placement::

    12.53 v _22797_/Y (sky130_fd_sc_hd__a21oi_1)
    17.28 ^ _22798_/Y (sky130_fd_sc_hd__o21ai_1)
    17.39 ^ u_classifier.g_best[1].u_best_gate.u_gate/GATE
    13.41 ^ u_classifier.g_best[1].u_best_gate.u_gate/CLK
    -5.62   slack (VIOLATED)

The repair after the tree closed it, at a price of about 5,800 buffers and
11,500 resized cells (1.4% of the area) and 860 hold buffers.

Global route
------------

With the reserves of the placement trial (45% on met1, 35% on met2 and 10%
above) the tree's database overflowed 6,588 tracks. Binned by region and
traced to their registers, the overflowing edges fell into four groups:

* channel 1-2 below the central band (1,402 tracks), with 78 nets of
  ``u_window_next.beat_data`` and 36 of ``fill_next_data``, both words of
  the next frame's beat, while channel 2-3 carried almost nothing,
* the strips between the macro rows and the central macros (3,057 tracks,
  horizontal), at 80 to 90% of their rows and mostly with short local nets,
* the east die margin (669 tracks), with the write addresses of the two
  eastern macros and the clock branch of ``u_window_cur.u_write_gate``,
* channel 1-2 above the central band (410 tracks).

The halos, die margins and channel rows hold no logic, so they now keep the
upper layers' 10% on met1 and met2 as well, and the bands keep the
platform's 20%. The next frame's beat registers are kept below their own
channels. After the repair that follows the tree, the placement is improved
once more for room for routes.

==================================================  ==============
Global route of the tree's database                 Overflow
==================================================  ==============
45/35/10% reserve everywhere                        6,588
10% in halos, margins and channel rows              3,397
bands at 20%, channel rows open                     1,116
beat registers below their channels                 230 (trial)
the same in the flow, with its timing-driven route  477 to 888
==================================================  ==============

The trial routes read no timing, and the flow's route does. Two other ideas
were tried and dropped. Moving the 145 registers on ``cfg_clk`` into the
south band beside the register port made the south band and channel 0-1
overflow 4,225 tracks, because the register file's outputs fan out to the
whole core. A density limit on the strips is a hard blockage for the
detailed placer, which then failed on the taps beneath it.

The flow's global route still ends some 500 tracks over the reserve, every
one on an edge with free tracks. That is short of the rule of starting
detailed routing with none. We went on because every edge had free tracks,
and the detailed router cleared the design in nine rounds each time (4,921,
1,537, 747, 333, 192, 6, 6, 6, 0 violations on the current layout). The
trial route of the placed design (``make congestion``) now ends at 566
tracks, against 4,294 before, with its tightest spot (122%) in the east die
margin beside the south row's eastern macro.

Sign-off
--------

The first whole run took 22 minutes and ended ``SIGNOFF FAIL``, with 27
checks passed. Timing, clocks, crossings, equivalence, gate simulation,
routing, antennas, grid, drop, power, DRC and LVS all passed::

    FAIL  structure    4 of 6 items passed
          fail constant_output: 19 constant outputs not listed under [[allow]]
          fail unread_input: 19 unread inputs not listed under [[allow]]
    FAIL  electrical   16 of 19 items passed
          fail slew/func/ss_100C_1v60: 39 pins over; worst load_slew2450/A 0.7301 ns (at most 0.5)
          fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[3]
    ERROR record       runs/signoff.csv has no row for occ

The constant outputs are bits of ``csr_rdata``, and the unread inputs are
``csr_addr[1:0]`` and ``csr_wdata[31:15]``, which the register port does not
use. The worst slews were the write-address wires of the eastern macros
along the east die margin, whose detailed routes came out up to 46% slower
than the repair's estimate. ``scan_in[3]`` had no port buffer, because a
scan input reaches nothing before the stitch and placement buffers only
ports with loads.

Three fixes followed: the stitch now puts a buffer on a scan input that has
none, and the repair on the global routes aims 30% below the slew limit and
10% below the capacitance limits (a check in between, with the slew margin
alone, left 11 slews and one SRAM output 0.4% over its capacitance limit).
The second whole run, on the current layout, took 25 minutes and ended
``SIGNOFF FAIL`` with 26 checks passed. ``electrical`` now passes, and two
checks that had passed before fail::

    FAIL  antenna      0 of 1 items passed
          fail nets: 1 nets break an antenna rule: net8004 on via4 at
          u_window_next.u_bank0.u_macro/csb0 (ratio 10.67, at most 6.00)
    FAIL  clocks       11 of 13 items passed
          fail slew/func/tt_025C_1v80: 155.33 ps (at most 150),
          u_classifier.context_slot0[10]$_DFF_P_/CLK; 7 of 6819 pins over

Any net that reaches an SRAM input over met5 breaks the via4 rule, since one
via4 cut has 10.67 times the gate area that the run-time LEF gives the pin.
The router took met5 for one such net, and no row lies near enough to the
pin for a diode. The tree builder aims at about 196 ps of clock slew at the
slow corner, which is 142 to 155 ps at the typical one, so the limit of
150 ps is met or missed by chance.

==========================================  ====================  ====================  ====================
Figure                                      Placed (r06)          First layout          Current layout
==========================================  ====================  ====================  ====================
setup WNS, slow corner                      +0.64 ns              +0.69 ns              +0.79 ns
hold WNS, fast corner                       -0.53 ns              +0.11 ns              +0.10 ns
hold WNS, slow corner                       not timed             +0.08 ns              +0.06 ns
TNS                                         0.0                   0.0                   0.0
global-route overflow                       4,294 (trial)         888                   477
detailed-route violations                   n/a                   0                     0
DRC markers (sign-off deck)                 n/a                   0                     0
antenna violations                          n/a                   0                     1
pins over the slew limit, slow corner       n/a                   39                    0
clock slew at registers, typical            n/a                   142.6 ps              155.3 ps
cell area, no tap, decap or filler          346,272 um2           449,529 um2           441,916 um2
==========================================  ====================  ====================  ====================

The routed figures are sign-off's, from its own extraction, in the
functional mode. Every figure on a path through an SRAM is an estimate,
since the SRAMs have a typical timing view only. The metal density rules
were not checked, and the layout has no metal fill.
