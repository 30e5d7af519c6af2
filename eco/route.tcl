# ECO detailed route of the touched nets

source [file dirname [info script]]/../flow/settings.tcl
source [file dirname [info script]]/settings.tcl
load_views {slow fast}
read_db $results/9_1_patch.odb
set ::clock_tree_built 1
read_sdc $func_sdc
unset_case_analysis [get_ports scan_en]
set_wires
set_propagated_clock [all_clocks]

# route the nets whose wires the patch took away
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $min_signal_layer \
  -top_routing_layer $max_signal_layer
set violations [expr {[file exists $reports/route_drc.rpt] ? [regexp -all -line {^violation type} \
  [read [open $reports/route_drc.rpt]]] : 0}]
puts "eco route: $violations router violations left"
puts "eco route: [check_antennas] antenna violations"

write_db $results/9_2_route.odb
