Runs
====

Every run that decided something has a short record in this folder. The
table gives the figures of each, at the last stage that the run reached.
Timing is at the slow corner (ss, 1.60 V, 100 C) with 5% derate and 0.35 ns
of setup uncertainty, and hold at the fast corner. Figures before the clock
tree use ideal clocks. The SRAMs have a typical timing view only, so every
figure on a path through a macro is an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - :doc:`r01_first_synthesis`
     - feafb97
     - synthesis
     - -0.73
     - -3.3
     - n/a
     - n/a
     - n/a
     - 284,405 (323,334 with scan)
   * - :doc:`r02_first_placement`
     - feafb97
     - detailed placement
     - -1.29
     - -39.1
     - -0.53
     - 12,218
     - n/a
     - 0.304 mm2 with scan
   * - :doc:`r03_frame_start_path`
     - ed9d3a3
     - detailed placement
     - -1.97
     - -70.2
     - -0.53
     - not run
     - n/a
     - 323,334 with scan
   * - :doc:`r05_congestion`
     - cdd81d4
     - detailed placement
     - -0.82
     - -32.2
     - -0.53
     - 3,192 (20,202 on the first floorplan)
     - n/a
     - 323,334 with scan
   * - :doc:`r06_back_half_stages`
     - bc47e23
     - detailed placement
     - +0.64
     - 0.0
     - -0.53
     - 4,294
     - n/a
     - 303,509 (346,272 with scan)
   * - :doc:`r07_first_route`
     - b7597c4
     - GDS, whole sign-off
     - +0.79
     - 0.0
     - +0.10
     - 477
     - 0
     - 441,916 with scan, tree and repairs
   * - :doc:`r08_antenna_clock_slew`
     - 9055df1
     - GDS, sign-off checks of the layout
     - +0.91
     - 0.0
     - +0.11
     - 564
     - 0
     - not measured
   * - :doc:`r09_whole_signoff`
     - 9055df1
     - GDS, whole sign-off (recorded)
     - slack passes
     - 0.0
     - slack passes
     - 564
     - 1 (m4.7, kit deck)
     - as r08

   * - :doc:`r10_final_netlist_parasitics`
     - 9055df1
     - GDS of r09, extraction only
     - as r09
     - 0.0
     - as r09
     - 564
     - 1 (m4.7, filled by the new GDS step)
     - as r08
   * - :doc:`r11_channel_mouths`
     - 165d9ea, root gate not fixed
     - GDS, electrical and timing checks
     - +0.56
     - 0.0
     - +0.09
     - 152
     - 0
     - not measured
   * - :doc:`r12_placement_trials`
     - trials on 165d9ea
     - global route
     - not timed
     - not timed
     - not timed
     - 718, 3,577 and 1,472
     - n/a
     - not measured
   * - :doc:`r13_reserves_and_slew`
     - 165d9ea and trials
     - GDS, electrical and timing checks
     - +0.55 (+0.18 to +0.69 in the trials)
     - 0.0
     - +0.02
     - 59 (59 to 566 in the trials)
     - 0
     - not measured
   * - :doc:`r14_whole_signoff`
     - 15ac8eb
     - GDS, whole sign-off
     - +0.21
     - 0.0
     - +0.05
     - 566
     - 2 (ct.1_b, kit deck)
     - 444,830
   * - :doc:`r15_review_cases`
     - 4234a67, d64dd1b
     - RTL, bench and reference model
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 26,170 cells and 6,831 registers after synthesis (26,112 and 6,819 at the freeze)
   * - :doc:`r16_whole_signoff`
     - bfafd1b
     - GDS, whole sign-off (recorded)
     - +0.556
     - 0.0
     - +0.108
     - 1,096 (final congestion table)
     - 0 (kit deck)
     - 453,411
   * - :doc:`r17_clock_leaves`
     - f0da05a
     - GDS, whole sign-off (recorded)
     - +0.703
     - 0.0
     - +0.109
     - 991 (final congestion table)
     - 0 (kit deck)
     - 453,185
   * - :doc:`r18_route_repair`
     - af7a4ff
     - GDS after the repair on the routed layout; sign-off timing, electrical and layout checks
     - +0.703
     - 0.0
     - +0.109
     - 991 (final congestion table)
     - 0 (kit deck)
     - 453,212
   * - :doc:`r19_turned_macros`
     - 4045a04, ``OCC_FLOORPLAN=turned``
     - global route, stopped on congestion
     - +0.59 after the tree, -0.58 at global route
     - 0.0, -22.7
     - +0.14 after the tree
     - 15,810 (final congestion table)
     - n/a
     - 425,193 with taps, after the tree
   * - :doc:`r20_rows_at_46`
     - 69e07b7, with the band-by-band scan stitch of r20
     - global route (failed)
     - -4.78 (after the tree)
     - -92.0
     - -0.14
     - 89,889
     - n/a
     - n/a
   * - :doc:`r21_eco_revision2`
     - db90b52, ECO on the repaired base of f0da05a
     - GDS of the second revision, whole sign-off (recorded, open)
     - -0.938
     - -12.53
     - +0.088
     - not measured
     - 0 (kit deck)
     - 465,577
   * - :doc:`r22_present_congestion`
     - 291ac81
     - GDS after the repair on the routed layout, whole sign-off
     - +0.322
     - 0.0
     - +0.063
     - 455 (final congestion table)
     - 0 (kit deck)
     - 456,350
   * - :doc:`r23_release_1_0`
     - 09a8109
     - both revisions from a clean checkout; first revision whole sign-off (recorded), second revision's ECO route failed
     - +0.322
     - 0.0
     - +0.063
     - 455 (final congestion table)
     - 0 (kit deck)
     - 456,346
   * - :doc:`r24_eco_final_base`
     - b9bf9b0 to f98bb33
     - second revision's ECO on the final base, trials A to M (K, with the last repair of K4, is delivered)
     - -0.237 (trial K)
     - -0.68
     - n/a
     - 1,379 over 115% (trial K, whole signal route)
     - n/a
     - n/a
   * - :doc:`r25_release_1_0`
     - f98bb33
     - both revisions from a clean checkout, whole sign-off of each (recorded), hand-off views, own checks
     - +0.322; second revision -0.237
     - 0.0; -0.68
     - +0.063; +0.079
     - 455 (first revision)
     - 0 (kit deck), both
     - 456,346; 481,727
   * - :doc:`r26_release_1_0`
     - 26c8eb3 (release 1.0)
     - both revisions from a clean checkout, with the second revision's last repair; whole sign-off of each (recorded), hand-off views, own checks
     - +0.322; second revision +0.006
     - 0.0; 0.0
     - +0.063; +0.079
     - 455 (first revision)
     - 0 (kit deck), both
     - 456,346; 481,770
   * - :doc:`r27_eco_block_start`
     - 95ddc39, a16e1af
     - second revision: redesigned block start, incremental ECO route, trials 1 to 3, sign-off of trial 1 (whole) and trial 3 (partial)
     - second revision +0.124 (trial 1)
     - 0.0
     - +0.069 (trial 1)
     - 453 after the ECO's first global pass, cleared
     - 0, 0
     - 459,231 (trial 1)
   * - :doc:`r28_release_1_1`
     - 869706f (release 1.1)
     - both revisions from a clean checkout; whole sign-off of each (recorded), hand-off views, own checks
     - +0.322; second revision +0.119
     - 0.0; 0.0
     - +0.063; +0.069
     - 455 (first revision)
     - 0 (kit deck), both
     - 456,346; 459,197
   * - :doc:`r29_columns`
     - 218edcf, ``OCC_FLOORPLAN=columns``; plan and three rounds
     - global route, stopped on congestion (each round)
     - +0.35, +0.28, +0.44, +0.60 after the tree
     - 0.0
     - +0.11 to +0.14 after the tree
     - 11,023; 9,374; 23,279; 19,229
     - n/a
     - 414,723 with taps after the tree (plan)
   * - :doc:`r30_release_1_2`
     - b5011a9 (release 1.2-rc1)
     - all three revisions from a clean checkout; whole sign-off of each (recorded), hand-off views, own checks
     - +0.372; second revision +0.139; third +0.372
     - 0.0; 0.0; 0.0
     - +0.053; +0.053; +0.053
     - 887 (first revision); 224 (second, ECO route); 2 (third, metal route)
     - 0 (kit deck), all three
     - 466,137; 468,956; 466,137
   * - :doc:`r31_release_1_2`
     - 060edc4 (release 1.2)
     - all three revisions from a clean checkout, the third with its changed nets routed among held wires; whole sign-off of each (recorded), hand-off views, own checks
     - +0.372; second revision +0.139; third +0.378
     - 0.0; 0.0; 0.0
     - +0.053; +0.053; +0.053
     - 887 (first revision); 224 (second, ECO route); 3 (third, first metal route round)
     - 0 (kit deck), all three
     - 466,137; 468,956; 466,137
   * - :doc:`r32_loop_trace`
     - 060edc4
     - timing sessions on r31's sign-off netlists: the loop traced, and checked by connection
     - loop +1.670 (first); +2.569 (second)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - :doc:`r33_power_measures`
     - 5b45638 to 0e0ab3f
     - each power measure after the tree; layouts of all three revisions with sign-off's slack, electrical, clocks and power
     - +0.398; second revision +0.121; third +0.397
     - 0.0; 0.0; 0.0
     - +0.096; +0.097; +0.096
     - 592 (with the first three measures); 550 (all)
     - 0
     - n/a
   * - :doc:`r34_release_1_3`
     - dad65cb (release 1.3)
     - all three revisions from a clean checkout with the power measures; whole sign-off of each (recorded), hand-off views, own checks
     - +0.398; second revision +0.120; third +0.397
     - 0.0; 0.0; 0.0
     - +0.096; +0.097; +0.096
     - 550 (first revision); 249 (second, ECO route); 4 (third, metal route)
     - 0 (kit deck), all three
     - 443,618; 446,987; 443,618
   * - :doc:`r35_release_1_3_repeat`
     - 14b955e
     - release 1.3 repeated on a new build machine; hold at the SRAM pins by the clock report
     - +0.398; second revision +0.120; third +0.397
     - 0.0; 0.0; 0.0
     - +0.096; +0.097; +0.096
     - 550 (first revision); 249 (second, ECO route); 4 (third, metal route)
     - 0 (kit deck), all three
     - 443,618; 446,987; 443,618
   * - :doc:`r36_global_route_margins`
     - 9dfb440 to dda9062, scratch checkouts
     - first revision with the status and strip-release fixes, to global route; every trial stopped there, until the repairs on the global routes dropped their margins
     - n/a
     - n/a
     - n/a
     - 16,592 to 112,898 after the repairs; 5,486 with the fix, then 0 detailed-route violations
     - n/a
     - n/a
   * - :doc:`r37_release_1_3_1_first`
     - dc56b73
     - release run of 1.3.1; stopped by the third revision's metal stage before any sign-off
     - n/a
     - n/a
     - n/a
     - 5,486 (first revision)
     - n/a
     - n/a
   * - :doc:`r38_release_1_3_1_second`
     - ad5d8e3
     - release run of 1.3.1; first revision fails slack, clocks and DRC; second revision fails slack, clocks and electrical; third not laid out
     - -0.945; second revision -6.278
     - n/a
     - n/a
     - n/a
     - 10 ``ct.1_b`` markers (first revision)
     - n/a
   * - :doc:`r39_release_1_3_1_third`
     - b299ee3
     - release run of 1.3.1 with margins of 15% and 10% on the global routes; first revision fails clocks (port skew 1.06 ns) and electrical (4 pins); second and third not laid out
     - +0.064
     - 0.0
     - +0.092
     - n/a
     - 0 (kit deck)
     - 455,212
   * - :doc:`r41_clock_cells_held`
     - e2d6acc
     - r39's placement and tree; cells on clock nets held through the repairs on the global routes; clocks pass, first revision fails slack, electrical and DRC in the strip below the vector macro
     - -0.164
     - -0.2
     - +0.099
     - 2,497
     - 2 (kit deck)
     - 452,339
   * - :doc:`r42_hold_margin`
     - cff8186
     - global route, stopped on congestion with a hold margin of 0.10 ns
     - n/a
     - n/a
     - n/a
     - 9,259
     - n/a
     - n/a
   * - :doc:`r43_release_1_3_1_fourth`
     - f3f58fc
     - release run of 1.3.1 from a clean checkout; first revision as r41, second fails slack and electrical, third's metal stage stopped
     - -0.164
     - -0.2
     - +0.099
     - 2,497
     - 2 (kit deck)
     - 452,339
   * - :doc:`r44_strip_density`
     - 3f3cdc7
     - release run of 1.3.1 with the strip below the vector macro at most half dense; first revision SIGNOFF OPEN on the die area alone; stopped in the second revision's ECO
     - +0.018
     - 0.0
     - +0.112
     - 960
     - 0 (kit deck)
     - 456,823
   * - :doc:`r45_release_1_3_1_fifth`
     - bb7fe3f
     - release run of 1.3.1; all three revisions SIGNOFF OPEN on the die area alone, every own check passes
     - +0.018
     - 0.0
     - +0.112
     - 960
     - 0 (kit deck)
     - 456,823
   * - :doc:`r46_place_table`
     - 616598f and ``r46_place_table.patch``
     - trial of a table of group places in each window; bench passes, but global routing fails at 31,530 tracks over (96,524 at the first routes)
     - n/a
     - n/a
     - n/a
     - 31,530
     - n/a
     - 2,404,485 with the macros, by synthesis
   * - :doc:`r47_turn_every_strip`
     - trial on 085b4d6's parent
     - trial of a turn of three groups for every strip; layout passes slack, electrical and clocks, but some fields get slower
     - +0.258
     - 0.0
     - +0.088
     - 1,561 to 2,011
     - n/a
     - n/a
   * - :doc:`r48_turned_strip_trials`
     - 085b4d6 to 3cf659d
     - trials of the turned strip; first revision -0.014 ns and one slew pin, mended by the setup sizing and the mid-wire buffer after routing; second revision's ECO and third revision's metal stage mended
     - +0.053
     - 0.0
     - +0.102
     - 936
     - n/a
     - n/a
   * - :doc:`r50_release_1_3_2`
     - 7991146 (r49: c0b7828, the same figures; its reports were lost)
     - release run of 1.3.2; first and third revisions SIGNOFF OPEN on the die area and the late field's 18,665 cycles a row, second on the die area alone; every own check passes
     - +0.053
     - 0.0
     - +0.102
     - 941
     - 0 (kit deck)
     - 475,909
   * - :doc:`r51_window_field_bounds`
     - 09b2a1e
     - reference model only: the window fields miss the row limit in every revision (18,665, and 18,834 in the second), bounds of the second revision, and a turn set by the last read, which leaves the spread field at 17,267
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - :doc:`r52_release_1_3_3`
     - 8d23760
     - release run of 1.3.3, the layouts of r50 with the window fields in the bench; all three revisions SIGNOFF OPEN on the die area and bench_row_cycles (18,665, 18,834 and 18,665); every own check passes
     - +0.053
     - 0.0
     - +0.102
     - 936
     - 0 (kit deck)
     - 475,909
   * - :doc:`r53_place_table_layout`
     - working tree of d963c22, and b304584
     - layout trials of the table of group places (four-bit, three-bit in two classes, two-bit in four) at placement densities 0.64 to 0.94 and with the outer bands held thin; at 0.86 the first revision routes but misses setup by 2.72 ns and its repair after routing leaves 36 shorts; at 0.82 with both bands at most 40% dense global routing ends 2,966 tracks over with setup met on its wires, taken by the release run
     - -2.72 at 0.86, 0.00 at 0.82 with thin bands (global routes)
     - not read
     - not read
     - 2,966
     - 0 after routing (0.86 and 0.82)
     - n/a
   * - :doc:`r54_release_1_4`
     - 4196451
     - release run of 1.4, the first layout of the group place tables; first revision SIGNOFF FAIL on setup (-0.206 ns, one endpoint), 7 slew and capacitance pins and 108.27 mW, all listed, with every own check passing; the third revision's metal stage stopped on far spares
     - -0.206
     - -0.206
     - +0.099
     - 2,966
     - 0 (kit deck)
     - 538,952

Overflow is the number of global-route tracks over capacity in a trial
global route of the placed design, and from r07 on in the flow's own global
route after the clock tree, with the reserves of ``doc/floorplan.rst``
(Routing). DRC counts are the detailed router's, once the design is routed.

The hold-or-advance loop's slack over all of these runs, for every
revision, is kept in :doc:`loop_history`.

RTL freeze
----------

The RTL was frozen at commit e9028ca, the last change to ``rtl/``, after the
placed timing of r06 met the clock with margin and the whole sign-off of r07
passed the bench, coverage, mutants, gate simulation and equivalence on it.
The outline was fixed with it: die 2059.42 x 1471.52 um (3.030 mm2), core
2039.18 x 1449.76 um, from the frozen scan netlist's 346,272 um2 of cells
(DR13). Since then an RTL change needs a reason from a report, a review or a
failing test.

Two changes followed, both with the outline kept. Commit 4234a67 fixed three
cases of a second review of the plan (marker wait, early strip release,
output queue gate), and commit d64dd1b the register copy after a core reset
that its new tests found (``r15_review_cases``).
