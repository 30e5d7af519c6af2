name,figure,value
paterna_ssp,bench_backend_write_pct,99
paterna_ssp,bench_xfer_rdy_cycles,21
paterna_ssp,cell_area_um2,1.48869e+06
paterna_ssp,core_area_um2,4.41688e+06
paterna_ssp,die_area_um2,4.51031e+06
paterna_ssp,excepted_endpoints,30471
paterna_ssp,exceptions,15
paterna_ssp,hold_slack_ns,0.019758
paterna_ssp,max_delays_ns,73.999
paterna_ssp,period_ns,6.666
paterna_ssp,power_mw,92.3619
paterna_ssp,setup_slack_ns,0.271518
paterna_ssp,synth_cells,52192
paterna_ssp,timed_endpoints,69290
paterna_ssp,wire_length_um,5.59565e+06
