Floorplan
=========

The block is one flat level on sky130hd. Ten SRAM macros take 2.00 mm2 and
the standard cells take the rest of the core. Nine
``sky130_sram_1kbyte_1rw1r_32x256_8`` macros (479.78 x 397.5 um) hold the
three frame windows and one ``sky130_sram_2kbyte_1rw1r_32x512_8``
(683.1 x 416.54 um) holds the vector rows. Two rows of four window macros face
a central logic band with their read data, and the vector macro and the ninth
window macro sit at the two ends of that band. The scripts find every macro by
its master and name and derive every position from the core size, so a new
netlist gives a new outline without hand edits.

Each window macro has its write port on one long edge and its read data on
the other. Its read address is split over three edges: ``addr1[7:4]`` on the
write edge, ``addr1[3:1]`` and ``csb1`` on the right short edge, ``addr1[0]``
and ``clk1`` on the read-data edge. The write address and ``csb0`` sit on the
left short edge. The orientations below keep every read-address edge on a
channel or the central band, never on the core edge.

Outline
-------

Starting utilization is the standard-cell area of the scan netlist, taps and
fill left out, over the core area less the macros. The outline step
(``flow/outline.tcl``) reads the synthesized netlist, counts every flop as its
scan twin, and sizes the core so that utilization starts at the
specification's 46%::

    core area = macro area + cell area / 0.46

The width comes from the macro rows. A row is four window macros flush with
the west and east core edges, with three channels of 65 sites (29.90 um), so
the core is 4 x 479.78 + 3 x 29.90 = 2008.82 um wide. The height is the core
area over that width, rounded up to whole 2.72 um rows. The die adds 10.12 um
(22 sites) left and right and 10.88 um (four rows) top and bottom. That margin
carries the write-address wires of the outer macros, whose left short edges
face the core edge, and holds the pins.

The die must stay within 1.4:1 either way. With the width fixed by the rows,
this sets the least cell area that a row of four can take at 46%. Where the
cells come in below it, the step narrows the channels site by site down to
15 um, and where even that fails it stops and prints the figures below.

=====================================================  ==============
Figure (netlist of 25,059 cells, 5,503 flops)          Value
=====================================================  ==============
cell area after the scan swap                          0.3040 mm2
of which the scan swap adds                            0.0345 mm2
core area at 46%                                       2.662 mm2
core height at that area, rows of four                 1327.4 um
die aspect at that height                              1.50
least cell area for 1.4:1, 29.90 um channels           0.3991 mm2
least cell area for 1.4:1, 15 um channels              0.3405 mm2
widest channel that meets 1.4:1 with these cells       5 um
=====================================================  ==============

So the netlist is about a quarter short of the cell area that the plan's
arrangement needs at 46%, and the arrangement must change before the outline
is frozen. Rows of three window macros do not help. The core would be
1499 um wide and 1776 um tall, and the central band (901 um) would have to
hold the vector macro and three window macros, two stacked at each end, which
take 814 um of its height and leave 87 um for three gaps that each need two
10 um halos and rows for the write logic. Rows of three would need about
0.37 mm2 of cells before each gap had 40 um of rows, and from 0.34 mm2 on rows
of four already fit with channels of 15 um.
Channels of 5 um would meet the figures but leave no room to reach the pins on
the macros' short edges. The choice between a lower starting utilization and
another macro arrangement goes to the design review.

Until then, ``make place OCC_OUTLINE_RULE=aspect`` places the design on a
trial outline: full channels, and the core height that 1.4:1 allows. The
layout check then fails on the starting utilization, as it must.

=============================  ===========================
Trial outline                  Value
=============================  ===========================
core                           2008.82 x 1428.00 um
die                            2029.06 x 1449.76 um
die aspect                     1.400
starting utilization           35.0%, 35.6% after the
                               floorplan's tie cells and
                               first sizing
=============================  ===========================

Macros
------

Every SRAM top edge is moved to the nearest y that is 0.8 um above a multiple
of 6.9 um, where macro columns have routed well on sky130hd (edges 2.5 and
3.6 um above the grid overflowed). On the trial outline the rows stand at
these heights (die coordinates):

=========================  ======================================  =============  ============
Region                     Content, west to east                   Orientation    Bottom y, um
=========================  ======================================  =============  ============
north band, 37.38 um       fill registers and north write logic
north row                  previous frame banks 0 to 2,            MX, MX, MX,    1004.00
                           current frame bank 0                    R180
central band, 554.70 um    vector macro (inset 40.02 um),          R0             515.76
                           current frame bank 2 (inset 40.02 um)   MY             527.90
south row                  next frame banks 0 to 2,                R0, R0, R0,    51.80
                           current frame bank 1                    MY
south band, 40.92 um       south write logic, register port,
                           clocks, resets and scan
=========================  ======================================  =============  ============

The north row reads south and the south row reads north, both into the
central band. The eastern macro of each row is turned (R180 north, MY south)
so that its read-address edge faces a channel. The two central macros are set
40.02 um in from the core edge, so that their outer short edges keep a strip
of tapped rows for the vector input registers and the output queue.

Every macro has a 10 um halo in which no row is kept. The rows in each
channel get a soft placement blockage, so that global placement leaves them
to repair buffers. The channels are 29.90 um wide, which leaves rows of
9.9 um between the halos, each with its own tap.

Pins
----

=====  ==============================================  ==========================================
Edge   Ports                                           Span
=====  ==============================================  ==========================================
north  ``fill_prev_*``                                 above the three previous-frame macros
north  ``fill_next_*``                                 middle of the first to middle of the third
                                                       macro, over the two western channels
north  ``fill_cur_*``                                  above the eastern macro
west   ``vec_*``                                       from 20 um below to 60 um above the
                                                       vector macro's bottom edge
east   ``rec_*``                                       the central band
south  ``csr_*``                                       30% to 47% of the core width
south  clocks, resets, ``scan_mode``, ``scan_en``      48% to 52%, ``core_clk`` near the middle
south  ``scan_in[i]``, ``scan_out[i]``                 10% to 20% and 80% to 90% of eighth ``i``
=====  ==============================================  ==========================================

Pins sit on met2 on the north and south edges and on met3 on the west and
east edges, each group spread evenly over its span in bit order. The next
frame's beats cross both macro rows to reach the south row's write edge, so
their pins straddle two channels. With all of them above the third macro, the
channel beside it asked for 175% of what detailed routing can fill, against
156% at the worst spot once they were spread.

Power grid
----------

The core grid has met1 rails, met4 straps of 1.6 um every 27.6 um and met5
straps of 1.6 um every 27.2 um. The met5 straps are the block's supply pins.
Over each SRAM the met5 straps drop onto the macro's met4 ring, and the SRAM
pins ``vccd1`` and ``vssd1`` join ``VDD`` and ``VSS``. Signals route on met1
to met5.

Scan
----

Every flop is swapped for its scan twin after the floorplan, with its scan
enable on ``scan_en``. After global placement the core is cut into eight
stripes of equal flop count, and each chain walks four columns of its stripe
up, down, up and down, from ``scan_in[i]`` to ``scan_out[i]``. A
synchronizer's first stage is always followed directly by its second stage,
so that no chain ends on it and its output reaches nothing else. The trial
placement has chains of 687 and 688 flops.

First placement
---------------

The trial outline was placed with the netlist above at 11.695 ns.
Timing-driven global placement kept about a fifth more cell area in buffers,
which it spread into the outer bands, so that many more nets crossed the
macro rows. The flow therefore places for wire length and repairs timing after
the clock tree.

=================================  ===================  ====================
Figure                             Timing-driven        Wire-length driven
=================================  ===================  ====================
setup WNS, slow corner             -1.16 ns             -1.29 ns
setup TNS, slow corner             -15.6 ns             -39.1 ns
utilization after placement        46.6%                39.6%
central band density               60.8%                57.0%
outer band density, north/south    59.0% / 55.7%        28.8% / 19.7%
global-route overflow              48,083               12,218
die above routing capacity         20.9%                4.8%
=================================  ===================  ====================

The figures are estimates from placement wires and ideal clocks, with the
SRAMs on their typical view. The worst path runs from ``fill_next_valid`` to
the next frame's fill pointer (``u_window_next.line_mod3``) through twelve
levels of logic and 1.3 mm of wire, where the input budget assumes a register
next to the pin. The tightest routing is in the channels, where the beats and
read addresses cross the macro rows.
