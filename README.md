# occ: occlusion classifier and background-vector selector

`occ` is one block of a WXGA 120 Hz frame-rate converter, on sky130hd at
85.5 MHz. For every 8x8 block of the interpolated frame it tests up to eight
candidate vectors from the 3x3 neighborhood against the previous, current and
next frames, picks a background vector, and labels each 4x4 sub-block normal,
covering or uncovering with the vector and fetch mode that the interpolator
should use. It holds the three frame windows in nine 256x32 SRAM macros and
two block rows of vectors in one 512x32 macro, and sends one 128-bit record
per block.

The block is delivered in three revisions. The first is the base, which
clamps a candidate projected outside the window to the window edge. The
second is a functional ECO that skips such a candidate. The third is the
first with one late fix, made in metal only on its spare cells, so that a
block that tests fewer than two candidates is labeled normal.

<img src="doc/images/occ_routed.png" alt="Routed layout of the first revision, release 1.4" width="480">

The first revision's routed layout of release 1.4 (commit 4196451, run
r54, `make routed_image`). Only the logic cells are drawn, in gray, so a
darker area holds fewer cells. Two rows of four window macros face the
central logic band, which holds the vector macro at its west end and the
ninth window macro near its east end.

**Release 1.4 mends the throughput fault of every revision, and nothing
of it is signed off.** Each window keeps a table of the place of every
group of three window rows, so the next block's strip enters wherever the
block before has stopped reading, and every revision now meets the
throughput limit on any legal vector field (Status). The first revision's
layout is finished and sign-off ran on it in full (run
[r54](runs/r54_release_1_4.rst)): it misses setup by 0.206 ns on one
endpoint, seven pins miss a slew or capacitance limit, and the workload
takes 108.27 mW against 105, besides the die area. The second revision's
ECO and the third revision's metal stage did not finish on the new base
(Status). The last release whose three layouts all finished is
release 1.3.3 (commit 8d23760, run [r52](runs/r52_release_1_3_3.rst)),
whose throughput misses the limit in every revision, and the table below
gives its figures.

| Target (specification) | First revision | Second revision | Third revision | Checked by |
|---|---|---|---|---|
| core clock 85.5 MHz (11.695 ns), setup at ss 1.60 V 100 C, 5% OCV, 0.35 ns uncertainty, both modes | passes, worst +0.053 ns | passes, worst +0.041 ns | passes, worst +0.053 ns | sign-off |
| hold at ff and ss, 50 ps uncertainty | passes, worst +0.102 ns | passes, worst +0.101 ns | passes, worst +0.101 ns | sign-off |
| hold-or-advance loop keeps 1.0 ns of setup slack | 2.608 ns | 2.759 ns | 2.608 ns | `make loop_slack`, [closure history](runs/loop_history.rst) |
| about 33,000 cells, `CANDIDATES` 6 to 8 | 28,843 cells after synthesis (sign-off's count), 6,581 registers; 475,909 um2 on the final layout with the spares | 28,140 cells, 6,588 registers; 474,305 um2 | 29,109 cells, 6,581 registers; 475,909 um2 (the first revision's cells) | sign-off |
| 46% starting utilization | 38.43% with the spares by the layout check (37.45% by the outline step), listed miss | the same outline | the same outline | `make check_layout` |
| outline at 46%: die at most 2,830,000 um2 | 3,030,478 um2, listed miss after four outlines | the same outline, listed | the same outline, listed | sign-off `goals` |
| outline aspect at most 1.4:1 | 1.3995 | the same | the same | sign-off `goals` |
| throughput: at most 14,843 cycles per full-width block row, any legal vector field (the worst interior row of each bench field) | **misses: 18,665** on `window_a`, `window_b` and the late field; scene 13,770, pans 13,818 and 13,912, saturated 14,151, alternating 13,933 | **misses: 18,834** on `window_a_top` and `window_b_top`, 18,665 on `window_a` and `window_b`; 9,888, 8,495 and 10,986 with 30, 70 and 100% far vectors. A row after rows whose blocks all skip takes longer while the fill catches up (22,099 after two), and the frame keeps its share | misses as the first | sign-off `goals` (bench `+test=workload`) at release 1.3.3; mended in the RTL of release 1.4 (Status) |
| frame within 1,425,000 cycles (60 interpolated frames a second) | **misses**: bound 1,785,734, reached by `window_b` and the late field; `window_a` 1,557,734; saturated 1,353,243, alternating 1,331,470 | **misses**: bound 1,801,958, reached by `window_b_top`; `window_a` 1,557,734, `window_b` 1,785,734; 147,071 on the saturated and alternating fields | as the first | `make frame_cycles`, `make frame_cycles_window` at release 1.3.3; mended in the RTL of release 1.4 (Status) |
| sustained workload at most 105.0 mW at the typical corner, macro allowance included | 104.31 mW | 104.42 mW | 104.31 mW | sign-off `power`, `goals` |
| static IR drop at most 3% per rail | 0.036% | 0.036% | 0.036% | sign-off |
| idle power at most 15% of the workload's standard-cell power, with a record waiting | 4.69% | 4.69% | 4.69% | `make idle_power` |
| at least 90% of flops behind clock gates | 96.60% (6,357 of 6,581, synthesized netlist) | 96.61% (6,431 of 6,657) | 96.60% (6,421 of 6,647, final netlist with spares) | `make check_gating` |
| full scan, eight chains within 5% | 8 chains of 830 and 831, all shift | 8 chains of 830 to 839, all shift | as the first, all shift | `make scan_shift` |
| record within 11 cycles of its last row address | asserted in every bench run | asserted in every bench run | asserted in every bench run | bench |
| port budgets, skew at port registers | pass (skew 0.175 ns of 0.5) | pass (0.176 ns) | pass (0.175 ns) | sign-off `sdc`, `clocks` |
| slew, capacitance, fanout; register clock slew | pass (worst slew 0.361 ns, clock slew 120.3 ps) | pass (worst slew 0.361 ns, clock slew 120.3 ps) | pass (worst slew 0.361 ns, clock slew 122.0 ps) | sign-off |
| DRC, LVS, antennas, routing | pass | pass | pass | sign-off |
| testbench, every port every cycle; gate-level runs | 16 bench items and gate simulation pass | the same | the same | sign-off `bench`, `gatesim` |
| coverage 90% of lines and branches; mutants 26/30 and 14/20 | 99.70% and 99.24%; 29 of 30 and 17 of 20 | 99.26% and 98.51%; 28 of 30 and 18 of 20 | 99.70% and 99.24%; 29 of 30 and 17 of 20 | sign-off |
| no control output unknown after reset (four-state) | none on the RTL, placed and final netlists | none on the final netlist | none on the final netlist | `make xcheck_final` |
| ECO: pins and clock tree frozen; at most 300 cells moved or resized; new flops on existing leaves and chains | n/a | `frozen` passes; 0 moved and 0 resized; 10 flops on existing leaves and chains | `frozen` with `base_layers` passes: no cell added, removed, moved or resized | sign-off `frozen`, `goals` |
| ECO: macros and power grid frozen | n/a | passes | passes | `make check_frozen` |
| pin edges, layers met1 to met5, power on met4 and met5; spare clusters | held by the layout check in CI | the same | the same | `make check_layout` |

The SRAMs have a typical timing view only, so every figure on a path through
a macro is an estimate. `runs/signoff.csv` holds the first revision's
recorded figures of run r54 and the second and third revisions' of run
r52.

## Status

**Release 1.4: function passes in every revision, and the throughput
limit is met on any legal vector field. The layouts are not closed, so
nothing of release 1.4 is signed off.** The first revision's layout figures come
from run r54 on commit 4196451, and the function figures from runs on the
RTL of commits d963c22 and 52285b0 (`make signoff-function`,
`make rev2_function`, `make rev2_coverage`, `make rev3_function`,
`make rev3_coverage`, `make frame_cycles_window`, `model/row_bound.py`).

| Release 1.4, RTL | First revision | Second revision | Third revision | Checked by |
|---|---|---|---|---|
| bench, 16 items | pass | pass | pass | sign-off `bench` (`make signoff-function`, `make rev2_function`, `make rev3_function`) |
| coverage, lines and branches | 99.70%, 99.24% | 99.71%, 99.27% | 99.70%, 99.24% | sign-off `coverage` |
| mutants, all modules and control | 27 of 30, 18 of 20 | 27 of 30, 18 of 20 | 27 of 30, 18 of 20 | sign-off `mutants`; every survivor argued in the [testbench README](tb/README.rst) |
| worst row of the workload run's fields (14,843) | 13,933 | 13,933 | 13,933 | bench `+test=workload` |
| rows, scene and pans | 13,770; 13,818 and 13,912 | the same | the same | bench `+test=workload` |
| rows, 30%, 70%, 100% far vectors | 13,906, 13,915, 13,915 | 9,888, 8,495, 10,986 | as the first | bench `far_fields` |
| rows, saturated, alternating, late | 13,924, 13,933, 13,933 | 1,530, 1,530, 1,530 | as the first | bench `far_fields` |
| rows, `window_a`, `window_b`, `window_a_top`, `window_b_top` | 13,933 each | 13,933 each | 13,933 each | bench `window_fields` |
| whole frames, `window_a`, `window_b`, `window_b_top` (1,425,000) | 1,330,602, 1,331,470, 1,331,470 | the same | the same | `make frame_cycles_window` |
| bound for any vector field: row, row after a row that leaves no beat behind, frame | 14,838, 14,609, 1,396,358 | the same | the same | `model/row_bound.py` |
| synthesis | 31,784 cells, 7,937 registers | | | synthesis |
| starting utilization (46%) | 42.41% by the outline step, listed miss | the same outline | the same outline | `make place` (CI) |
| full scan, eight chains within 5% | 8 chains of 1,000 and 1,001 flops on the placed netlist | | | `make place` (CI) |
| layout, setup and hold at ss (ns) | -0.206 on one endpoint, listed; hold +0.099 | no final layout: -1.38 setup on the ECO's own extraction, two shorts | no layout: the metal stage stopped | sign-off, run [r54](runs/r54_release_1_4.rst) |
| slew, capacitance | 6 slew pins (worst `rec_data[37]` 0.702 ns) and one SRAM output at 28.33 fF, listed | | | sign-off `electrical` |
| power (105.0 mW) | 108.27 mW, listed | | | sign-off `goals` |
| DRC, LVS, antennas, IR drop | pass, no DRC marker, 0.036% | | | sign-off |
| idle power, loop slack, clock gating | 3.94%, 3.409 ns, 92.16% | | | `make idle_power`, `make loop_slack`, `make check_gating` |

The mend:

- Cause: the window holds exactly eight strips of a frame, and the strip of
  block c + 1 entered in row order, three rows at a time, into the places
  of block c's oldest strip in the same order. A last read of that strip
  from window row 1 held group 0 until its second row, and the next block,
  whose first candidate reads the newest strip from row 39, waited 28
  cycles (29 in the second revision): up to 18,665 cycles a row and
  1,785,734 a frame in the first and third revisions, 18,834 and 1,801,958
  in the second (release 1.3.3).
- Mend (commit d963c22, [microarchitecture, "Window memory"](doc/microarchitecture.rst)):
  a group of the new strip takes the place of any group of its own class
  (even or odd) that the block's remaining reads no longer need, and a
  table per pair of word columns keeps where each group went (three bits a
  group). The table shifts by one pair at each strip's last beat, so it
  needs no copy and no reset. The turn of release 1.3.2 is gone, and the
  rule is the same in every revision. The second revision's patch was
  carried onto the new base (52285b0).
- Tests: the bench's `window_fields` and `far_fields` cases and
  `make frame_cycles_window`, which failed on the RTL of release 1.3.3 in
  every revision (rows of 18,665 and 18,834 cycles, frames of 1,557,734 to
  1,801,958), now pass on the plain limits, and the `bench_row_cycles`
  rows are gone from `signoff/pending`.
- Bound: `model/row_bound.py` derives 14,838 cycles a row and 1,396,358 a
  frame for any legal vector field at any phase, against 14,843 and
  1,425,000. The margin of 5 cycles a row is small: any cycle added to a
  block, to the fill path or to the release must be checked against it.
  A table of four-bit places (any released group) would bound a row at
  14,331, and two-bit places in four classes at 15,514, over the limit.
- Layout (runs [r53](runs/r53_place_table_layout.rst) and
  [r54](runs/r54_release_1_4.rst)): the table takes 2,931 cells and 1,356
  registers over release 1.3.3, and the cells then fill about 63% of the
  rows. At the old placement density of 0.70 the central band's logic
  spilled into the outer bands, 439 nets crossed the north macro row where
  about 145 had, and global routing ended 28,597 tracks over; at 0.86 and
  above the central band became too dense. Holding both outer bands at
  most 40% dense during global placement keeps the central logic together
  at 0.82 (commit 823c90b): global routing ends 2,966 tracks over, and the
  first revision routes with no DRC marker. The repair after routing
  needed a fix for loads that are ports (4196451).

Open items:

- First revision of release 1.4, listed in `signoff/pending`: setup
  -0.206 ns on the current frame's place-table pick to its write address,
  six slew pins (output ports driven by a hold buffer alone) and one SRAM
  output 0.8 fF over its capacitance limit, and 108.27 mW against 105.0 mW.
  A form of the pick that selects by the refill flag last passed the bench
  but failed global routing.
- Second revision of release 1.4: its ECO applies within the frozen
  limits, but its timing stage ends at -1.38 ns of setup with 23 slew pins
  and its last route with two shorts, so it has no final layout (run r54).
- Third revision of release 1.4: the metal fix found its spares 846 and
  1,222 um from the logic it joins on the new base, and its check stopped
  at 3.24 ns of slew; the spare clusters or the fix's choice of spares
  must change.
- The bound's worst case, 4 cycles a block where the block before holds
  every even group of its oldest strip until late (review finding DR45,
  [design review](doc/design_review.rst)), is derived by
  `model/row_bound.py` but is not a field of the testbench, whose worst
  row is 13,933 cycles.
- The die area of every revision, and the first revision's starting
  utilization, stand as listed misses in `signoff/pending`. The die area
  stays a miss after four outlines at 46%
  ([turned macros](runs/r19_turned_macros.rst),
  [rows of four](runs/r20_rows_at_46.rst),
  [columns](runs/r29_columns.rst) and
  [present floorplan](runs/r22_present_congestion.rst)).
- Not traced: why the first revision's loop slack rose from 1.670 to
  3.348 ns in release 1.3, and why the second revision's loop gained on
  release 1.1 beyond its patch ([loop trace](runs/r32_loop_trace.rst)).

## Releases

| Release | Commit | Run | First revision | Second revision | Third revision | Open rows (`signoff/pending`) |
|---|---|---|---|---|---|---|
| 1.4 | 4196451 | [r54](runs/r54_release_1_4.rst), ended with an error in the third revision's metal stage | `SIGNOFF FAIL`, 26 checks pass; setup -0.206 ns, 7 slew and capacitance pins, 108.27 mW, all listed; every own check passes | ECO applied (2,017 cells added, one moved, none resized), but its routes end at setup -1.38 ns, 23 slew pins and two shorts, so no final layout | not laid out | `occ:slack`, `occ:electrical`, `occ:goals:power_mw`, `occ:goals:die_area_um2` and `starting_utilization` (first); `occ_eco:goals:die_area_um2` (second); `occ_metal:goals:die_area_um2` (third) |
| 1.3.3 | 8d23760 | [r52](runs/r52_release_1_3_3.rst), 41 minutes, exit 0 | `SIGNOFF OPEN`, 28 checks pass; 104.31 mW; every own check passes | `SIGNOFF OPEN`, 29 checks pass; 104.42 mW; every own check passes | `SIGNOFF OPEN`, 29 checks pass; 104.31 mW; every own check passes | `occ:goals:die_area_um2`, `occ:goals:bench_row_cycles` and `starting_utilization` (first); `occ_eco:goals:die_area_um2` and `occ_eco:goals:bench_row_cycles` (second); `occ_metal:goals:die_area_um2` and `occ_metal:goals:bench_row_cycles` (third) |
| 1.3.2 | 7991146 | [r50](runs/r50_release_1_3_2.rst), 73 minutes, exit 0 (r49 on c0b7828: 40.5 minutes, exit 0, the same verdicts and recorded figures) | `SIGNOFF OPEN`, 28 checks pass; 104.31 mW; every own check passes | `SIGNOFF OPEN`, 29 checks pass; 104.42 mW; every own check passes | `SIGNOFF OPEN`, 29 checks pass; 104.31 mW; every own check passes | `occ:goals:die_area_um2`, `occ:goals:bench_row_cycles` and `starting_utilization` (first); `occ_eco:goals:die_area_um2` (second); `occ_metal:goals:die_area_um2` and `occ_metal:goals:bench_row_cycles` (third) |
| 1.3.1 | bb7fe3f | [r45](runs/r45_release_1_3_1_fifth.rst), 108 minutes, exit 0 | `SIGNOFF OPEN`, 27 checks pass; 102.93 mW; every own check passes | `SIGNOFF OPEN`, 28 checks pass; 103.08 mW; every own check passes | `SIGNOFF OPEN`, 28 checks pass; 102.93 mW; every own check passes | `occ:goals:die_area_um2` and `starting_utilization` (first); `occ_eco:goals:die_area_um2` (second); `occ_metal:goals:die_area_um2` (third); `row_cycles_far_vectors` (first and third) |
| 1.3 | dad65cb | [r34](runs/r34_release_1_3.rst), 44 minutes, exit 0 | `SIGNOFF OPEN`, 27 checks pass; 102.40 mW; every own check passes | `SIGNOFF OPEN`, 28 checks pass; 102.55 mW; every own check passes | `SIGNOFF OPEN`, 28 checks pass; 102.40 mW; every own check passes | `occ:goals:die_area_um2` and `starting_utilization` (first); `occ_eco:goals:die_area_um2` (second); `occ_metal:goals:die_area_um2` (third) |
| 1.2 | 060edc4 | [r31](runs/r31_release_1_2.rst), 52 minutes, exit 0 | `SIGNOFF OPEN`, 27 checks pass; every own check passes | `SIGNOFF OPEN`, 28 checks pass; every own check passes | `SIGNOFF OPEN`, 28 checks pass; every own check passes | `occ:goals:die_area_um2` and `starting_utilization` (first); `occ_eco:goals:die_area_um2` (second); `occ_metal:goals:die_area_um2` (third) |
| 1.2-rc1 | b5011a9 | [r30](runs/r30_release_1_2.rst), 45 minutes, exit 0 | `SIGNOFF OPEN`, 27 checks pass; every own check passes | `SIGNOFF OPEN`, 28 checks pass; every own check passes | `SIGNOFF OPEN`, 27 checks pass; every own check passes | `occ:goals:die_area_um2` and `starting_utilization` (first); `occ_eco:goals:die_area_um2` (second); `occ_metal:goals:die_area_um2` and `occ_metal:electrical`, 2 pins at 0.5014 ns (third) |
| 1.1 | 869706f | [r28](runs/r28_release_1_1.rst), 36 minutes, exit 0 | `SIGNOFF OPEN`, 28 checks pass; every own check passes | `SIGNOFF OPEN`, 29 checks pass; every own check passes | none | `occ:goals:die_area_um2` and `starting_utilization` (first); `occ_eco:goals:die_area_um2` (second) |
| 1.0 | 26c8eb3 | [r26](runs/r26_release_1_0.rst), 38 minutes, exit 0 | `SIGNOFF OPEN`, 28 checks pass; every own check passes | `SIGNOFF OPEN`, 28 checks pass; every own check passes | none | as 1.1, and `occ_eco:electrical`, 21 slew pins (worst 0.884 ns) at the slow corner and one at the typical corner |

Each release is the commit of one `make -j 2 signoff NUM_CORES=8` from a
clean checkout. The runs of release 1.3.1 before r45 (r37 to r39, r43,
r44) are in `runs/`. Releases
1.2 and 1.3 rebuilt and checked the hand-off views
of all three revisions in `build/occ/handoff`, `build/occ_rev2/handoff` and
`build/occ_rev3/handoff` ([Hand-off views](doc/handoff.rst)). Release 1.0
had two earlier runs, commit 09a8109 ([first release 1.0 run](runs/r23_release_1_0.rst)),
in which the second revision had no layout, and commit f98bb33
([second release 1.0 run](runs/r25_release_1_0.rst)), in which its setup
missed by 0.237 ns.

## RTL freeze

The RTL is frozen at commit e9028ca. Since then an RTL change needs a reason
from a report, a review or a failing test. The outline is fixed with it:
die 2059.42 x 1471.52 um (3.030 mm2, aspect 1.400), core 2039.18 x 1449.76
um, from the frozen scan netlist's 346,272 um2 of cells. At 46% those cells
would ask for a 1.50:1 die, so the core is sized by the macro rows at 1.4:1
and the starting utilization (36.7% then, 36.25% now) is a listed miss
(DR13). Two RTL changes followed, each for a failing case of the second
review or of its tests (commits 4234a67 and d64dd1b, [r15](runs/r15_review_cases.rst)),
with the outline kept.

Release 1.2 changes the first revision's netlist, not its RTL: the layout
adds 442 spare cells and 34 tie cells after global placement
(`flow/spare_cells.tcl`), so that a late fix can be made in metal alone, as
the third revision is. The RTL, the synthesized netlist and the outline
stay as they were; the spares raise the starting utilization from 36.25%
to 36.78%.

Release 1.3 changes the RTL for power, each change from a line of release
1.2's power breakdown ([doc/microarchitecture.rst](doc/microarchitecture.rst),
"Power"), with the outline kept and every testbench record on the same
cycle:

| Commit | Change | Reason in the breakdown |
|---|---|---|
| 5b45638 | a clock gate on each SRAM port in the wrappers | 34.15 mW of macro clock pins, charged on every edge; ports accessed in 47.9% (window write), 85.9% (window read), 1.4% and 4.3% (vector) of cycles |
| 5b45638 | the vector rows' count and fetch target behind two leaf gates | 163 flops on the root gate's clock (2.11 mW of flops there), changed only at a store, a take or a frame start |
| 5b45638 | a lane's vertical taps picked after the row registers | the lanes' across stages, the largest gated branches (258 sinks each, 1.1 mW of flops) held two copies of rows that the stage already registers |
| d66382f | each window bank's write registers behind their own gate | 120 write-stage flops loaded on every stored beat (71.8%), a third of them for a bank not written |

The starting utilization falls to 35.27% with them.

Release 1.3.1 mends two design bugs in the RTL, each with a test that
failed before the mend:

| Commit | Change | Bug and test |
|---|---|---|
| 9dfb440 | the status crossing raises no request and holds its holding register from a core reset until the first shadow copy after the release; `STATUS`'s core active has its own flop, 0 in reset | `STATUS` showed frame count 0 with core active 1 during and after a core reset with nothing enabled, and a copy in flight at the reset could copy a changing register; the `core_reset` run reads `STATUS` back to back across resets of 1 to 40 cycles (57 failing reads on the RTL before) |
| 9dfb440, dda9062 | the oldest strip of a frame is released to the next block by groups of three window rows that the remaining reads no longer need, instead of whole | rows took up to 16,587 cycles with every vector anywhere in the 10-bit range; the workload run plays three such fields, and `model/row_cycles.py` measures them (70%: at most 14,535; 100%: still over, listed) |

The outline is kept. Global routing of the mended RTL needed the repairs on
the global routes to aim only 15% and 10% below the limits (commits a9744b3
and b299ee3, [r36](runs/r36_global_route_margins.rst)), the cells on clock
nets held through those repairs (e2d6acc) and the strip below the vector
macro at most half dense (a297f6d, 3f3cdc7); with those the layouts ended as
release 1.3's did (run r45).

Release 1.3.2 mends two design bugs in the RTL, each with a test that
failed before the mend, and makes the throughput goal judge the worst
far-vector field:

| Commit | Change | Bug and test |
|---|---|---|
| 085b4d6 | the window turns the new strip by three groups when the block before's last read of the oldest strip starts at window row 0 (per-slot turn registers in `occ_window`) | rows and frames over the limit when far vectors of both signs meet; the workload run's saturated, alternating and late fields and `make frame_cycles` (bench failed at cycle 1,212 of `far_fields` before) |
| 085b4d6, 30346ac, 57f128c | the second revision counts no read of the oldest strip while no candidate is loaded, and turns no strip | a block with no slot inside held the fill streams low at its token; `credit_wait` (failed at cycle 693 before) |
| 70343b2, bf10bae | the reference model's release rule, `model/row_bound.py`, and `bench_row_cycles` as the worst of all the workload run's fields | sign-off had judged one lucky draw of each far field |
| e533443, 3cf659d | the repair after routing sizes for setup on the extracted wires, adds a mid-wire buffer, and places a spare cluster by the IDENTITY select when none stands within 100 um; the metal stage takes that select directly | the layout trials of the turned strip (run r48): -0.014 ns, one slew pin, and 1.34 ns of slew at the third revision's `or2` |

The outline is kept. The second revision's ECO and the third revision's
metal stage run again on the new base, so none of their scripts became
unneeded. The place-table trial's RTL is kept as
`runs/r46_place_table.patch`, which applies at commit 616598f and is
outside the build and CI.

Release 1.3.3 changes no RTL and no layout script, so the layouts, the ECO
and the metal stage are release 1.3.2's. Its commits add the window fields
to the testbench (dd62acf) with their whole frames and listed-miss check
(208d5d0, d44970d), derive the second revision's bound in the model
(09b2a1e), and list the result (8d23760).

Release 1.4 mends the throughput fault of every revision, with tests that
failed before the mend, and keeps the outline:

| Commit | Change | Bug and test |
|---|---|---|
| 610205c | the reference model's release: a group of the next block's strip takes any released group of its class (even or odd), and `model/row_bound.py` derives the bound of every revision under it | the bound was 18,665 cycles a row (18,834 in the second revision) on legal fields; now 14,838 |
| d963c22 | a table of group places in each window, shifted by one pair at each strip's last beat, and the sequencer's mask and count of released groups; the turn of release 1.3.2 is removed | the window fields took 18,665 and 18,834 cycles a row; bench `window_fields` and `make frame_cycles_window` now pass in every revision |
| 52285b0 | the second revision's patch carried onto the new base | the bench's sixteen runs pass on the patched RTL |
| b304584 | placement density 0.86 | at 0.70 global routing ended 28,597 tracks over (run r53) |
| 823c90b, 4196451 | the outer bands at most 40% dense in global placement at 0.82, and the repair after routing finds pins through the timer | global routing overflowed at every density; the repair stopped on a port load (run r54) |

The second revision's ECO scripts and the third revision's metal stage
are unchanged and ran on the new base in run r54.

## Make targets

| Target | What it does |
|---|---|
| `make synth` | synthesis of the full design at `CANDIDATES` = 8 |
| `make floorplan`, `make place` | outline, macro rows, pins, taps, power grid and scan swap, then global placement, scan stitching, detailed placement and the placement checks |
| `make check_layout`, `make equivalence`, `make early_place` | floorplan and scan targets on the placed design, the placed netlist against the RTL, and sign-off's early run on the placed DEF |
| `make cts`, `make route`, `make route_repair`, `make gds` | clock tree, routing, slew, capacitance and fanout repair of the routed layout on sign-off's parasitics, and the filled and merged GDS |
| `make handoff`, `make handoff_rev2`, `make handoff_rev3` | GDS, LEF abstract, Liberty and SPEF per corner, netlist and SDC of each revision |
| `make -j 2 signoff` | all three revisions from a clean checkout: layout, hand-off views, the whole sign-off with `--record`, then every own check of each |
| `make signoff-function` | sign-off's function checks (bench, coverage and mutants) |
| `make rev2_rtl`, `rev2_synth`, `rev2_function`, `rev2_coverage`, `rev2_modules` | the second revision's RTL (`eco/occ_rev2.patch` applied to a copy in `build/occ_rev2/rtl`), its synthesis, its lock, design and bench checks, its mutants and coverage, and cell counts of both revisions by changed module |
| `make rev2_gds`, `rev2_counts`, `rev2_signoff`, `rev2_checks` | its ECO layout, its counts against the base, its sign-off and its own checks |
| `make check_frozen`, `make check_frozen_case` | the second revision's macros and power grid against the base's final DEF, and the check's bad cases |
| `make rev3_rtl`, `rev3_synth`, `rev3_function`, `rev3_coverage` | the third revision's patched RTL (`eco/occ_rev3.patch`), its synthesis, its lock, design and bench checks, and its mutants and coverage |
| `make rev3_gds`, `rev3_counts`, `rev3_checks` | its metal stage on spares and its GDS, its counts against the base (all zero) with the spares used, and its own checks |
| `make rev3_bench_case`, `make rev3_layout_case` | the bench on the first revision's RTL with the third revision's records, and the metal stage without its spare buffers, which must both fail |
| `make -k own_checks` | the project's own checks and their bad cases |
| `make idle_power`, `make loop_slack`, `make clock_report` | own checks on the final layout: idle power, the hold-or-advance loop's slack, and the clock tree's insertion delay with hold at the SRAMs' data, address and select pins at each corner |
| `make loop_slack_tree` | the loop's slack after the clock tree, with placement parasitics, to judge a floorplan before routing |
| `make power_tree` | the workload's power after the clock tree, with placement parasitics, broken down by part, unit, clock branch and SRAM port duty (`scripts/power_breakdown.py`), to judge a power measure before routing |
| `make readme_image`, `make routed_image`, `make routed_image_rev2`, `make routed_image_rev3` | the layout pictures in `doc/images` |
| `make global_route OCC_FLOORPLAN=columns`, `make variant_images OCC_FLOORPLAN=columns` | the column floorplan in `build/occ/flow_columns`, up to its global route, which stops on congestion, and its pictures |
| `make frame_cycles` | the whole 96-row saturated and alternating frames on each revision's RTL, with the worst row and the frame's cycles |
| `make frame_cycles_window` | the whole window-field frames (`window_a`, `window_b`, `window_b_top`) on each revision's RTL, with the worst row and each frame's cycles |
| `python3 model/row_cycles.py`, `python3 model/row_bound.py` | rows and frames of the far-vector and window fields in the reference model, and each revision's bound for any vector field checked against the model (exits 1 when a bound is over the limit) |
| `make ci` | what CI runs |

CI runs `bash .ci/run`, which installs what it needs and runs `make ci`. That
covers sign-off's function checks (`lock`, `design`, `bench`, `mutants`), the
same `lock`, `design` and `bench` checks on the second and third revisions'
patched RTL, the whole far-vector and window-field frames of the three revisions,
synthesis and the layout flow through detailed placement with
its checks (unconstrained endpoints, constraints that match nothing, macro
legality, unconnected supplies), an equivalence proof of the placed netlist
against the RTL, sign-off's early run on the placed DEF, and the layout check
of floorplan and scan targets with its failing case. The last line counts the
steps that passed and failed.

Results go to `build/`, which should be a link to a folder outside the
checkout. Every stage is redone when the content of its inputs changes.

## Tools

The project needs these installed tools:

- `signoff`, the project's sign-off command. Only `SIGNOFF PASS` is signed off.
- the team's synthesis, place-and-route, simulation and equivalence tools.
  Everything that names them is in [tools/](tools/README.rst), with their
  versions and the steps they run.
- OpenROAD-flow-scripts in `$FLOW_HOME`, whose stages the layout flow runs,
  OpenROAD, which draws the pictures, and the sky130A kit in `$PDK_ROOT`.
- Verilator for the testbench, and Python 3 for the reference model and the
  case generator.

## Documents and runs

- [Specification](doc/specification.rst), the plan, with its floorplan and
  clocking. The cycle-exact reference model is in `model/`.
- [Interface](doc/interface.rst) and [Microarchitecture](doc/microarchitecture.rst)
- [Floorplan](doc/floorplan.rst)
- [ECO revisions](doc/eco.rst), the second and third revisions with their
  counts and layout pictures
- [Hand-off views](doc/handoff.rst) and [Integration notes](doc/integration.rst)
- [Design review](doc/design_review.rst)
- [Runs](runs/README.rst), the table of runs and a record of each run that
  decided something, and the loop's [closure history](runs/loop_history.rst)

The RTL is in `rtl/`, one module per file. The self-checking testbench and
the SRAM simulation models are in `tb/`, and its generated cases with their
generator in `tests/cases/`. Constraints by mode (`func`, `shift`) and the
flow's SDC are in `constraints/`, layout settings and hooks in `flow/`, the
ECO patches, make includes and layout stages in `eco/`, and the sign-off
configuration, locked limits and pending list in `signoff/`. `scripts/` holds
the layout check, the CI driver, the own checks, and the crossing count and
overflow map of the column floorplan.
