r38: second release run of 1.3.1, repairs on the global routes without margins
===============================================================================

``make -j 2 signoff NUM_CORES=8`` from a clean checkout of commit ad5d8e3
(flow of run r36: repairs on the global routes without margins; one spare
flop with reset on each kind of running clock). The make recorded the
third revision's layout as failed and finished the other two.

First revision
--------------

Global routing passed and detailed routing ended with no violation.
Sign-off failed on three checks besides the open die area:

::

    FAIL  slack        41 of 42 items passed
            fail setup/func/ss_100C_1v60: -0.94528 ns, u_vector_rows.record[30]$_DFF_P_/Q
            to u_vector_rows.vec_ready$_DFF_PN0_/D; 1 of 13518 endpoints miss
    FAIL  clocks       11 of 13 items passed
            fail port_skew/func/ss_100C_1v60/core_clk: 1.0718 ns (at most 0.5),
            u_vector_rows.taken$_DFF_PN0_/CLK at 4.471, mean 3.4; 33 of 370 port registers over
    FAIL  drc          3 of 4 items passed
            fail rule/ct.1_b: 10 of 'ct.1_b : maximum length of mcon : 0.17um' at
            (336.37, 491.21) and near (291.75, 496.6)

The routed layout already missed setup by 0.51 ns before the repair after
routing, with slews of 0.70 to 0.81 ns on the vector rows' nets in the
channel above the south macro row. The clock net
``clknet_leaf_0__00642_`` runs from its ``clkinv_16`` at (700.6, 514.1) um to
a ``buf_2`` at (353.3, 500.5) along that channel, found its lower layers
full, and went round by the die's south edge. The repair after routing put
a ``clkbuf_16`` on it at (481.2, 10.9), which made the vector rows' record
and port registers 1.07 ns late against the mean:

::

    route repair: clknet_leaf_0__00642_ buffer route_repair18051 sky130_fd_sc_hd__clkbuf_16
      at (481.16, 10.88) before 1 of its loads

The ``ct.1_b`` markers lie in the same channel.

Second and third revisions
--------------------------

The second revision's ECO on this base inherits the late branch and misses
more (setup -6.28 ns, 86 slew pins at the slow corner, port skew 1.14 ns).
The third revision's metal stage stopped at its query: the repairs had built
the count's meeting with ``background_tested`` so that it was found at no
gate.

Run r39 took the same placement and clock tree with margins of 15% and 10%
on the global routes, and run r40 routes the clock nets on met3 to met5.
