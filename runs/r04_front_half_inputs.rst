Front half: inputs and frame start
==================================

After the frame-start rule changed (r03), the front half was reworked so
that no input port reaches more than its own pin registers, and the design
was placed again several times while the back half was being changed as
well (commit 38ef5d9 for the front half). Figures are from the last of those
placements, at the slow corner, before the clock tree.

Each fill stream now registers ``valid & ready``, ``first`` and the data at
its pins, and counts beats one cycle behind them. A beat is still written
two cycles after it is accepted, as the interface requires. The next value
of each ready register is computed for every combination of this cycle's
transfer and token, and the transfer only selects one. The vector stream
uses the same scheme, and the sequencer's credit reads a registered
``record_taken`` next to the east pins, so ``rec_ready`` no longer reaches
the hold-or-advance loop.

======================================================  ========  ========
Path                                                    Before    After
======================================================  ========  ========
``fill_prev_valid`` to ``u_window_next.line_third``     -1.97     no path
input pins to ``u_vector_rows`` target and columns      -1.41     +2.85
``vec_valid`` to ``vec_ready``                          n/a       +1.88
hold-or-advance loop, worst endpoint                    n/a       +4.27
worst front-half path                                   -1.41     +0.66
whole design, setup WNS                                 -1.97     +0.44
======================================================  ========  ========

The slack of the loop is well above the 1.0 ns that the revision which
skips candidates needs. Synthesis trades spare time for area against its
own estimate, so these slacks move by up to 0.5 ns from one run to the next.

Not fixed here: the recovery path from ``scan_mode`` through the core reset
synchronizer's bypass mux to the flops' reset pins moved between -0.42 and
+1.41 ns over the placements, because it depends on how the flow buffers
the reset net. It is a test-mode path and is left to the clock and reset
tree stage. Hold (-0.52 ns in the configuration synchronizers) is repaired
after the clock tree.
