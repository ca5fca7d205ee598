Repair on the routed layout
===========================

The layout of commit f0da05a (r17) passed every timing check but one pin.
Run again on the same layout, ``signoff run signoff/occ.toml -j 4 --only
slack,electrical`` gave::

    OPEN  electrical   17 of 19 items passed
          fail slew/func/ss_100C_1v60: 1 pins over; worst rebuffer12945/A
          0.5593 ns (at most 0.5)
          fail slew/shift/ss_100C_1v60: 1 pins over; worst rebuffer12945/A
          0.5593 ns (at most 0.5)
    PASS  slack        42 of 42 items passed

The pin is the far end of ``net12403``, which the ``inv_12``
``rebuffer12944`` drives from the east strip of the central band. The
pending list had it as a 600 um run down the east die margin, but the
extracted wire is 1.5 mm long. It runs west along the band, mostly on
met5, down channel 2-3 on met2 beside current-frame bank 1, and back east
along the south band to ``rebuffer12945``, which writes ``din0[0]`` of that bank. The
macro row blocks met1 to met4, so the channel is the only way down. The
driver's own output reached 0.41 ns under 0.25 pF of wire, and the wire
added the rest. The design repair on the global routes had aimed 30% below
the limit and judged this net within it.

Sign-off leaves its extraction in ``OUT/parasitics/CORNER.spef``, and the
new stage (``flow/route_repair.tcl``, ``make route_repair``) reads the
slow and fast files into the routed database. It finds 9 pins within 10%
of their limits and mends them as ``doc/floorplan.rst`` (Repair after
routing) describes. On this layout that is one ``buf_16`` in channel 2-3,
halfway along ``net12403``, and two nets rerouted. Four of the other pins
lie on one clock net, at 0.468 ns, and are left to the tree. The last four
lie on the nets of two weak drivers (``load_slew5048``, ``_23391_``) at
0.47 ns, in the full rows just above the south macro row, where no free
site lies along the first quarter of their wires. They pass and stay as
they are.

The first version of the stage ran ``repair_design`` with 10% margins
after ``read_spef``. It found the misses on the extracted wires, but also
resized 15 cells on its own estimates, some to smaller cells, and the
layout then had 7 pins over (worst ``load_slew5036/A`` at 0.656 ns). The
stage now makes its own edits and evaluates a stronger driver on the
extracted wires before it keeps it. An antenna repair with the 30% margin
of the first global route bridged some 330 routed nets that passed the
rules, so the stage repairs antennas without margin.

==========================================  =====================  =====================
Figure (sign-off, ``--only slack,electrical``)  before (f0da05a)       after (commit af7a4ff)
==========================================  =====================  =====================
electrical items                            17 of 19               19 of 19
slew, worst pin, slow corner                0.559 ns               0.471 ns
``rebuffer12945/A``, slow corner            0.559 ns               0.235 ns
capacitance, worst SRAM output              23.4 of 27.6 fF        23.4 of 27.6 fF
setup, func, ss / tt / ff                   +0.703 / +2.930 /      +0.703 / +2.930 /
                                            +3.633 ns              +3.633 ns
setup, shift, ss / tt / ff                  +20.461 / +22.146 /    +20.461 / +22.146 /
                                            +22.864 ns             +22.864 ns
hold, func, ss / tt / ff                    +0.230 / +0.159 /      +0.230 / +0.159 /
                                            +0.109 ns              +0.109 ns
hold, shift, ss / tt / ff                   +0.228 / +0.158 /      +0.228 / +0.158 /
                                            +0.109 ns              +0.109 ns
cell area (sign-off ``placement``)          453,185 um2 (r17)      453,212 um2
==========================================  =====================  =====================

The worst hold slack moved from +0.10874 to +0.10872 ns. The slews of the
nets that the stage left alone moved by under 1 ps. The stage took 6 s in
the place-and-route tool, and the flow's final step on its database
another 7 s. Sign-off's extraction before it takes about two minutes, and
the GDS step about one.

Margins of the repair on the global routes
------------------------------------------

The global-route repair aims 30% below the slew limit and 20% below the
capacitance limits (``flow/config.mk``). With the stage in place the flow
was run twice more from the floorplan with lower margins, each time
through the stage and the same sign-off check:

===========================  ===================  ===================  ===================
Figure                       30% and 20%          10% and 10%          0% and 0%
===========================  ===================  ===================  ===================
global-route overflow        991                  1,343                1,632
(final table)
slew misses before the       1 (0.559 ns)         2 (0.596 ns)         28 (1.08 ns)
stage, slow corner
pins within 10% of a limit   9                    9                    66
stage edits                  1 buffer             5 buffers,           11 buffers,
                                                  1 stronger driver    2 stronger drivers,
                                                                       14 nets left
electrical after the stage   passes (0.471 ns)    passes (0.439 ns)    11 pins over
                                                                       (0.592 ns)
setup, worst                 +0.703 ns            +0.528 ns            +0.523 ns
hold, worst                  +0.109 ns            +0.105 ns            +0.095 ns
hold-or-advance loop         1.915 ns             1.615 ns             not run
design area, flow report     2,482,279 um2        2,478,949 um2        2,479,320 um2
===========================  ===================  ===================  ===================

Without margins the misses are mostly weak drivers in full rows, which
the stage cannot widen or buffer without moving other cells, and 11 pins
stay over. At 10% every miss was mended, but the layout lost 0.18 ns of
setup slack and 0.30 ns of the loop's slack, which the second revision
needs for its gates on that loop, for 3,300 um2 of area. The overflow rose
as well, although part of that may come from the placement, which the
margins also change. The margins therefore stay at 30% and 20%. The stage
takes the misses that they still leave.

Layout and own checks
---------------------

On the repaired layout, ``signoff run signoff/occ.toml -j 4 --only
placement,macros,grid,routing,antenna,drc,lvs`` passed every check (the
router's checker with 0 violations, the kit's DRC and LVS clean, the SRAMs
as black boxes, density not checked). The project's checks that read the
final netlist passed, with sign-off's netlist and extraction of the
repaired layout (``make xcheck_final loop_slack clock_report
SIGNOFF_RUN=build/signoff_repair_after2``): no unknown control output, loop
slack 1.915 ns, and SRAM clock pins -0.001 ns (ss) and +0.006 ns (ff) from
the registers' mean latency.

``make handoff``, now made from the repaired database, passed its own
checks of the abstract, the three timing models and their parasitics.

Not run on this layout: the whole sign-off (bench, gate simulation,
equivalence, crossings, power, IR drop, clocks and the rest), idle power
and the scan shift. The margin trials were judged by the
``slack`` and ``electrical`` checks alone. The flow's run with eight
threads and with four gave the same databases, byte for byte.
