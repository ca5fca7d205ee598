Whole sign-off of the repaired flow
===================================

The flow of commit 15ac8eb (scan outputs gated with ``scan_mode``, the
repairs of ``flow/antennas.tcl`` after the antenna repair with a 20%
capacitance margin, the hole fill in the GDS step, and the root clock gate
fixed next to ``core_clk``, with the original placement and reserves) was
taken from the floorplan to the GDS and through ``make signoff``
(hand-off views, ``signoff run signoff/occ.toml -j 8 --out
build/signoff_full``, then the own checks). Global routing ended 566 tracks
over its reserve and detailed routing ended clean. Sign-off ended
``SIGNOFF FAIL`` with 26 checks passed::

    OPEN  electrical   17 of 19 items passed
          fail slew/func/ss_100C_1v60: 3 pins over; worst _32564_/A2 0.5655 ns
          (at most 0.5), hold13413/X 0.5655 ns (at most 0.5)
    FAIL  clocks       11 of 13 items passed
          fail slew/func/tt_025C_1v80: 152.22 ps (at most 150),
          u_classifier.context_background[6]$_DFF_P_/CLK; 4 of 6819 pins over
    FAIL  drc          3 of 5 items passed
          fail rule/ct.1_b: 2 of 'ct.1_b : maximum length of mcon : 0.17um'
          at (578.57, 477.27) in occ, (578.57, 477.11) in occ
          fail pending/rule/m4.7: nothing fails under the pending row
    PASS  lvs          11 of 11 items passed
    PASS  slack        42 of 42 items passed
    FAIL  record       17 of 18 items passed
          fail setup_slack_ns: 0.21082, recorded as 0.91128 (within 0.234)

====================================  =======================  =========================
Item                                  r09 (commit 9055df1)     r14 (commit 15ac8eb)
====================================  =======================  =========================
slew and capacitance misses           2 slew (0.59 ns), 1 cap  3 slew (0.5655 ns), no
                                      (29.3 fF)                cap
met4 holes (m4.7)                     1                        0
other DRC rules                       0                        2 (ct.1_b)
``scan_out`` unknown after reset      570 of 1,440 cycles      0 (``xcheck_final``)
loop slack, confirmed                 no (2,732 drivers        4.695 ns, 465 drivers
                                      without parasitics)      without parasitics
clock report                          FAIL                     PASS (-0.023 ns ss,
                                                               -0.007 ns ff)
global-route overflow                 564                      566
setup slack, slow corner              +0.91 ns                 +0.21 ns
hold slack                            passes                   +0.045 ns
register clock slew, typical          passes                   152.2 ps at 4 pins
====================================  =======================  =========================

The antenna cells and the SRAM output of r09 are within their limits now.
The three slew pins are a delay cell of the hold repair that follows the
last design repair, driving a long net. The four clock pins and the lower
setup slack come with the tree that is now built from the root gate next
to the pin. With the gate in the central band (r11) the typical clock slew
was 126 ps and the setup slack 0.56 ns, but that placement also held the
channel mouths free, so the two are not yet separated. The two ct.1_b
markers are one contact: the router dropped an li1-to-met1 via at
(578.63, 477.19) um so that its cut overlaps the cell's own mcon of an
``sdfstp_4`` by 0.045 um, and the two cuts merge into one 0.295 um long.
The router's checker sees a cell shape and a via, each of legal size.
Scan chains of 852 and 853 flops pass the layout check, and the placed
netlist is proved equal to the RTL (``make equivalence``).

The own checks of ``make signoff`` on the same run:

=====================  ======================================================  ======
Check                  Figure                                                  Result
=====================  ======================================================  ======
``xcheck``             no control output unknown after reset, RTL              PASS
``xcheck_placed``      0 unknown control outputs in 1,440 core cycles          PASS
``xcheck_final``       0 unknown control outputs in 1,440 core cycles, final   PASS
                       netlist as sign-off wrote it
``idle_power``         0.958 of 35.372 mW of standard-cell power, 2.71%        PASS
                       (limit 15%), typical corner, sign-off's netlist
``check_gating``       96.77% of flops behind a clock gate (6,599 of 6,819)    PASS
``scan_shift``         8 of 8 chains shift through 852 to 853 flops            PASS
``loop_slack``         4.695 ns (limit 1.0 ns), 465 drivers without            PASS
                       parasitics
``clock_report``       macros against registers -0.023 ns (ss), -0.007 ns (ff) PASS
=====================  ======================================================  ======

Each bad case (``*_case``) failed as it must. ``runs/signoff.csv`` was not
recorded again, since the run failed.
