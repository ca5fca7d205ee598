r39: third release run of 1.3.1, repairs on the global routes at 15% and 10%
=============================================================================

``make -j 2 signoff NUM_CORES=8`` from a clean checkout of commit b299ee3,
with ``build/`` a link to an empty folder. Placement and the clock tree are
those of run r38, since only the margins of the repairs on the global routes
changed (15% below the slew limit and 10% below the capacitance limits). The
run ended with exit status 2, as make records a revision whose layout fails
and fails at the end.

First revision
--------------

::

    SIGNOFF FAIL occ (not signed off): 25 passed; failed: clocks, electrical;
    open: goals; not applicable: lock, frozen, rebuilt, levels, faults, record
    FAIL  clocks       9 of 13 items passed
            fail port_skew/func/ss_100C_1v60/core_clk: 1.0586 ns (at most 0.5),
            u_vector_rows.taken$_DFF_PN0_/CLK at 4.456, mean 3.397; 33 of 370 port registers over
            fail slew/func/tt_025C_1v80: 155.36 ps (at most 150), u_vector_rows.taken$_DFF_PN0_/CLK
    FAIL  electrical   17 of 19 items passed
            fail slew/func/ss_100C_1v60: 4 pins over; worst
            u_window_next.u_bank0.u_macro/addr1[1] 0.5539 ns (at most 0.5), rebuffer7970/A 0.5164 ns

==============================  ==================  ==================
Figure                          Release 1.3 (r34)   This run
==============================  ==================  ==================
setup, slow corner              +0.398 ns           +0.064 ns
hold, fast corner               +0.096 ns           +0.092 ns
port skew, slow corner          0.180 ns            1.060 ns
clock slew                      120.8 ps            155.4 ps
power, sustained workload       102.40 mW           102.69 mW
cells after synthesis           25,934              26,955
static IR drop                  0.036%              0.036%
==============================  ==================  ==================

The clock net ``clknet_leaf_0__00642_`` is the same as in r38: it runs from
(700.6, 514.1) to (353.3, 500.5) um along the channel above the south macro
row, went round by the die's south edge, and took a ``clkbuf_16`` from the
repair after routing at (480.7, 10.9). That branch feeds the vector rows'
record gate and their port registers, which end 1.06 ns late. DRC, which
failed in r38 with ten ``ct.1_b`` markers in that channel, passes here, and
so does setup. Every own check of the first revision passed, the hold-or-
advance loop at 1.776 ns of slack (3.348 ns at release 1.3), idle power at
4.26% and gating at 96.54%, and each bad case failed as it must.

Second and third revisions
--------------------------

The second revision's ECO route stopped in the repair after routing, with a
worst slack of -13 ns on the ECO's routed layout:

::

    route repair: 123 pins near their limits
    [ERROR STA-2200] get_property was given no object. The call within found nothing.
    Error: route_repair.tcl, 391 STA-2200

The third revision's metal stage stopped at its query, as in r38:

::

    metal ECO: context_tested != 0 is _02608_, inverted 1
    Error: metal.tcl, 255 metal ECO: the tested count meets background_tested at 0 pins

Neither was traced further in this session.

Run r40 (commit 1fd1153) routed the clock nets on met3 to met5, and the
same net still went round by the die's south edge, on met3 and met4 below
the south macro row, and took the same repair buffer at (480.7, 10.9); the
change was reverted (commit 36f4065) and r40 was not judged further.
