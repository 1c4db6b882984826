name,figure,value
rse_slice,bench_flush_permille,1000
rse_slice,bench_write_permille,1000
rse_slice,cell_area_um2,4939.91
rse_slice,core_area_um2,13618
rse_slice,die_area_um2,14136
rse_slice,excepted_endpoints,0
rse_slice,exceptions,3
rse_slice,hold_slack_ns,0.001379
rse_slice,period_ns,1.111
rse_slice,power_mw,29.2182
rse_slice,setup_slack_ns,-0.011346
rse_slice,synth_cells,22767
rse_slice,timed_endpoints,19103
rse_slice,wire_length_um,251304
