Final netlist and parasitics of the r09 layout
==============================================

Two of the open items of r09 were taken up on the layout of commit 9055df1
before any change to the flow: the loop and clock checks that found no
parasitics, and the met4 hole that only the kit's deck saw. Sign-off was
run with ``--only parasitics`` into its own folder to get the slow and fast
extractions again.

Netlist and parasitics
----------------------

With the flow's ``6_final.v``, the slow extraction left thousands of nets
unknown to the netlist, among them the whole clock tree::

    [WARNING STA-1650] occ_final.spef line 147195, net clknet_4_0__f_core_clk not found.
    [WARNING STA-1648] occ_final.spef line 147239, instance clkbuf_0_core_clk:A not found.

``6_final.v`` had no clock tree at all. It had been written at 04:11, 25
minutes after the final DEF, by the rule that writes the placed netlist:
the four-state run of the final netlist had been started as
``make xcheck_placed PLACED_NETLIST=.../6_final.v``, which made the final
netlist a target of that rule, and the rule wrote the placed netlist over
it. The idle power check had run before that, so it passed.

The own checks now copy the netlist that sign-off writes from the same
database that it extracts (``build/signoff_full/layout/final.v``), the
placed netlist can no longer be named on the command line, and the final
netlist has its own four-state run (``xcheck_final``). On this layout:

=====================  ===================================  ===================================
Check                  With the flow's 6_final.v            With sign-off's netlist
=====================  ===================================  ===================================
``loop_slack``         2.414 ns, 2,732 drivers without      3.558 ns, 457 drivers without
                       parasitics, FAIL                     parasitics (unread inputs, unloaded
                                                            outputs, tie cells), PASS
``loop_slack_case``    not run                              -6.239 ns at the stepping gate, fails
                                                            as it must
``clock_report``       FAIL                                 PASS, macros against registers
                                                            -0.011 ns (ss) and +0.001 ns (ff)
``clock_report_case``  not run                              fails as it must
=====================  ===================================  ===================================

The worst loop path runs from ``record_taken`` to
``u_sequencer.frame_count[7]``.

met4 hole
---------

The hole of rule m4.7 (0.184 um2 at 367.31, 511.56 um) lies inside the
wiring of one net, ``net1263`` (a ``max_cap`` buffer to
``u_window_next.bank_data[20]``). The net comes up met4 at x = 367.615 um,
steps over on met3 at y = 512.02 um and comes back down met4 at
x = 367.0 um to a via4, whose landing pad touches the first wire. The
0.315 x 0.585 um gap between them is enclosed. The router treats wires of
one net as one shape and does not check hole areas, so it is left. The GDS
step now fills every metal hole below the kit's least hole area
(``flow/gds_holes.py``). On this GDS it found and filled exactly that one
hole, in 53 seconds. Since a hole lies inside one merged polygon, the fill
joins no two nets.
