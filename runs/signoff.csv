name,figure,value
occ,bench_cycles,35213
occ,bench_row_cycles,13770
occ,bench_row_cycles_pan_left,13912
occ,bench_row_cycles_pan_right,13818
occ,cell_area_um2,443618
occ,core_area_um2,2.95632e+06
occ,die_area_um2,3.03048e+06
occ,die_aspect,1.39952
occ,excepted_endpoints,376
occ,exceptions,9
occ,hold_slack_ns,0.095799
occ,max_delays_ns,11.695
occ,period_ns,11.695
occ,power_mw,102.397
occ,setup_slack_ns,0.398321
occ,synth_cells,25934
occ,timed_endpoints,28631
occ,wire_length_um,2.21679e+06
occ_eco,bench_cycles,35213
occ_eco,bench_row_cycles,13770
occ_eco,bench_row_cycles_pan_left,13912
occ_eco,bench_row_cycles_pan_right,13818
occ_eco,cell_area_um2,446987
occ_eco,core_area_um2,2.95632e+06
occ_eco,die_area_um2,3.03048e+06
occ_eco,die_aspect,1.39952
occ_eco,eco_cells_changed,0
occ_eco,excepted_endpoints,376
occ_eco,exceptions,9
occ_eco,hold_slack_ns,0.096767
occ_eco,max_delays_ns,11.695
occ_eco,period_ns,11.695
occ_eco,power_mw,102.546
occ_eco,setup_slack_ns,0.120495
occ_eco,synth_cells,26464
occ_eco,timed_endpoints,28673
occ_eco,wire_length_um,2.27118e+06
occ_metal,bench_cycles,35213
occ_metal,bench_row_cycles,13770
occ_metal,bench_row_cycles_pan_left,13912
occ_metal,bench_row_cycles_pan_right,13818
occ_metal,cell_area_um2,443618
occ_metal,core_area_um2,2.95632e+06
occ_metal,die_area_um2,3.03048e+06
occ_metal,die_aspect,1.39952
occ_metal,excepted_endpoints,376
occ_metal,exceptions,9
occ_metal,hold_slack_ns,0.095799
occ_metal,max_delays_ns,11.695
occ_metal,period_ns,11.695
occ_metal,power_mw,102.403
occ_metal,setup_slack_ns,0.397065
occ_metal,synth_cells,26002
occ_metal,timed_endpoints,28631
occ_metal,wire_length_um,2.21895e+06
