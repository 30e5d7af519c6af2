# Routing

source [file dirname [info script]]/settings.tcl
load_views {slow fast}
read_db $results/6_clock_tree.odb
set ::clock_tree_built 1
read_sdc $func_sdc
unset_case_analysis [get_ports scan_en]
set_wires
set_propagated_clock [all_clocks]

# global route
# Metal2 and Metal3 hold the cell pins, so they give up more of their tracks
# to pin access than the layers above.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -congestion_report_file $reports/route_congestion.rpt -verbose

# repair on the global routes
estimate_parasitics -global_routing
set_max_transition $repair_max_slew [current_design]
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
repair_antennas sg13g2_antennanp -ratio_margin 30
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental

# detailed route
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $min_signal_layer \
  -top_routing_layer $max_signal_layer

write_db $results/7_route.odb
write_def $results/7_route.def
write_verilog $results/7_route.v
