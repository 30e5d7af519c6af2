name,figure,value
paterna_ssp,bench_backend_write_pct,99
paterna_ssp,bench_xfer_rdy_cycles,21
paterna_ssp,cell_area_um2,1.43823e+06
paterna_ssp,core_area_um2,4.41688e+06
paterna_ssp,die_area_um2,4.51031e+06
paterna_ssp,excepted_endpoints,28483
paterna_ssp,exceptions,15
paterna_ssp,hold_slack_ns,0.015041
paterna_ssp,max_delays_ns,73.999
paterna_ssp,period_ns,6.666
paterna_ssp,power_mw,88.3146
paterna_ssp,setup_slack_ns,0.137263
paterna_ssp,synth_cells,49298
paterna_ssp,timed_endpoints,66960
paterna_ssp,wire_length_um,5.47055e+06
paterna_ssp-eco,bench_backend_write_pct,99
paterna_ssp-eco,bench_xfer_rdy_cycles,21
paterna_ssp-eco,cell_area_um2,1.45007e+06
paterna_ssp-eco,core_area_um2,4.41688e+06
paterna_ssp-eco,die_area_um2,4.51031e+06
paterna_ssp-eco,excepted_endpoints,28875
paterna_ssp-eco,exceptions,15
paterna_ssp-eco,hold_slack_ns,0.013508
paterna_ssp-eco,max_delays_ns,73.999
paterna_ssp-eco,period_ns,6.666
paterna_ssp-eco,power_mw,89.751
paterna_ssp-eco,setup_slack_ns,0.008736
paterna_ssp-eco,synth_cells,49526
paterna_ssp-eco,timed_endpoints,67254
paterna_ssp-eco,wire_length_um,5.66378e+06
