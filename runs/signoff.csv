name,figure,value
occ,bench_cycles,35214
occ,bench_row_cycles,13774
occ,cell_area_um2,446909
occ,core_area_um2,2.95632e+06
occ,die_area_um2,3.03048e+06
occ,die_aspect,1.39952
occ,excepted_endpoints,352
occ,exceptions,9
occ,hold_slack_ns,0.113244
occ,max_delays_ns,11.695
occ,period_ns,11.695
occ,power_mw,117.86
occ,setup_slack_ns,0.911279
occ,synth_cells,26112
occ,timed_endpoints,29905
occ,wire_length_um,2.16895e+06
