Back half: stages split for placed timing
=========================================

With the front half fixed (r04), the block placed at -0.33 ns, and every
failing path was in the back half: the lanes' output registers, the
absolute differences of the match-error unit and the classifier's threshold
tests (commit 38ef5d9 with the old back half). Shortening the logic alone
did not hold, because synthesis spends any slack that its own estimate
shows on smaller adders, and its estimate knows neither the scan flops nor
the wires across the central band. An 8-bit absolute difference written as
``a + ~b`` came out as a ripple adder and placed at -0.61 ns. Written as two
4-bit halves with a choice, synthesis kept that form and the same paths
placed at +1.6 to +2.1 ns.

So each stage now holds at most one short carry chain (commit after
38ef5d9, "Back half: one carry chain a stage"). The lane filters span two
stages each, the ``frac_y`` choice is registered ahead of the last lane
stage, the group sums use 4-bit carry-select blocks, the texture product
stays a carry-save pair, and each threshold test is the sign of one sum.

=================================================  ========  ========
Path (placed, slow corner, ns)                     Before    After
=================================================  ========  ========
``u_lane_*.out_pixels``                            -0.33     +1.14
lanes to the match-error first stage               +0.14     +1.59
lanes to the texture first stage                   +0.18     +0.64
group sums                                         +0.78     +1.90
``context_gain`` to the texture product            +1.04     +4.61
decision                                           +0.56     +2.07
whole block WNS                                    -0.33     +0.64
=================================================  ========  ========

The cost is 640 flops, almost all in the lanes, and 19,000 um2 of cells
(284.4k to 303.5k um2, or 346.3k with scan). The texture and group sums are
still sized by synthesis and moved between +0.2 and +2.1 ns over the trial
runs, so their margin is not guaranteed until the clock tree and routing.
Hold at the fast corner is -0.53 ns before the clock tree, as before.

The block was then placed from a clean build folder at commit bc47e23
(``make place``), which gives the figures of the README:

==============================  ============================================
Figure                          Value
==============================  ============================================
cells                           26,112 (6,819 flops, 62 clock gates)
cell area                       303,509 um2, 346,272 um2 with scan flops
flops behind a clock gate       96.8% (89.7% below the root gate)
die, core                       2059.42 x 1471.52 um, 2039.18 x 1449.76 um
starting utilization            36.7% (target 46%, listed miss)
band densities after placing    north 27.3%, central 57.7%, south 17.4%
setup WNS / TNS, slow corner    +0.642 / 0.0 ns
hold WNS, fast corner           -0.526 ns (no clock tree, no hold repair)
global-route overflow           4,294 tracks, 1.4% of the die over capacity
scan chains                     8 chains of 852 to 853 flops
==============================  ============================================

The tightest global-route spot (133%) is in the 10 um die margin east of the
north row's eastern macro, whose write-address pins face the core edge after
its R180 turn. It has to be cleared before detailed routing.
