Clock leaves and the whole sign-off
===================================

The layout of r16 left two register clock pins at 153.8 ps against the
150 ps limit at the typical corner, ``u_sequencer.frame_count[0]`` and
``[1]``, the only loads of one leaf that the tree builder drove with a
``buf_1``. After the tree, every size-1 buffer or inverter that drives
register clock pins now takes the size-2 cell of its kind
(``flow/clock_tree_repair.tcl``), which changed 65 cells. Placement is the
same as in r16, and the steps from the tree on were run again, on the
layout of commit f0da05a, then the whole sign-off with ``--record``
(``signoff run signoff/occ.toml -j 8 --out build/signoff_full --record``).

The run ended ``SIGNOFF FAIL`` with 27 checks passed. Its one failure is
the ``occ:clocks`` row of ``signoff/pending``, under which nothing failed
any more (since removed); the clock slew, latency and port-skew items all
passed. Electrical stays open on one pin, which is listed::

    PASS  slack        42 of 42 items passed
    OPEN  electrical   17 of 19 items passed
          fail slew/func/ss_100C_1v60: 1 pins over; worst rebuffer12945/A
          0.5593 ns (at most 0.5)
    FAIL  clocks       13 of 14 items passed
          fail pending/*: nothing fails under the pending row occ:clocks
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    N/A   record       18 figures were written to runs/signoff.csv

==========================  =====================  =====================
Figure                      r16 (commit bfafd1b)   r17 (commit f0da05a)
==========================  =====================  =====================
register clock slew         2 pins at 153.8 ps     passes
setup slack, worst          +0.556 ns              +0.703 ns
hold slack, worst           +0.108 ns              +0.109 ns
slew misses, slow corner    1 pin at 0.517 ns      1 pin at 0.559 ns
DRC (kit deck)              0                      0
cell area                   453,411 um2            453,185 um2
global-route overflow       1,096                  991
==========================  =====================  =====================

The remaining slew pin is on another net than in r16, of the same kind:
``rebuffer12944`` (an ``inv_12`` that the timing repair placed) drives a
600 um run down the east die margin to ``rebuffer12945`` on a write-data
net of the current frame's window, which is held to met1 to met4 like
every net into an SRAM. The design repair judged it on the global route
with its 30% margin, and the detailed route came out slower. Such a miss
has moved between nets of this kind from one layout to the next, so it
stays listed until a repair on the routed database, with extracted
parasitics, takes the last misses of every run. Global routing still ends
over its reserve (991 tracks in the final congestion table), and detailed
routing ends clean.

The own checks of the same run all passed, and each bad case failed as it
must: no unknown control output on the RTL, placed or final netlist, idle
power 4.05% (1.506 of 37.166 mW, limit 15%) with a record waiting, 96.75%
of flops behind a clock gate, every chain shifting, loop slack 1.915 ns
(worst end ``u_sequencer.frame_count[6]``; window ready registers 3.62 ns,
sequencer gates 3.64 ns), and SRAM clock pins within 0.006 ns of their
registers' mean latency at both corners.
