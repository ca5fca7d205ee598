Hand-off views
==============

The block ``occ`` is handed to chip integration as a hard macro of
2059.42 x 1471.52 um, in three revisions. This folder holds the views of
one revision, all written from its final routed layout: ``make handoff``
writes those of the first revision to ``build/occ/handoff``,
``make handoff_rev2`` those of the second, the ECO that skips candidates
outside the window, to ``build/occ_rev2/handoff``, and ``make handoff_rev3``
those of the third, the first one with a fix in metal on its spare cells,
to ``build/occ_rev3/handoff``. All have the same outline, pins, supplies and
clock tree, and the same file names; their netlists, parasitics, timing
models and scan chain lengths differ (``doc/integration.rst``, "Revisions").
The
Liberty models and the SPEF files cover the three corners of the cell
library, and the SDC files cover the two modes. The final layout of each
revision is the one after the repair on the routed database, which reads
sign-off's extraction.

Files
-----

===============================  ==============================================================
File                             Content
===============================  ==============================================================
``occ.gds``                      layout, merged with the cells and SRAMs, pins on datatypes
                                 16 and 20
``occ.lef``                      abstract: signal pins on their edges, ``VDD`` and ``VSS`` on
                                 the met5 straps, every layer from the wells to met5 blocked
``occ_ss_100C_1v60.lib``         timing model, slow corner
``occ_tt_025C_1v80.lib``         timing model, typical corner
``occ_ff_n40C_1v95.lib``         timing model, fast corner
``occ_<corner>.spef``            parasitics of the routed nets at that corner
``occ.v``                        final netlist without supply pins, with fill, decap and tap
                                 cells left out
``occ_func.sdc``                 functional mode (reads ``occ_flow.sdc``)
``occ_shift.sdc``                scan shift mode at 20 MHz
===============================  ==============================================================

Pins and supplies
-----------------

Fill streams sit on the north edge, the vector input on the west edge, the
output record on the east edge, and the register port, clocks, resets and scan
pins on the south edge. Pins are on met2 on the north and south edges and on
met3 on the west and east edges. The block routes signals on met1 to met5, so
the top can't route over it. ``VDD`` and ``VSS`` are the met5 straps, which the
top must join in metal.

Corners and parasitics
----------------------

Each SPEF is extracted from the final layout with the kit's OpenRCX rules of
that corner, with the kit's resistance for each cut (mcon 9.3, via 4.5, via2
and via3 3.41, via4 0.38 ohm), as the sign-off extraction does:

==================  ==========================================  ======================================
Corner              Cell library                                Extraction rules
==================  ==========================================  ======================================
``ss_100C_1v60``    ``sky130_fd_sc_hd__ss_100C_1v60``           ``rules.openrcx.sky130A.max.calibre``
``tt_025C_1v80``    ``sky130_fd_sc_hd__tt_025C_1v80``           ``rules.openrcx.sky130A.nom.calibre``
``ff_n40C_1v95``    ``sky130_fd_sc_hd__ff_n40C_1v95``           ``rules.openrcx.sky130A.min.calibre``
==================  ==========================================  ======================================

The rules lie in ``libs.tech/openlane`` of sky130A.

Timing models
-------------

Each model is written in a session with only its own corner loaded, with
that corner's SPEF and propagated clocks, from the functional constraints
without their ``set_driving_cell`` line. The arcs therefore count the clock
tree inside the block but no driver outside it, and the top's own drivers
add to them. The SRAMs have a typical view only, derated by 10% each way, so
paths through them are estimates at the slow and fast corners.

The functional mode holds ``scan_en`` and ``scan_mode`` low, so the models
have no arcs on them. Nor do the inputs that the block never reads and the
outputs that are always zero (``csr_addr[1:0]``, ``csr_wdata[31:15]``,
``csr_rdata`` bits 31:28, 25:24 and 21:16, and ``rec_data[127:121]``). The
resets have a recovery check against their clock but no removal check,
because the constraints take hold off them: each is released through a reset
synchronizer. The register port's pins have arcs against ``cfg_clk`` only,
and every other port against ``core_clk``. Scan shift is timed at the
top from the netlist, the SPEF and ``occ_shift.sdc``, not from a model.

Constraints
-----------

The SDC files are the block's own, as sign-off reads them. They need three
things from the reader:

* ``/opt/signoff/sdc.tcl``, which they source. It defines ``at_mean_arrival``,
  which gives every port budget a reference pin at the register whose clock
  arrival is nearest the mean of its clock's tree.
* ``::clock_tree_built`` set to 1, with the netlist and the SPEF loaded,
  before the SDC is read. Without it the budgets count from the clock port,
  as before the clock tree was built.
* ``occ_flow.sdc`` beside ``occ_func.sdc``, which reads it from its own folder.

At the top, the block's port budgets (fill inputs 4.7 ns, ready outputs
5.3 ns, vector input 5.9 ns, output record 6.4 ns, register port 15 ns) are
what its neighbours must meet, counted from the block's mean clock arrival.
