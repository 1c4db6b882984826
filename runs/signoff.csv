name,figure,value
rse_slice,bench_flush_permille,1000
rse_slice,bench_reissue_wait_answers,14
rse_slice,bench_reissue_wait_traffic,22
rse_slice,bench_write_permille,1000
rse_slice,cell_area_um2,4862.98
rse_slice,core_area_um2,13285.9
rse_slice,die_area_um2,13794
rse_slice,excepted_endpoints,0
rse_slice,exceptions,2
rse_slice,hold_slack_ns,0.00565
rse_slice,period_ns,1.111
rse_slice,power_mw,29.7692
rse_slice,setup_slack_ns,0.016041
rse_slice,synth_cells,22767
rse_slice,timed_endpoints,23755
rse_slice,wire_length_um,209998
rse_top,bench_flush_permille,1000
rse_top,bench_reissue_wait_answers,14
rse_top,bench_reissue_wait_traffic,22
rse_top,bench_write_permille,1000
rse_top,cell_area_um2,4694.76
rse_top,core_area_um2,90306.7
rse_top,die_area_um2,91886.8
rse_top,excepted_endpoints,332
rse_top,exceptions,12
rse_top,hold_slack_ns,0.014768
rse_top,max_delays_ns,1.111
rse_top,period_ns,1.111
rse_top,power_mw,141.23
rse_top,setup_slack_ns,0.02389
rse_top,synth_cells,19444
rse_top,timed_endpoints,23914
rse_top,wire_length_um,254899
