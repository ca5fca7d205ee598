Whole sign-off after the review cases
=====================================

The RTL of the review cases (``r15_review_cases``) was taken with the flow
of r14 and one more repair step from synthesis to the GDS, and through the
whole sign-off with ``--record`` (``signoff run signoff/occ.toml -j 8 --out
build/signoff_full --record``), on the layout of commit bfafd1b.

Repairs after the hold repair
-----------------------------

In r14 the hold repair's delay cells came after the last design repair,
and one on a long net left three pins at 0.57 ns against the 0.5 ns slew
limit. A first try ran the design repair once more after the hold repair.
Its resizing then made three register-file paths of the configuration
domain miss hold at the fast corner::

    fail hold/func/ff_n40C_1v95: -0.032776 ns (at least 0),
    u_registers.occlusion_margin[11]$_DFFE_PN0P_/Q to
    u_config_sync.config_holding[44]$_DFFE_PP_/D; 3 of 14084 endpoints miss

A second hold repair after it closes those, and the hook now ends design,
hold, design, hold (``flow/antennas.tcl``). Placement, clock tree and
global routing are the same in both tries.

Result
------

The run ended ``SIGNOFF FAIL`` with 26 checks passed. The two failures are
rows of ``signoff/pending`` that nothing fails under any more (the mcon of
r14 and its setup-slack row); with them removed the same results give
``SIGNOFF OPEN``::

    OPEN  electrical   17 of 19 items passed
          fail slew/func/ss_100C_1v60: 1 pins over; worst load_slew3231/A
          0.5174 ns (at most 0.5)
    PASS  slack        42 of 42 items passed
    OPEN  clocks       11 of 13 items passed
          fail slew/func/tt_025C_1v80: 153.8 ps (at most 150),
          u_sequencer.frame_count[0]$_DFFE_PN0P_/CLK; 2 of 6831 pins over
    PASS  bench        16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  lvs          11 of 11 items passed
    FAIL  drc          3 of 4 items passed
          fail pending/rule/ct.1_b: nothing fails under the pending row
    FAIL  record       0 of 1 items passed
          fail pending/setup_slack_ns: nothing fails under the pending row
          note: 18 figures were written to runs/signoff.csv, not compared

==========================  =====================  =====================
Figure                      r14 (commit 15ac8eb)   r16 (commit bfafd1b)
==========================  =====================  =====================
setup slack, worst          +0.211 ns              +0.556 ns
hold slack, worst           +0.045 ns              +0.108 ns
slew misses, slow corner    3 pins at 0.5655 ns    1 pin at 0.517 ns
register clock slew         4 pins at 152.2 ps     2 pins at 153.8 ps
DRC (kit deck)              2 markers (ct.1_b)     0
cell area                   444,830 um2            453,411 um2
synthesized cells           26,112                 26,160
==========================  =====================  =====================

The last slew pin is the far end of a long write-address net of the
current frame's window, which the design repair judged on its global route
with a 30% margin and whose detailed route came out slower still. The two
clock pins are the only loads of one leaf that the tree builder drove with
a ``buf_1``. Both are listed in ``signoff/pending`` with the planned fix: a
repair stage on the routed database with extracted parasitics, which this
run did not have. A trial in a scratch session showed that the design
repair re-estimates every wire from the placement once it runs there, so
that stage needs its own edits rather than the repair command.

Global routing again ended over its reserve before detailed routing, with
1,096 tracks of total overflow in the router's final congestion table (10
on the worst horizontal and 5 on the worst vertical gcell edge), and
detailed routing ended clean. The rule of starting detailed routing only at
zero overflow stays broken, as in r14.

The project's own checks on the same run (``make -k own_checks`` and the
checks of ``scripts/checks.mk``, reading the netlist and the extraction
that sign-off wrote):

=====================  ======================================================  ======
Check                  Figure                                                  Result
=====================  ======================================================  ======
``xcheck``             no control output unknown after reset, RTL              PASS
``xcheck_placed``      0 unknown control outputs, placed netlist               PASS
``xcheck_final``       0 unknown control outputs, final netlist                PASS
``idle_power``         1.514 of 37.164 mW of standard-cell power, 4.07%        PASS
                       (limit 15%), typical corner, a record waiting for
                       ``rec_ready`` through the idle window
``check_gating``       96.75% of flops behind a clock gate (6,609 of 6,831)    PASS
``scan_shift``         8 of 8 chains shift through 853 to 854 flops            PASS
``loop_slack``         2.141 ns (limit 1.0 ns)                                 PASS
``clock_report``       macros against registers -0.013 ns (ss), +0.000 ns      PASS
                       (ff)
=====================  ======================================================  ======

Each bad case failed as it must. The idle figure is higher than r14's
2.71% because the idle window now holds a waiting record, which keeps the
queue's gate open, and the workload run now holds the two pan frames. The
loop slack is lower than r14's 4.695 ns. Its worst end is now the frame
counter, which the step decision enables at a frame's last token
(``u_sequencer.frame_count[7]``); the window ready registers keep 3.80 ns
and the sequencer's clock gates 3.67 ns. The cause of the drop was not
traced. The loop keeps more than twice the 1.0 ns that the second revision
needs.
