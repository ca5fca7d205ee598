name,figure,value
occ,bench_cycles,35213
occ,bench_row_cycles,13770
occ,bench_row_cycles_pan_left,13912
occ,bench_row_cycles_pan_right,13818
occ,cell_area_um2,456346
occ,core_area_um2,2.95632e+06
occ,die_area_um2,3.03048e+06
occ,die_aspect,1.39952
occ,excepted_endpoints,236
occ,exceptions,9
occ,hold_slack_ns,0.063239
occ,max_delays_ns,11.695
occ,period_ns,11.695
occ,power_mw,121.016
occ,setup_slack_ns,0.321733
occ,synth_cells,26160
occ,timed_endpoints,29959
occ,wire_length_um,2.33234e+06
occ_eco,bench_cycles,35213
occ_eco,bench_row_cycles,13770
occ_eco,bench_row_cycles_pan_left,13912
occ_eco,bench_row_cycles_pan_right,13818
occ_eco,cell_area_um2,459197
occ_eco,core_area_um2,2.95632e+06
occ_eco,die_area_um2,3.03048e+06
occ_eco,die_aspect,1.39952
occ_eco,eco_cells_changed,0
occ_eco,excepted_endpoints,236
occ_eco,exceptions,9
occ_eco,hold_slack_ns,0.068911
occ_eco,max_delays_ns,11.695
occ_eco,period_ns,11.695
occ_eco,power_mw,121.148
occ_eco,setup_slack_ns,0.11913
occ_eco,synth_cells,26331
occ_eco,timed_endpoints,30001
occ_eco,wire_length_um,2.39083e+06
