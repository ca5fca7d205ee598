r54: release run of 1.4
=======================

``make -j 2 signoff NUM_CORES=8`` from a clean checkout of commit 4196451,
with ``build/`` a link to an empty folder. It is the first layout of the
table of group places (three-bit places in two classes, placement density
0.82 with both outer bands at most 40% dense, run r53). The first
revision's layout finished and sign-off ran on it in full; the third
revision's metal stage stopped and the second revision's ECO route ended
with two shorts, so the make ended with an error after 50 minutes.

An earlier start on commit 823c90b stopped in the repair after routing
(``invalid command name "NULL"``): the stage looked a load up by the
timer's name in the database, and the load was a port of the block.
Commit 4196451 finds pins through the timer and skips port loads as
targets; this run is the restart.

First revision
--------------

::

    SIGNOFF FAIL occ (not signed off): 26 passed; failed: slack, electrical,
    goals
      fail setup/func/ss_100C_1v60: -0.20595 ns (at least 0),
        u_sequencer.block_col[4]$_DFFE_PN0P_/Q to
        u_window_cur.write_address[13]$_DFF_P_/D; 1 of 16496 endpoints miss
      fail slew/func/ss_100C_1v60: 6 pins over; worst rec_data[37] 0.7019 ns
      fail capacitance/func/ss_100C_1v60: 1 pins over; worst
        u_window_next.u_bank2.u_macro/dout1[17] 28.33 fF (at most 27.56)
      fail power_mw: 108.27 (at most 105)
      fail die_area_um2: 3.0305e+06 (at most 2.83e+06) [open: ...]

Every other check passes: bench, coverage (99.70% and 99.24%), mutants,
gate-level simulation, equivalence, crossings, placement, macros, grid,
routing with no DRC marker, antennas, IR drop (0.036%), DRC, LVS, corners,
clocks (port skew 0.175 ns, clock slew 121.1 ps), SDC and exceptions. Hold
is met by 0.099 ns. The own checks pass: idle power 3.94%, the loop's
slack 3.409 ns, clock gating 92.16%, scan shift through eight chains of
1,000 and 1,001 flops, the four-state run on the final netlist, and the
clock report; each bad case fails as it must.

==========================  ==============  ==============
Figure                      r52 (1.3.3)     r54 (1.4)
==========================  ==============  ==============
synthesis cells, registers  28,843, 6,581   31,774, 7,937
cell area, um2              475,909         538,952
setup, hold (ss, ns)        +0.053, +0.102  -0.206, +0.099
power, mW                   104.31          108.27
slew and capacitance pins   0               6 and 1
idle power                  4.69%           3.94%
clock gating                96.60%          92.16%
loop slack, ns              2.608           3.409
worst bench row, cycles     18,665          13,933
==========================  ==============  ==============

The setup miss is the place table's pick in the current frame's window:
the refill flag compares the fill position with the sequencer's block
column, picks among the released groups, selects the old place and goes to
a write-address register beside its bank, through about 40 cells and a
wire that the repair after routing buffered twice (0.8 ns). A form of the pick that
selects by the refill flag last, equal in function (the bench passed it),
was tried on the same settings: its netlist failed global routing
(``GRT-0232``), so it was not kept. The slew pins are output ports that a
hold buffer drives alone (``rec_data[37]``, 0.70 ns), which the repair after
routing leaves, and the capacitance pin is an SRAM output 0.8 fF over. The
power rises with the 1,356 registers of the tables, their selection logic,
which switches on every read, and the 63,000 um2 of cells more than in
run r52. The power breakdown of the tables was not taken.

Second and third revisions
--------------------------

The second revision's ECO applied to the new base: 2,017 cells added, 839
removed, one moved and none resized, 10 flops on existing leaves and
chains, its first detailed route clean. Its timing stage left setup at
-1.38 ns (TNS -9.73 ns, on its own extraction) after three sizing rounds,
with 23 pins over the slew limit, and the last route of its finishing
stage left two shorts, so the final report stopped (``RCX-0577``, 2 faults
of the layout) and the second revision has no final layout. The make ended
there with exit 2 after 50 minutes.

The third revision's metal stage stopped in its own check. On the new base
the spare cells near the classifier's count logic lie elsewhere, and the
fix took a spare ``or2`` and ``nor2`` joined by 1,221.6 um and 846.3 um of
wire::

    metal ECO: slew 3.235137 ns at spare_1_4_nor2_2/Y
    metal ECO: slew 3.235583 ns at spare_25_6_or2_2/B
    Error: metal_check.tcl, 97 metal ECO: 2 timing or slew misses on the changed nets

Not done: the final layouts, GDS and sign-off of the second and third
revisions, and their hand-off views.
