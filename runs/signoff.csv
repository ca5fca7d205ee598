name,figure,value
occ,bench_cycles,35213
occ,bench_row_cycles,13933
occ,bench_row_cycles_alternating,13933
occ,bench_row_cycles_far100,13915
occ,bench_row_cycles_far30,13906
occ,bench_row_cycles_far70,13915
occ,bench_row_cycles_late,13933
occ,bench_row_cycles_pan_left,13912
occ,bench_row_cycles_pan_right,13818
occ,bench_row_cycles_saturated,13924
occ,bench_row_cycles_scene,13770
occ,bench_row_cycles_window_a_row1,13915
occ,bench_row_cycles_window_a_row2,13933
occ,bench_row_cycles_window_a_top_row1,13915
occ,bench_row_cycles_window_a_top_row2,13933
occ,bench_row_cycles_window_b_row1,13933
occ,bench_row_cycles_window_b_row2,13933
occ,bench_row_cycles_window_b_top_row1,13933
occ,bench_row_cycles_window_b_top_row2,13933
occ,cell_area_um2,538952
occ,core_area_um2,2.95632e+06
occ,die_area_um2,3.03048e+06
occ,die_aspect,1.39952
occ,excepted_endpoints,284
occ,exceptions,9
occ,hold_slack_ns,0.099213
occ,max_delays_ns,11.695
occ,period_ns,11.695
occ,power_mw,108.27
occ,setup_slack_ns,-0.205948
occ,synth_cells,31774
occ,timed_endpoints,34812
occ,wire_length_um,2.80783e+06
occ_eco,bench_cycles,35213
occ_eco,bench_row_cycles,18834
occ_eco,bench_row_cycles_alternating,1530
occ_eco,bench_row_cycles_far100,10986
occ_eco,bench_row_cycles_far30,9888
occ_eco,bench_row_cycles_far70,8495
occ_eco,bench_row_cycles_late,1530
occ_eco,bench_row_cycles_pan_left,13912
occ_eco,bench_row_cycles_pan_right,13818
occ_eco,bench_row_cycles_saturated,1530
occ_eco,bench_row_cycles_scene,13770
occ_eco,bench_row_cycles_window_a_row1,13915
occ_eco,bench_row_cycles_window_a_row2,18665
occ_eco,bench_row_cycles_window_a_top_row1,13915
occ_eco,bench_row_cycles_window_a_top_row2,18834
occ_eco,bench_row_cycles_window_b_row1,18665
occ_eco,bench_row_cycles_window_b_row2,18665
occ_eco,bench_row_cycles_window_b_top_row1,18834
occ_eco,bench_row_cycles_window_b_top_row2,18834
occ_eco,cell_area_um2,474305
occ_eco,core_area_um2,2.95632e+06
occ_eco,die_area_um2,3.03048e+06
occ_eco,die_aspect,1.39952
occ_eco,eco_cells_changed,0
occ_eco,excepted_endpoints,246
occ_eco,exceptions,9
occ_eco,hold_slack_ns,0.101242
occ_eco,max_delays_ns,11.695
occ_eco,period_ns,11.695
occ_eco,power_mw,104.424
occ_eco,setup_slack_ns,0.040794
occ_eco,synth_cells,28140
occ_eco,timed_endpoints,29365
occ_eco,wire_length_um,2.54424e+06
occ_metal,bench_cycles,35213
occ_metal,bench_row_cycles,18665
occ_metal,bench_row_cycles_alternating,13933
occ_metal,bench_row_cycles_far100,14164
occ_metal,bench_row_cycles_far30,13910
occ_metal,bench_row_cycles_far70,14040
occ_metal,bench_row_cycles_late,18665
occ_metal,bench_row_cycles_pan_left,13912
occ_metal,bench_row_cycles_pan_right,13818
occ_metal,bench_row_cycles_saturated,14151
occ_metal,bench_row_cycles_scene,13770
occ_metal,bench_row_cycles_window_a_row1,13915
occ_metal,bench_row_cycles_window_a_row2,18665
occ_metal,bench_row_cycles_window_a_top_row1,13915
occ_metal,bench_row_cycles_window_a_top_row2,13933
occ_metal,bench_row_cycles_window_b_row1,18665
occ_metal,bench_row_cycles_window_b_row2,18665
occ_metal,bench_row_cycles_window_b_top_row1,13933
occ_metal,bench_row_cycles_window_b_top_row2,13933
occ_metal,cell_area_um2,475909
occ_metal,core_area_um2,2.95632e+06
occ_metal,die_area_um2,3.03048e+06
occ_metal,die_aspect,1.39952
occ_metal,excepted_endpoints,246
occ_metal,exceptions,9
occ_metal,hold_slack_ns,0.101476
occ_metal,max_delays_ns,11.695
occ_metal,period_ns,11.695
occ_metal,power_mw,104.311
occ_metal,setup_slack_ns,0.053107
occ_metal,synth_cells,29109
occ_metal,timed_endpoints,29329
occ_metal,wire_length_um,2.50237e+06
