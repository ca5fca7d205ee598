Whole sign-off of the frozen RTL
================================

The layout of commit 9055df1 (flow from the floorplan to the GDS, with the
fixes of r08) was taken through the whole sign-off with ``--record``
(``signoff run signoff/occ.toml -j 10 --out build/signoff_full --record``).
The run ended ``SIGNOFF FAIL`` with 27 checks passed: ``drc`` found one
met4 hole below the minimum area, and ``electrical`` has three misses that
were already listed in ``signoff/pending``. Both now stand there::

    PASS  structure    7 of 7 items passed
    PASS  antenna      1 of 1 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       13 of 13 items passed
    OPEN  electrical   13 of 19 items passed
          fail slew/func/ss_100C_1v60: 2 pins over; worst antbuf15149/A
          0.5905 ns (at most 0.5), ANTENNA_38/DIODE 0.5905 ns (at most 0.5)
          fail capacitance/func/ss_100C_1v60: 1 pins over; worst
          u_vector_rows.u_ring.u_macro/dout1[22] 29.31 fF (at most 27.56)
    PASS  routing      6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          11 of 11 items passed
    FAIL  drc          3 of 4 items passed
          fail rule/m4.7: 1 of 'm4.7 : min. m4 holes area : 0.2um²'
          at (367.31, 511.56) in occ
    PASS  goals        3 of 3 items passed
    N/A   record       16 figures were written to runs/signoff.csv

The met4 hole lies between met4 shapes near the vector macro, and the
router's own checker does not model the hole-area rule, so it is seen only
in the kit's deck. The three electrical pins belong to the antenna repair, which inserts its buffers and
diodes after the last design repair, so nothing checks their slew and load.
The next step is a design repair after the antenna repair, or diodes placed
before the final design repair.

The project's own checks were run on the same layout:

==================  ==========================================================  ======
Check               Figure                                                      Result
==================  ==========================================================  ======
``idle_power``      1.079 of 35.432 mW of standard-cell power, 3.05% (limit     PASS
                    15%), typical corner, final netlist with its parasitics
``check_gating``    96.77% of flops behind a clock gate (6,599 of 6,819)        PASS
``scan_shift``      all 8 chains shift through their 852 to 853 flops on the    PASS
                    final netlist
``xcheck``          no control output unknown after reset, RTL                  PASS
``xcheck_placed``   ``scan_out`` unknown in 570 of 1,440 cycles on the final    FAIL
                    netlist, because each chain ends on a flop without reset
``loop_slack``      2.414 ns measured, but 2,732 drivers of the flow's final    FAIL
                    netlist found no parasitics in the sign-off extraction
``clock_report``    stopped by the same mismatch of netlist and parasitics      FAIL
``check_layout``    every floorplan and scan target but the starting            open
                    utilization (36.7%, listed)
==================  ==========================================================  ======

The idle figure passed the check's own test that the parasitics belong to
the netlist (it reads the typical extraction), while the loop and clock
reports, which read the slow and fast extractions, did not. The cause is not
found yet. Until it is, the loop's 2.414 ns and the earlier 4.31 ns of the
layout of 02:26 are not confirmed figures, and both checks stand in
``signoff/pending``.

The routed and filled layout is drawn in ``doc/images/occ_routed.png``
(``make routed_image``); with filler in every free site it shows the same
floorplan as the placed picture of the README.
