Antennas at the SRAM inputs and clock slew
==========================================

The second whole sign-off run on the first routed layout
(``runs/r07_first_route.rst``) failed on two layout checks, antennas and
clock slew. Both were fixed in the flow, and the layout was taken again from
the floorplan to the GDS.

Antennas at the SRAM inputs
---------------------------

Sign-off reported one net::

    FAIL  antenna      0 of 1 items passed
          fail nets: 1 nets break an antenna rule: net8004 on via4 at
          u_window_next.u_bank0.u_macro/csb0 (ratio 10.67, at most 6.00)

The run-time LEF of the SRAMs gives each input pin so little gate area that
one via4 cut already has 10.67 times that area. Any net that reaches an SRAM
input over met5 therefore breaks the via4 rule, however short its met5 wire
is. The detailed router took met5 for ``net8004``, and the antenna repair
after detailed routing could not mend it, because the halo leaves no row near
the pin for a diode.

We now keep every net that ends on an SRAM input (572 pins, 571 nets,
clock pins included) to met1 to met4. The global route hook finds them by
query and hands them to the router's per-net layer command before global
routing (``flow/global_route.tcl``, ``tools/router_nets.tcl``). Buffers that
the repairs add later take the range over. A trial global route of the same
tree, without timing, overflowed 533 tracks with all nets free and 524 with
the range, so the range itself costs no capacity. On the final database
``check_antennas`` finds no violation, and no net into an SRAM input
reaches met5.

Clock slew
----------

Sign-off reported::

    FAIL  clocks       11 of 13 items passed
          fail slew/func/tt_025C_1v80: 155.33 ps (at most 150),
          u_classifier.context_slot0[10]$_DFF_P_/CLK; 7 of 6819 pins over

The tree builder only sees the slow corner. With the libraries' own limits
its leaves aimed at 162.8 ps and reached 196 ps there, which is 142 to
155 ps at the typical corner. The hook before the tree now sets a
clock-path transition limit of 0.22 ns on ``core_clk``
(``flow/clock_tree.tcl``), and the leaves aim at 169 ps. The first try, at
0.17 ns, aimed at 131 ps with 1,520 buffers, far more than needed.

A tighter tree costs clock buffers, and every clock net runs on met3 to met5
through the same strips that overflow. All trials below start from the same
placement and run through the flow's global route and its repairs:

==========================================  =======  ==========  ========
Tree setting                                Buffers  Slew, slow  Overflow
==========================================  =======  ==========  ========
libraries' aim (r07, met5 free)             864      196 ps      477
clock-path limit 0.20 ns                    1,192    155 ps      753
clock-path limit 0.22 ns                    1,042    173 ps      554
clock-path limit 0.22 ns, clusters of 32    1,147    172 ps      675
libraries' aim, clusters of 32              863      200 ps      377
sink slew limit 0.19 ns                     1,312    155 ps      684
==========================================  =======  ==========  ========

The slews are the tree builder's estimates. Smaller clusters alone did not
lower the slew. The layout at 0.20 ns was taken through sign-off's clock,
slack and electrical checks: the worst register clock slew was 120.17 ps at
the typical corner, but two long wires ended over the slew limit at the slow
corner (``u_window_cur.write_address[15]`` scan input 0.622 ns, and
``load_slew6610/A`` 0.556 ns, limit 0.5 ns) and setup slack fell to
+0.39 ns. The flow keeps 0.22 ns.

Slew after the timing repair
----------------------------

The layout with the 0.20 ns tree also failed sign-off's electrical check,
on long wires that the repairs on the global routes had made::

    fail slew/func/ss_100C_1v60: 2 pins over; worst
    u_window_cur.write_address[15]$_DFF_P_/SCD 0.6221 ns (at most 0.5),
    load_slew6610/A 0.5557 ns (at most 0.5)

and with the 0.22 ns tree on three others, the worst ``rebuffer7939/A`` at
0.750 ns. Its net is a 1.6 mm wire from an ``inv_12`` to an ``inv_4``,
which the timing repair adds after the design repair of that step, so the
30% slew margin never saw it. The global-route estimate already gave
0.659 ns, over the limit before detailed routing. The hook after global
routing (``flow/antennas.tcl``) now runs the design repair once more, with
the same margins, in an incremental global route. It found 152 slews within
the margin, resized 95 cells and added 154 buffers. A first version stopped
there, and its buffers cost hold on three short scan paths at the fast
corner (worst -0.026 ns, ``u_registers.texture_gain[6]`` to the scan input
of ``texture_gain[3]``), so the hook now repairs hold after it as well
(11 buffers).

Results
-------

==========================================  ====================  ====================
Figure                                      r07 layout            This layout
==========================================  ====================  ====================
antenna violations (sign-off)               1                     0
``check_antennas``, final database          1                     0
clock slew at registers, typical            155.33 ps             120.19 ps
clock buffers and inverters                 864, 16 levels        1,042, 18 levels
register latency, slow corner, estimate     3.16 to 3.29 ns       3.06 to 3.25 ns
setup WNS, slow corner                      +0.79 ns              +0.91 ns
hold WNS, fast corner                       +0.10 ns              +0.11 ns
hold WNS, slow corner                       +0.06 ns              +0.14 ns
global-route overflow                       477                   564
detailed-route violations                   0                     0
==========================================  ====================  ====================

The overflow is 87 tracks above that of the r07 layout, every one on an
edge with free tracks, and the detailed router cleared the design in nine
rounds (5,028, 1,562, 785, 373, 220, 7, 7, 7, 0 violations).

Sign-off's antenna, clock and slack checks pass on this layout, and its
electrical check still fails on three pins at the slow corner::

    fail slew/func/ss_100C_1v60: 2 pins over; worst antbuf15149/A
    0.5905 ns (at most 0.5), ANTENNA_38/DIODE 0.5905 ns (at most 0.5)
    fail capacitance/func/ss_100C_1v60: 1 pins over; worst
    u_vector_rows.u_ring.u_macro/dout1[22] 29.31 fF (at most 27.56)

Both come from the antenna repair, which runs after the last design repair
and adds repeaters and diodes that no repair checks again. That is the next
fix. The whole sign-off was not run on this layout, and DRC, LVS and the
record entry are unchecked here.
