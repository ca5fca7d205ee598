r36: global routing after the status and strip-release fixes
=============================================================

The RTL of release 1.3.1 mends two design bugs: the status crossing after a
core reset, and the oldest strip's release when vectors reach far beyond
the window (commits 9dfb440 and dda9062). The first revision's layout was
rerun from synthesis in scratch checkouts with ``make global_route
NUM_CORES=8``, and every trial stopped in global routing. These trials are
not kept, and the flow change that they led to is commit a9744b3.

What failed
-----------

==========================================  =======  =======  =============  ==========  =====================
Netlist                                     Cells    Route    Drivers over   Buffers     End of the stage
                                                     over     the margins    placed
==========================================  =======  =======  =============  ==========  =====================
release 1.3 (9a1589d), for comparison       25,944   550      945            921         605 over, passes
first row release (9dfb440)                 27,679   586      5,193 (1)      5,477       112,898, GRT-0232
groups from the stepping registers          26,965   480      3,171          3,100       11,830, GRT-0232
  the same, repair inside the bracket       26,965   480      3,201          n/a         14,094, GRT-0232
  the same, 30 congestion iterations        26,965   1,263    3,889          n/a         stopped by hand
status fix alone, 6 threads                 25,949   2,217    882, 1,222 (1) 1,096 (1)   15,156 after the
                                                                                         antenna step
==========================================  =======  =======  =============  ==========  =====================

(1) In the antenna step, after the stage's own repair.

The first form of the row release added 1,735 cells and a 12.7 ns path from
``cand_slot`` at the slow corner (synthesis estimate), and was rewritten
(commit dda9062). The rewritten netlist routed first with only 480 tracks
over, but the router ran all 100 congestion iterations to get there, where
release 1.3 stopped at 32, and its detours left 842 pins over the 0.5 ns
slew limit, up to 1.35 ns, spread over the central band and the south
channel. The stage's design repair, which aims 30% below the slew limit and
20% below the capacitance limit, then placed about 3,100 buffers, most in
the band and in the channel above the south macro row, and the incremental
route ended 16,592 tracks over:

::

    repair_design -verbose -cap_margin 20 -slew_margin 30
    [INFO RSZ-0034] Found 3171 slew violations.
    [INFO RSZ-0038] Inserted 3100 buffers in 2916 nets.
    [INFO GRT-0752] Incremental routing of 0 nets left an overflow of 16592.

Moving the stage's repair inside the incremental bracket gave the same, and
so did fewer congestion iterations, which left more overflow and more
drivers to repair. A netlist with only the status fix, two flops more than
release 1.3, also overflowed after the antenna step, so the released
netlist had closed with little room rather than this RTL being harder to
route.

Fix
---

The repairs on the global routes, the stage's own and the antenna step's,
now fix the limits alone (``OCC_GRT_SLEW_MARGIN`` and ``OCC_GRT_CAP_MARGIN``
of 0, set in the stage hook). Placement and the clock tree keep their
margins, and the repair after routing keeps its 10% on sign-off's
extraction, which is what sign-off judges. On the rewritten netlist:

::

    repair_design -verbose -cap_margin 0 -slew_margin 0
    [INFO RSZ-0034] Found 152 slew violations.
    [INFO GRT-0752] Incremental routing of 0 nets left an overflow of 3803.
    ...
    [INFO GRT-0752] Incremental routing of 0 nets left an overflow of 5486.

The stage passed, 5,486 tracks over at its end, and detailed routing
reached 0 violations in 7.7 minutes (11,665 violations after the first
pass, 575 after the second). The release run r37 took this flow from a
clean checkout.

Not checked here: timing, slew and capacitance after routing, which only
the release run's sign-off judges.
