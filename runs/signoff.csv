name,figure,value
paterna_ssp,bench_backend_write_pct,99
paterna_ssp,bench_xfer_rdy_cycles,21
paterna_ssp,cell_area_um2,1.44674e+06
paterna_ssp,core_area_um2,4.41688e+06
paterna_ssp,die_area_um2,4.51031e+06
paterna_ssp,excepted_endpoints,28603
paterna_ssp,exceptions,15
paterna_ssp,hold_slack_ns,0.048392
paterna_ssp,max_delays_ns,73.999
paterna_ssp,period_ns,6.666
paterna_ssp,power_mw,90.0121
paterna_ssp,setup_slack_ns,0.214065
paterna_ssp,synth_cells,49725
paterna_ssp,timed_endpoints,67050
paterna_ssp,wire_length_um,5.43997e+06
