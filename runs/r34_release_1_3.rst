r34: release 1.3 run
=====================

``make -j 2 signoff NUM_CORES=8`` ran from a clean checkout of commit
dad65cb, with ``build/`` a link to an empty folder. It rebuilt synthesis,
the first revision's layout with the power measures of run r33, the second
revision's ECO and the third revision's metal stage on that base, the
hand-off views of all three, and then the whole sign-off (recorded) and the
own checks of each. It ended with exit status 0 after 44 minutes. Commit
dad65cb is release 1.3. The checkout has no ``../shared``, so the lock
check had nothing to compare and reads not applicable; ``signoff lock`` in
the repository passes with the locked testbench and the power goal.

Verdicts
--------

::

    SIGNOFF OPEN occ (not signed off): 27 passed; open: goals; not
    applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN occ_eco (not signed off): 28 passed; open: goals; not
    applicable: lock, rebuilt, levels, faults, record
    SIGNOFF OPEN occ_metal (not signed off): 28 passed; open: goals; not
    applicable: lock, rebuilt, levels, faults, record

The open ``goals`` item of each is the die area of the outline, listed in
``signoff/pending``. The new ``power_mw`` goal passes in all three::

    OPEN  goals        4 of 5 items passed
          fail die_area_um2: 3.0305e+06 (at most 2.83e+06) [open: ...]

Power
-----

Sign-off's power of the sustained workload at the typical corner, by
``scripts/power_breakdown.py`` on its ``power/instances.tsv``:

===============================================  ==========  ==========  ==========  ==========
Part (mW)                                        r31, first  r34, first  r34,        r34,
                                                                         second      third
===============================================  ==========  ==========  ==========  ==========
macro allowance of the limits                    47.00       47.00       47.00       47.00
window macro clock pins                          29.44       19.73       19.73       19.73
vector macro clock pins                          4.71        0.14        0.14        0.14
rest of the macro group                          0.29        0.28        0.28        0.28
clock buffers ahead of the gates                 0.75        0.57        0.57        0.57
clock buffers behind the gates                   10.56       8.82        8.89        8.83
clock gates                                      0.36        0.51        0.51        0.51
flops                                            14.04       11.50       11.51       11.50
logic                                            14.51       13.85       13.92       13.86
**power_mw**                                     **121.65**  **102.40**  **102.55**  **102.40**
===============================================  ==========  ==========  ==========  ==========

The second revision draws 0.15 mW more than the first, and the third
0.005 mW more. By unit, the lanes' flops fell from 1.86 to 1.98 mW each to
1.39 to 1.41 mW, the vector rows' from 0.85 to 0.19 mW, and the windows'
from 1.49 to 1.51 mW to 1.37 to 1.38 mW.

The SRAM ports' access duty in the workload, from the final netlist's
simulation (``build/checks_idle_power/workload.act``), is unchanged by the
gates: 47.9% on each window bank's write port, 85.9% on its read port,
1.4% and 4.3% on the vector ring's write and read ports. The root gate is
open in 99.8% of the workload. Its branch now clocks 329 sinks directly
with 3.33 mW of buffers and 1.45 mW of flops, against 515 sinks, 4.22 and
2.11 mW in r31.

Figures
-------

==================================  ===================  ===================  ===================
Figure (sign-off)                   First revision       Second revision      Third revision
==================================  ===================  ===================  ===================
power (workload)                    102.40 mW            102.55 mW            102.40 mW
setup, slow corner                  +0.398 ns            +0.120 ns            +0.397 ns
hold, worst corner and mode         +0.096 ns            +0.097 ns            +0.096 ns
worst slew, slow corner             0.348 ns (SRAM       0.367 ns (SRAM       0.348 ns (SRAM
                                    address pin)         address pin)         address pin)
register clock slew, typical        120.8 ps             126.8 ps             120.8 ps
port skew, slow corner              0.180 ns             0.180 ns             0.181 ns
mean core clock arrival, slow       3.663 ns             3.680 ns             3.664 ns
static IR drop                      0.036%               0.036%               0.036%
cells after synthesis               25,934               26,464               26,002
registers                           6,453                6,463                6,453
cell area                           443,618 um2          446,987 um2          443,618 um2
wire length                         2,216,786 um         2,271,182 um         2,218,949 um
router violations, DRC              0, 0                 0, 0                 0, 0
coverage, lines and branches        99.68%, 99.18%       99.69%, 99.20%       99.68%, 99.18%
mutants, all and control            27 of 30, 19 of 20   27 of 30, 19 of 20   27 of 30, 19 of 20
global-route overflow before        550 tracks           249 tracks (ECO's    4 tracks (the first
detailed routing                                         incremental route)   round, 18 nets)
==================================  ===================  ===================  ===================

Of the first revision's 550 tracks, 390 lie in the central band east of
x = 1439 um, round the current window's third bank, 356 of them on
horizontal edges (the router's congestion report, by place). Release 1.2
ended 887 tracks over in the same band.

The mutant draws leave the same survivors as release 1.2 in each revision
(``tb/README.rst``, "Mutants"). One new mutant in each draw, the test
enable of a window bank's new write gate stuck at 0, was set aside by
sign-off, since it changes only scan shift.

Hold at the SRAM pins, fast corner
----------------------------------

An openroad session on each revision's final netlist and fast-corner
extraction from this run timed hold to the data, address and select pins
of the ten macros. (The record said "all 552"; 50 of them, ``web0`` and
``wmask0`` of each macro, are held by tie cells and have no hold check, as
``make clock_report`` showed later on run r35, where it times the other
502 with the same worst.) The worst is +0.146 ns in all three revisions, at
``u_window_prev.u_bank1.u_macro/din0[16]``, from ``write_data[48]`` of its
bank's new write gate through one hold buffer. The gated macro clock pins
arrive 1.183 to 1.277 ns after the clock port at the fast corner (first
revision)::

    1.39 ^ u_window_prev.u_bank1.u_write_gate.u_gate/GCLK (sdlclkp_2)
    1.39 ^ u_window_prev.u_bank1.u_macro/clk0
    1.32   data required time
    1.47   data arrival time
    0.15   slack (MET)

Own checks
----------

====================================  ===============  ===============  ===============
Check                                 First            Second           Third
====================================  ===============  ===============  ===============
hold-or-advance loop slack            3.348 ns         1.975 ns         3.345 ns
worst loop end                        ``block_row``    ``frame_count``  ``block_row``
idle power, share of the workload's   4.23%            4.27%            4.24%
standard-cell power                   (1.446 of        (1.463 of        (1.446 of
                                      34.135 mW)       34.274 mW)       34.140 mW)
flops behind clock gates              96.55% (6,292    96.55% (6,302    96.55% (6,292
                                      of 6,517)        of 6,527)        of 6,517)
scan shift through every chain        pass (814 and    pass             pass
                                      815 flops)
four-state run, control outputs       none unknown     none unknown     none unknown
frozen macros and power grid          n/a              pass             pass
====================================  ===============  ===============  ===============

The loop is now found by connection (run r32), so the second revision has
9 starts and 67 ends against 8 and 64. The first revision's loop gained
1.68 ns on release 1.2: its worst end is ``block_row[4]`` at 3.348 ns, and
the frame counter's path, 1.670 ns in r31, is no longer under it. Why that
path gained was not traced. Every bad case of the own checks failed as it
must, the new ``make loop_slack_unlisted_case`` among them.

ECO counts
----------

=====================  ==================  ===================
Count (``frozen``)     Second revision     Third revision
=====================  ==================  ===================
cells added            804                 0
cells removed          269                 0
cells moved            0                   0
cells resized          0                   0
nets routed again      3,038               18
spares used            0                   7
=====================  ==================  ===================

The third revision uses two ``or2_2``, one ``nor2_2`` and four ``buf_4``
(``spare_20_6``, ``spare_20_4``, ``spare_20_2``, ``spare_19_2``,
``spare_17_2``, ``spare_15_2`` and ``spare_23_6``). The ``or2`` of bit 9
takes the IDENTITY select from the antenna buffer that drives
``identity_read`` (``doc/eco.rst``, "Patch in gates"). Its route needed one
round, 18 nets, no violation. The base has 32 spare clusters of 13 cells
(416 spares), against 34 in release 1.2, because the lanes hold fewer cells.

Not run
-------

The lock check, which needs ``../shared``. Nothing else was left out: the
hand-off views of all three revisions were rebuilt and checked.
