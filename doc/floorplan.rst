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
channel or the central band, never on the core edge. The macros block met1 to
met4 over their whole area, so a signal can cross a macro row only in a
channel between two macros, and the central band only beside its two macros.

Outline
-------

Starting utilization is the standard-cell area of the scan netlist, taps and
fill left out, over the core area less the macros. The specification asks for
46% and for a die of at most 1.4:1.

The width comes from the macro rows. A row is four window macros flush with
the west and east core edges, with three channels of 87 sites (40.02 um), so
the core is 4 x 479.78 + 3 x 40.02 = 2039.18 um wide. The die adds 10.12 um
(22 sites) left and right and 10.88 um (four rows) top and bottom. That margin
carries the write-address wires of the outer macros, whose left short edges
face the core edge, and holds the pins.

At 46% the core area would be::

    core area = macro area + cell area / 0.46

and the height that area over the row width. For the netlist of commit
38ef5d9 (25,843 cells, 6,177 flops, 0.3232 mm2 of cells after the scan swap)
that is a core 1327.36 um high and a die of 1.53:1. The die reaches 1.4:1 at
46% only from 0.439 mm2 of cells, and even with 15 um channels, which leave
no room to reach the pins on the macros' short edges, only from 0.341 mm2.
Rows of three window macros fit no better, because the central band would
then have to hold the vector macro and three window macros stacked two high
at its ends.

We keep the arrangement, because it is the one that the data flow wants, and
size the core by the rows of four at 1.4:1, as the design review decided
(DR13). The outline step
(``flow/outline.tcl``, rule ``aspect``, the default) takes the core width from
the rows and the least height that the aspect limit allows, rounded up to whole
2.72 um rows. Should the cells ever exceed what 46% allows in that core, it
takes the height from the utilization instead. The starting utilization then
stands below the specification's, and ``signoff/pending`` lists it. The step
prints how far it is from 46%, and the layout check reports it as open.
No logic is added to reach a size. The rule ``utilization`` sizes the core by
46% instead and stops, with the figures above, where no channel width meets
the aspect limit.

=====================================================  ====================
Outline (netlist of commit 38ef5d9)                    Value
=====================================================  ====================
core                                                   2039.18 x 1449.76 um
die                                                    2059.42 x 1471.52 um
die aspect                                             1.400
die area                                               3.030 mm2
cell area after the scan swap                          0.3232 mm2
of which the scan swap adds                            0.0388 mm2
starting utilization                                   33.8%
short of the specification's 46%                       12.2 points
cell area that would start at 46%                      0.439 mm2
=====================================================  ====================

The layout check counts the tie cells that the floorplan adds as well, and
reads 34.4% on the same netlist.

The channels were 29.90 um at first, which gave a die of 2029.06 x
1449.76 um and 37.2% with the same netlist. They were widened to 40.02 um
because every signal that crosses a macro row takes one of them, and at
global route the wider channels roughly halved the overflow (see
Congestion). That costs 3% of die area and 3.4 points of starting
utilization.

Macros
------

Every SRAM top edge is moved to the nearest y that is 0.8 um above a multiple
of 6.9 um, where macro columns have routed well on sky130hd (edges 2.5 and
3.6 um above the grid overflowed). The rows stand at these heights (die
coordinates):

=========================  ======================================  =============  ============
Region                     Content, west to east                   Orientation    Bottom y, um
=========================  ======================================  =============  ============
north band, 38.44 um       fill registers and north write logic
north row                  previous frame banks 0 to 2,            MX, MX, MX,    1024.70
                           current frame bank 0                    R180
central band, 575.40 um    vector macro (inset 40.02 um),          R0             529.56
                           current frame bank 2 (inset 130.18 um)  MY             541.70
south row                  next frame banks 0 to 2,                R0, R0, R0,    51.80
                           current frame bank 1                    MY
south band, 40.92 um       south write logic, register port,
                           clocks, resets and scan
=========================  ======================================  =============  ============

The north row reads south and the south row reads north, both into the
central band. The eastern macro of each row is turned (R180 north, MY south)
so that its read-address edge faces a channel. The vector macro is set
40.02 um in from the west core edge, so that its outer short edge keeps a
strip of tapped rows for the vector input registers. The ninth window macro
is set 130.18 um in from the east core edge. Its strip holds the output
queue, its clock tree and the record's buffers, and the read data of the two
other current-frame banks, which leave the north and south rows next to it,
passes the macro there on its way to the current frame's lane. At 69.92 um
that strip was the worst area of the global route. The macro's west edge
then stands 80 um west of channel 2-3, whose traffic passes it there; at
190 um that detour ran into the central logic, so 130 um is the balance
(``runs/r22_present_congestion.rst``).

Every macro has a 10 um halo in which no row is kept. The rows in each
channel get a soft placement blockage, so that global placement leaves them
to repair buffers, and so does the mouth of each channel in the central
band, one channel wide and 50 um deep, where the crossing nets turn.

The vector macro closes channel 0-1 in the central band, so only channels
1-2 and 2-3 run straight across the die, and they carry both fill streams
that cross the north row. Channel 0-1 is therefore 20.24 um wide, enough
for the pins of its two short edges and the register port below it, and
channels 1-2 and 2-3 share the rest of the 120.06 um at 49.68 and
50.14 um. With three 40.02 um channels the north row was crossed by 8, 73
and 110 nets in channels 0-1, 1-2 and 2-3, and channel 2-3 was the second
worst area of the global route.

Pins
----

Pins sit on met2 on the north and south edges and on met3 on the west and
east edges, each group spread evenly over its span in bit order. The spans
follow the data flow. Only two paths run straight from the north edge to the
south edge: channel 1-2, and channel 2-3, which passes just west of the ninth
macro. Channel 0-1 ends on the vector macro in the central band. The
previous frame writes the north row, so its pins sit to the west of the first
path. The next frame writes the south row, so its beats cross the whole die,
the low word over the first path and the high word over the second. The
current frame's pins follow east of the second path, and its beats take that
path down to its south bank and to the write edge of the ninth macro.

=====  ==================================================  ==========================================
Edge   Ports                                               Span
=====  ==================================================  ==========================================
north  ``fill_prev_*``                                     west core edge to 200 um short of the
                                                           middle of channel 1-2
north  ``fill_next_valid``, ``fill_next_first``,           200 um west to 100 um east of the middle
       ``fill_next_data[31:0]``                            of channel 1-2
north  ``fill_next_data[63:32]``, ``fill_next_ready``      200 um to 50 um west of the middle of
                                                           channel 2-3
north  ``fill_cur_*``                                      45 um west to 300 um east of the middle
                                                           of channel 2-3
west   ``vec_*``                                           from 20 um below to 60 um above the
                                                           vector macro's bottom edge
east   ``rec_valid``, ``rec_data[63:0]``                   central band bottom to 40 um above the
                                                           ninth macro's bottom edge
east   ``rec_data[127:64]``, ``rec_ready``                 40 um below the ninth macro's top edge to
                                                           the central band top
south  ``csr_*``                                           120 um either side of the middle of
                                                           channel 0-1
south  clocks, resets, ``scan_mode``, ``scan_en``          48% to 52%, ``core_clk`` near the middle
south  ``scan_in[i]``, ``scan_out[i]``                     10% to 20% and 80% to 90% of eighth ``i``
=====  ==================================================  ==========================================

The output record leaves in two halves, level with the strips below and above
the ninth macro, so that it passes the macro on both sides and leaves the
macro's east strip to the current frame's read data. The register port sits
under channel 0-1, which no fill stream takes, so that the traffic between the
register file and the core does not share channel 1-2 with the next frame's
beats.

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
so that no chain ends on it and its output reaches nothing else. The last
flop of a chain has no reset, so it reaches ``scan_out[i]`` through an AND
gate with ``scan_mode`` and the port buffer. The port is then low in
functional use, from the first cycle on. The netlist of commit 38ef5d9 has
chains of 772 and 773 flops, the frozen one 852 and 853.

Placement
---------

Global placement is driven by wire length, at a target density of 0.82,
with the north and south bands held at most 40% dense. Timing-driven
placement kept about a fifth more cell area in buffers, which it spread
into the outer bands, so that many more nets crossed the macro rows. The
flow therefore places for wire length and repairs timing after the clock
tree. The windows' tables of group places bring the cells to about 63% of
the rows. At a uniform 0.70 the placer then spreads the central band's
logic into the outer bands, where 439 nets crossed the north macro row
(about 145 without the tables) and global routing ended 28,597 tracks
over. At 0.86 the central band itself is too dense, and the routed layout
missed setup by 2.72 ns on detoured wires. The bands' density limit keeps
the central logic together at 0.82, and global routing ends 2,966 tracks
over (runs r53 and r54). Like the strip's limit below, it holds during
global placement only.

The strip between the vector macro and the south macro row is the opposite
case. Its rows take the logic that meets the read data of next-frame banks
0 and 1 and of the vector macro, and every wire of that logic runs along
the strip to the band. With the RTL of release 1.3.1 the repairs filled
them: in runs r41 and r43 they held cells over 85 to 110% of their area
(2,104 logic cells, 1,175 repair buffers and 411 of the 1,219 hold cells),
and every miss of the first revision lay there, a setup path to
``vec_ready``, 11 pins over the slew limit, two SRAM outputs over their
capacitance limit and one contact too long. So the global placement keeps
that strip (core's west edge to 10 um past the vector macro, between the
two halos) at most half dense, by a blockage with a density limit
(``OCC_STRIP_DENSITY``, ``flow/place_regions.tcl``). The legalizer would
take that blockage for a hard one and fail on the taps under it, so the
hook after global placement removes it (``flow/scan_stitch.tcl``). In run
r44 the repair after routing then found 17 pins near a limit instead of
102, and the first revision's slack, clocks and electrical checks passed.

The next frame's 64-bit beat must cross both macro rows to reach the south
row. Left alone, global placement put all 64 beat registers near the middle
of the three banks that they feed, so both words went down channel 1-2, and
that channel overflowed by about 800 tracks below the central band while
channel 2-3 stayed nearly empty. Each word's registers are therefore kept in
a region of the south band, 160 um wide, below its own channel
(``flow/place_regions.tcl``): the low word below channel 1-2 and the high
word below channel 2-3. The wire from a pin to its register then runs down
that channel, and the register feeds the three write registers along the
south band.

Clock tree
----------

``core_clk`` enters the block on the south edge, near the middle. The root
gate ``u_root_gate`` and the ``core_active`` register that drives its enable
are placed beside the pin before the tree is built, so that the ungated
clock is a short stub and the gated trunk starts at the port. Global
placement had pulled the gate 500 um away, towards the centre of its 565
loads, and the placement improvement after the repair did the same again,
so the gate is fixed on its site next to the pin. The leaf gates stay where
global placement put them, beside the registers that they clock. The output
queue's gate ``u_queue_gate`` also hangs from the ungated clock, because it
must run while the root gate is shut, and it stays in the east strip beside
the queue, so the ungated net has two long branches: the stub to the root
gate and the run to the queue.

Since release 1.3 every SRAM port clock has its own gate in the SRAM
wrapper (``doc/microarchitecture.rst``, "Power"). The port gate is a sink of
the root gate's tree, like a leaf gate, and its output drives the macro pin
alone, so the gate and the pin sit one gate deep, as the registers on the
port do behind their leaf gates. After the tree is built
(``flow/clock_tree_repair.tcl``), ``clkbuf_4`` cells are added on the gate's
output just outside the macro halo, one at a time, until the pin's arrival
at the slow corner is within 0.1 ns of the mean arrival at the registers on
its port (those that drive its address, data and selects, or take its read
data). In release 1.3 that took up to two buffers a pin, 8 in all, and the
gated pins arrive from 0.10 ns before to 0.15 ns after their port registers
at the slow corner (placement estimate). Hold at the macro pins is judged
by sign-off at the fast corner, and ``make clock_report`` gives its worst
at the macros' data, address and select pins: +0.146 ns at
``u_window_prev.u_bank1.u_macro/din0[16]`` in all three revisions of
release 1.3 (run r35), over 502 timed pins; the other 50 (``web0`` and
``wmask0``) are held by tie cells.

Before release 1.3 the tree builder put the ungated macro pins on a tree of
their own, which would clock the macros long before the registers that
drive their address and data. Such a pin is still taken off the clock
before the tree is built (``flow/clock_tree.tcl``) and hung on the nearest
net of the tree below the root gate that leaves room for delay, behind a
``clkbuf_16`` next to that net's driver, before the same delay buffers. In
release 1.2 that took two to eight buffers a pin, 92 in all.

Sign-off limits the clock slew at register pins to 150 ps at the typical
corner, while the tree builder works at the slow corner, where the same edge
is about 1.29 times as slow. The hook before the tree therefore sets a
clock-path transition limit of 0.22 ns on ``core_clk``, so that the leaves
aim at 169 ps at the slow corner (about 131 ps typical). With the libraries'
own limits they reached 196 ps, and tighter limits cost more clock buffers
and more global-route overflow (``runs/r08_antenna_clock_slew.rst``).

Three things set the depth of the tree. Most registers sit behind two
gates, the root gate and a leaf gate, and each gate takes about 0.4 ns at
the slow corner. The root gate's net reaches some 565 sinks, the leaf gates
and the registers without a leaf gate, all over the die, which takes eight
to twelve levels of buffers at the 0.22 ns slew aim. The registers without
a leaf gate are then balanced against the gated ones with delay cells, 328
of the 1,153 tree cells, each driving one load. Most registers are
therefore 14 to 16 cells from the port, and the latency is about 3.2 ns at the slow
corner (``runs/r22_present_congestion.rst``). Each of these serves the
skew that hold, the port budgets and the SRAM alignment rest on. A tree of
``clkbuf_8`` and ``clkbuf_16`` alone had 20 levels and 1,210 cells, and more
overflow, so the builder keeps its own choice of cells.

The configuration registers sit behind the scan clock mux
``u_cfg_clock_mux``. The tree builder reaches them through the mux's
``core_clk`` input and builds their branch as part of the ``core_clk`` tree,
so ``cfg_clk`` uses the same buffers from the mux on.

The port budgets count from the mean clock arrival at the registers, so the
hook after the tree reads the SDC again with ``clock_tree_built`` set, and
only then repairs setup and hold, at both corners, with margins of 0.05 ns
for setup and 0.15 ns for hold.

The figures below are those of the current layout, from the tree builder's
estimate and from the sign-off timing with extracted parasitics:

==========================================  =================================
Clock tree (r08 layout)                     Value
==========================================  =================================
clock buffers and inverters                 1,042, 18 levels
register latency, slow corner, estimate     3.06 to 3.25 ns (191 ps skew)
mean register clock arrival, sign-off       3.43 ns slow, 1.24 ns fast
port registers, furthest from the mean      0.27 ns slow (limit 0.5 ns)
largest register clock slew                 173 ps slow (estimate), 120 ps
                                            typical
SRAM clock pins, slow corner                3.15 to 3.49 ns, each within
                                            0.1 ns of its port registers
SRAM clock pins, fast corner                1.05 to 1.21 ns
mean ``cfg_clk`` register arrival           1.32 ns slow, 0.50 ns fast
==========================================  =================================

Routing
-------

Global routing keeps a share of each layer's tracks in reserve for the
detailed router. Among the dense cells of the three bands that is 20% on
met1 and met2, the platform's own value, and 10% on the layers above. The
halos, the die margins and the channel rows hold no logic (the channel rows
carry only taps and repair buffers, 4 to 18% of their area), so they keep
10% on every layer (``flow/global_route.tcl``). These are also the
places where every net that crosses a macro row must run. The bands get
their extra reserve on met1 and met2 as region cuts on top of the layers'
own.

After the repair that follows the tree, the placement is improved once more
for wire length and room for routes. The global route then runs up to 100
rounds, and the repair on its parasitics aims 15% below the slew limit and
10% below the capacitance limits. Their buffers land in the congested band
and channels, and with the 30% and 20% of the placement the RTL of release
1.3.1 drew 3,100 of them and the route failed (run r36). The timing repair
that follows adds inverter pairs on long paths without that margin.

Through these repairs every cell on a clock net is held in place, and the
antenna step frees them again (``flow/global_route.tcl``,
``flow/antennas.tcl``). The placement after each repair otherwise moved
clock cells in the full channel between the vector macro and the south
macro row, and the incremental route then took their nets round the
congestion: in run r39 the net of the vector rows' clock branch went from
800 um of guides in the first route to a path round by the die's south
edge, and the branch's port registers came 1.06 ns late. The first guides
of every clock net are saved, and the antenna step reports any clock net
whose guides grow past them (none on the tree of run r39, run r41).
Antennas are then repaired on the global routes with a margin of 30% below the ratios of
the rules, which adds diodes and repeaters on long nets. The design and hold
repairs therefore run once more after both, in an incremental global route
(``flow/antennas.tcl``), with a capacitance margin of 20%, which also covers
the slow corner's maximum RC. The detailed router cures what antennas are
left, with cells of its own where bridges do not serve.

The SRAM views give an input pin so little gate area that a single via4 cut
breaks the antenna rule, and the halo leaves no row near a pin for a diode.
Every net that ends on an SRAM input (571 nets, clock pins included) is
therefore kept to met1 to met4, by a per-net layer range set before global
routing (``flow/global_route.tcl``). Buffers added on such a net later take
the range over.
Decoupling cells go in before detailed routing, so that they never come
near a finished wire: 50 pF of gate capacitance where the grid analysis
finds the largest drop (a ``decap_12`` carries about 56 fF, from the 6.7 um2
of gate of its two devices). Filler cells take the rest of the rows after
detailed routing.

The merged GDS has the block's pin shapes on datatype 16 only.
``flow/gds_pins.py`` copies the top cell's pin shapes onto the drawing
datatype 20 of their metal, so that the checks see the wires reach them.
``flow/gds_holes.py`` then fills every metal hole below the kit's least hole
area (0.14 um2 on met1, met2 and met5, 0.2 um2 on met3 and met4). The router
does not check these rules, and a net that doubles back beside its own via
landing can enclose such a hole. A hole lies inside one net's metal, so the
fill joins nothing (``build/occ/flow/occ.gds``).

Repair after routing
--------------------

The margins above are judged on estimates, and each layout still left a pin
or two over the slew limit once sign-off had extracted the detailed routes,
each time on another long net. So the routed layout gets one more repair
(``flow/route_repair.tcl``, ``make route_repair``), on the parasitics that
sign-off extracts from it at the slow and the fast corner. The stage lists
every pin within 10% of its slew or capacitance limit, and every fanout
miss, and mends the nets one at a time:

* A driver that misses takes a stronger cell of its family, where the sites
  beside it are free, as long as the extracted wires then clear the margin
  and its own inputs come no nearer their limits.
* Otherwise the net gets a buffer on its wire, next to the driver where the
  driver misses, or halfway to the worst load where only loads miss, since
  the wire is then too long for any driver. The buffer is the weakest of
  the buffer family that is stronger than the driver.
* Clock nets are reported and left to the tree.

Every new or wider cell goes into sites that are free once the fillers are
out, and no other cell moves. A buffer's place is sought along the route,
within a quarter of the route's length of the wanted point and within a
tenth of that length (at least two rows) of the wire. A net with no such
place, such as a driver in a full row, is left as it is and reported. The
nets of the changed cells lose their wires and are routed again, and the
layout is filled and written as the flow variant ``repair``, which
sign-off, the GDS and the hand-off views read.

The margins of the repair on the global routes stay at 30% for slew and
20% for capacitance, although the stage would take most of their misses.
At 10% the stage mended every miss, but the layout lost 0.18 ns of setup
slack and 0.30 ns on the hold-or-advance loop for 0.7% of cell area.
Without margins it left 11 pins over, on weak drivers in full rows.

On the layout of commit f0da05a the miss was ``rebuffer12945/A`` at 0.559
ns. Its net runs 1.5 mm from an ``inv_12`` in the east strip of the central
band, west along the band, down channel 2-3 and east along the south band to
the inverter that writes ``din0[0]`` of current-frame bank 1. A ``buf_16``
in channel 2-3, halfway along, brought that pin to 0.235 ns
(``runs/r18_route_repair.rst``).

Spare cells
-----------

A fix that comes after the base layers are made must be done in metal, so
the first revision carries spare cells. They are placed by a rule that
knows nothing of any fix (``flow/spare_cells.tcl``), right after global
placement and before the chains are stitched. Each cluster holds thirteen
cells and a tie cell:

========================  ======  =======================
Cell                      Count   Use
========================  ======  =======================
``inv_2``                 2       inversion, hold delay
``buf_4``                 1       repeater, slew repair
``nand2_2``, ``nor2_2``   1 each  two-input logic
``and2_2``, ``or2_2``     1 each  two-input logic
``a21oi_2``, ``o21ai_2``  1 each  and-or and or-and terms
``mux2_2``                1       select
``xor2_2``                1       compare, parity
``sdfxtp_1``              1       scan flop
``sdfrtp_1``              1       scan flop with reset
``conb_1``                1       ties every spare input
========================  ======  =======================

A cluster takes about 148 um2. The core is cut into tiles of 200 um, and
every tile with 250 or more logic cells gets a cluster, which covers the
central band. Then, as long as some tile still has 10 or more logic cells
that are more than 300 um from every cluster, the tile with the most such
cells gets one among them. This brings spares to the write registers of
the bands, to the register port and to the channels, which hold too little
logic for the first rule. A cluster is put on the logic cell nearest the
centre of mass of the cells it was placed for, so it always stands among
logic and outside the macro halos, and detailed placement legalizes it
with everything else.

Every spare input is tied low by the cluster's ``conb_1``, except the reset
of the ``sdfrtp``, which is tied high. Outputs are left open. The gates are
marked do-not-touch, so no repair resizes or removes them. The flops are not
marked, because the clock tree builder refuses fixed sinks. The ``sdfxtp``
of a cluster is hung on the gated leaf of ``core_clk`` that has a flop
nearest the cluster, and the ``sdfrtp`` on the nearest clock that runs
whenever the block is enabled or always (the root gate's own net with the
sequencer and its loop, the ungated ``core_clk`` or ``cfg_clk``) where a
flop of that clock lies within 50 um, and otherwise on the same gated leaf.
A late fix in the hold-or-advance loop or in the register file then finds a
flop on its own clock, and no spare flop draws a clock branch across the
band, as two did at first, whose buffers then missed the slew limit. Their scan enable is ``scan_en``. The tree builder
balances each spare flop with the other flops of its leaf, and the stitch
puts it into the chain of its stripe like any other flop. The stitch
counts flops into stripes, so chain balance is kept the same way as before,
within 5% of the mean.

Every metal revision changes the revision byte of ``IDENTITY``, at the
read data registers by the configuration port, whose data and select come
from weak cells there. The rule can leave that spot 200 um from every
cluster, and on the first base of release 1.3.2 the third revision's
``or2`` there reached 1.34 ns of slew on both inputs. So where no cluster
stands within 100 um of the register of the ``IDENTITY`` select, the repair
after routing puts the eleven logic cells of a cluster and its tie cell
into free sites beside it (``flow/route_repair.tcl``). Coming after
routing, they move no other cell or wire, which a cluster of the placement
would, and they hold no flop, which would need a clock leaf and a chain.

On the first revision's placement the rule gives 34 clusters: 442 spare
cells and 34 tie cells, 1.29% of the 34,222 logic cells there. 25 logic
cells stay more than 300 um from a cluster, the farthest at 389 um, in
tiles of fewer than 10 such cells. The spares add 0.53 points to the
starting utilization (36.25% to 36.78% of the core less the macros, and
37.23% by the layout check, which counts tie cells) and 0.47 points to the
placed one. The chains grow from 853 and 854 flops to 862 and 863. Of the
68 spare flops, 57 hang on gated leaves, 9 on the root gate's net, one on
the ungated clock and one on ``cfg_clk``. Since 66 of the 68 spare flops
are behind clock gates, the share of flops behind a gate stays at 96.75%
(6,675 of 6,899 on the final netlist, against 6,609 of 6,831 without
spares). Their inputs are tied, so they switch only with the clock of their
leaf, and idle power reads 4.16% of the workload's standard-cell power,
against 4.11% at release 1.1 (r30 and r28).

The lanes of release 1.3 hold fewer cells, so the same rule gives 32
clusters there: 416 spares, 1.24% of 33,617 logic cells. The layout check
reads a starting utilization of 36.20% with them, 0.49 points of it
spares, and 55 spare flops on gated leaves, 6 on the root gate's net, one
on the ungated clock and two on ``cfg_clk`` (r34).

The spares show in the checks as follows. The RTL and the synthesized
netlist have none, since they are added in the layout. Equivalence sees
gates that drive nothing and flops whose outputs reach only the next scan
data input, which is not selected while ``scan_en`` is held low. The logic
check of sign-off sees tied inputs and open outputs. In the four-state run a
spare flop stays unknown until its leaf clocks it, but it reaches no control
output, because the last flop of each chain is gated with ``scan_mode``.
The scan shift run shifts through the spare flops like any other.

Congestion
----------

Congestion is judged by a global route of the placed design before the clock
tree (``make congestion``), with the layer adjustments that routing uses.
The floorplan was worked out on the netlist of commit cdd81d4 and checked
again on that of commit 38ef5d9, with a reserve of 45% on met1, 35% on met2
and 10% above everywhere, before the reserves of the Routing section:

==============================  ====================  ====================
Figure                          First floorplan       This floorplan
==============================  ====================  ====================
channels                        29.90 um              40.02 um
die                             2029.06 x 1449.76 um  2059.42 x 1471.52 um
overflow, cdd81d4               20,202 tracks         3,192 tracks
die above capacity, cdd81d4     10.3%                 1.6%
tightest gcell, cdd81d4         189%                  128%
overflow, 38ef5d9               18,913 tracks         2,548 tracks
die above capacity, 38ef5d9     7.2%                  1.4%
tightest gcell, 38ef5d9         196%                  116%
central band density, 38ef5d9   60.3%                 54.4%
==============================  ====================  ====================

Two other placement draws of the cdd81d4 netlist gave 14,728 tracks on the
first floorplan and 1,349 and 1,684 on this one. What is left lies in the
central band, in channel 1-2, which carries half of the next frame's beats,
and at the east die margin beside the south row's eastern macro. The figures
are estimates from placement wires and ideal clocks. The record in ``runs/``
gives the causes, the steps between the two columns and what was tried and
dropped.

After the clock tree and repair, with the reserves of the Routing section
and the beat registers under their own channels, the global route ends
about 500 to 700 tracks over the reserve (under 0.1% of the tracks), every
one on an edge with free tracks. The larger tree of
``runs/r08_antenna_clock_slew.rst`` and the repair after the timing repair
account for the upper end. They lie in the strips between the macro rows and the
central macros, and where channel 2-3 meets the central band beside the
ninth macro. The detailed router clears them in six to nine rounds
(``runs/r07_first_route.rst``). Keeping the channel mouths free of logic
and lowering the reserves in the channels took the overflow to 59 tracks,
but the detailed routes then detoured, and 13 to 21 pins broke the slew
limit at the slow corner, so the reserves stay as above
(``runs/r13_reserves_and_slew.rst``).

Turned window macros
--------------------

A second floorplan, selected with ``OCC_FLOORPLAN=turned`` and kept in
``flow/*_turned.tcl``, turns the window macros a quarter (R270) so that a
row of four is 1,710 um wide and the core meets 46% in a die of 2.824 mm2
at 1.085:1. Each channel then holds the read data of one macro and the
write data of its neighbour, both rows are written from above and read
into the central band, and the vector macro and the ninth window macro
stay unturned at the ends of the central band. The turned macros' met4
rings run parallel to the met5 straps, so that floorplan uses a met5 pitch
of 26.97 um and sets each row where one VDD strap and one VSS strap lie
over its ring. Its global route ends about 15,800 tracks over capacity
after the clock tree, so it is not used (``runs/r19_turned_macros.rst``).

Rows of four at 46%
-------------------

The present arrangement reaches 46% at 1.4:1 only with channels of
16.56 um, in a die of 1989.04 x 1422.56 um (2.830 mm2). Each row then has
about 70 um of free width, channels and die margins together, and the
global router counts 424 tracks across both rows where 1,748 nets must
cross. It ended 89,889 tracks over, so that outline is not used either
(``runs/r20_rows_at_46.rst``). The fill streams for the banks below the
north row, the register port, the south row's read addresses and the scan
chains alone would fill most of those tracks.

Macro columns
-------------

The three outlines above are all macro rows, and they miss for one reason:
the layer directions. The macros block met1 to met4, and met2 and met4 are
the vertical signal layers, so a signal crosses a macro row north to south
only in a channel. Met5 runs east to west and passes over every macro between
the power straps. The traffic that the pin edges force is mostly north to
south: three fill streams from the north edge to the write sides of all nine
window macros, and the register port from the south edge. So the fourth
outline, selected with ``OCC_FLOORPLAN=columns`` and kept in
``flow/*_columns.tcl``, stands the window macros in columns. Each fill stream
then runs down a band to its frame's write sides, and the wires between the
columns cross them on met5, above the macros, and on met3 and met1 in the
gaps between stacked macros.

Arrangement
~~~~~~~~~~~

Each column holds the three banks of one frame, turned a quarter, so that
their write data and read data face the bands on either side. Turned R270 a
macro writes on its west side and reads on its east side, and R90 the other
way. The address pins on the short ends (the write address on one, the low
read address bits on the other) face the gaps between the stacked macros,
and ``addr1[7:4]`` sits on the write side, so every read address reaches both
sides of its column.

The widths below are those of the committed option. The plan had bands of
40, 60 and 40 um, and the first round of fixes (``runs/r29_columns.rst``)
took 10 um from the west band for the middle one.

==========================  ===========  ====================================
Region, west to east        Width, um    Content
==========================  ===========  ====================================
west band                   29.90        previous frame's fill stream and
                                         write side
previous column, R270       397.50       previous frame, banks 0 to 2 upwards
middle band                 69.86        previous frame's read side and lane,
                                         current frame's fill stream and
                                         write side
current column, R270        397.50       current frame
central region              542.28       current and next frames' read sides,
                                         their lanes, the match-error units,
                                         classifier, output queue, vector
                                         rows, candidate table, sequencer,
                                         register file; vector macro at the
                                         north end
next column, R90            397.50       next frame
east band                   39.96        next frame's fill stream and write
                                         side
==========================  ===========  ====================================

The order follows the lanes. The match-error units take all three lanes'
pixels and the classifier takes their errors, so two lanes read straight into
the central region and only the previous frame's lane sits in a band. Each
fill stream has a band of its own and crosses no macro. The vector macro
stands turned R270 at the north end of the central region, where no pins are
needed, with its write side towards the vector records on the west edge. It
is 416.54 um wide, so it leaves strips of 62.96 and 62.78 um beside it, and
the central region below it is 542 um wide and 771 um high.

The columns start 1.62 um above the core bottom. The gaps are 10.04 and
13.90 um and hold no rows, and the top bank ends 3.90 um below the core top.
Turned, a macro's data sides get a halo of 4 um and its ends 6 um.

Outline
~~~~~~~

The core height follows the columns: three turned macros and two gaps, on the
strap lattice below, rounded up to whole rows. The width then follows from
46% starting utilization, rounded down to whole sites so that the
utilization starts at the target or just above it (``flow/outline_columns.tcl``):

=====================================  ====================
Outline (frozen scan netlist)          Value
=====================================  ====================
cells after the scan swap              346,307 um2
core                                   1874.50 x 1468.80 um
die                                    1894.74 x 1490.56 um
die area                               2,824,224 um2
die aspect                             1.271
starting utilization                   46.03%
=====================================  ====================

Power grid
~~~~~~~~~~

Turned, a macro's met4 ring runs in two bars at each end, parallel to the met5
straps, so a strap must lie on a bar to reach it. The strap (1.6 um) must sit
wholly on the bar (1.74 um), which leaves 0.07 um either way. Each macro gets
a VDD strap on the VDD bar at one end and a VSS strap on the VSS bar at the
other. Those bars are 471.92 um apart on a window macro and 675.24 um on the
vector macro, and with VDD and VSS straps alternating every 7.26 um they are
65 and 93 half pitches apart, to within 0.02 and 0.06 um. The 26.97 um pitch
of the turned rows fits the window macros only. The met5 straps are
therefore 1.6 um wide at a pitch of 14.52 um, VDD at 7.26 um above the core
bottom, and every macro stands at a height where its straps fall on its bars
(``flow/lattice_columns.tcl``). The grid script checks each turned macro
before it builds the grid. The met4 straps stay at 27.6 um.

Between two straps there is room for one met5 signal wire. The met5 tracks
are therefore set midway between the straps, every 7.26 um
(``flow/tracks_columns.tcl``); on the 3.4 um grid of the technology most
tracks would touch a strap. A column of 1,463 um then has 201 met5 tracks
across it. The grid's static drop was not analysed, since no layout got past
global routing. It has twice the met5 of the released grid, and by
arithmetic a window macro's 3.1 mA through a strap on 388 um of its ring
drops about 2 mV (0.1%). After the grid is built, a check
(``flow/pdn_check_columns.tcl``) finds the via array of both supplies on
every turned macro's ring.

Crossing traffic
~~~~~~~~~~~~~~~~

Nets that cross a column were counted before any layout from the netlist with
the units kept in place (``make synth-modules``), each unit and each window's
write and read side set in its region, and the ports on their edges
(``scripts/crossings.py plan``). The read address bits on the write sides
(four a bank, twelve a column) come on top, inside the window units. After
placement the same script counts the nets with pins on both sides of each
column in the placed DEF.

Tracks across a column are met5 over its whole height, met3 and met1 in its
two gaps, and met3 and met1 in the die margin at each end. Nets into SRAM
inputs keep to met1 to met4 (Routing), so the read address bits that cross a
column take the gaps.

============================  ==============  ==============  ==============
Across                        Previous        Current         Next
============================  ==============  ==============  ==============
nets, from the netlist        101             214             200
met5 tracks                   201             201             201
met3 tracks, gaps             14 + 20         14 + 20         14 + 20
met3 tracks, die margins      18 + 21         18 + 21         18 + 21
met1 tracks, gaps and         29 + 40 +       29 + 40 +       29 + 40 +
margins                       36 + 43         36 + 43         36 + 43
============================  ==============  ==============  ==============

The bands are crossed north to south on met2 and met4 only, 3.26 tracks an um
before the router's reserves, so 97 in the west band, 228 in the middle band,
205 in each strip beside the vector macro and 130 in the east band. Each fill
stream brings 67 nets into its band.

The whole-column counts hide where a column can be crossed. Above the
vector macro's bottom edge (782 um) the only vertical paths on the east side
are the east strip and the east band, so the 130 nets of the record cross
the next column below it, where met5 has 91 tracks and the lowest gap about
30 that its own address pins leave free. That is about 110 tracks after the
router's reserve, for the record and four read-address bits
(``scripts/crossings.py overflow`` gives the overflow over each column by
height).

By the units' areas after the scan swap, the plan puts 291,000 um2 into the
central region. The region has 485,000 um2 of rows, but 76,000 um2 of them
are the strips beside the vector macro, which are also the only vertical
paths from the upper banks and from the vector macro's pins. Below the
macro there are 408,800 um2 of rows, so the load there is 71% of the scan
netlist, and 81% with the 13.8% that placement adds (buffers and sizing).
At the placement density of 0.74 that region would need 447,000 um2 of
rows, so at least 29,000 um2 of logic must go into the strips or across the
columns into the bands, whatever the placer does. The bands get 6,400 um2
(west, 17% at the committed width), 35,000 um2 (middle, 38%) and 14,300 um2
(east, 27%).

The hold-or-advance loop spans the die here. The previous frame's fill
pointer sits in the west band, 870 um from the sequencer, and the record's
handshake register sits by the east pins. With placement parasitics after
the tree, the loop's worst slack is 1.288 ns, from ``record_taken``, against
2.812 ns for the released floorplan at the same stage, which ends at
1.630 ns once routed (``make loop_slack_tree``, ``runs/r29_columns.rst``).

Result
~~~~~~

The plan and three rounds of fixes, each at a cause seen on the congestion
map, all ended global routing with thousands of tracks over, 9,374 at best,
so the column outline is not used (``runs/r29_columns.rst``). The cause is
the outline: the region below the vector macro cannot hold the central
units at the placement density, so at least 29,000 um2 of logic goes into
the strips or the bands, and there it fills the vertical tracks beside the
fill streams and the upper banks' read data. Each round moved that logic
and its overflow to another band. The bands and strips together are 265 um
wide at the height of the vector macro, for all the vertical wires of the
die's top half. The loop would also have fallen short of its 1.0 ns.

Two runs of the design review (DR29, DR30) confirmed it. Straps in VDD and
VSS pairs every 29.04 um seat every macro as well and leave six met5 tracks
in eight free, but the router derates the tracks beside each strap, and its
met5 capacity rose by 3% only. With the strips kept free of cells and a
placement density of 0.82 on top, the strips cleared and the bands and the
next column overflowed instead, 17,221 tracks in all.
