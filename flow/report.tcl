# Placed timing and congestion

source [file dirname [info script]]/settings.tcl
load_views
read_db $results/5_place.odb
read_sdc $func_sdc
set_wires
estimate_parasitics -placement

# every endpoint must be constrained
with_output_to_variable text {check_setup -unconstrained_endpoints}
if {[string match -nocase *unconstrained* $text]} {
  puts $text
  error "report: unconstrained endpoints in the placed layout"
}

# worst and total slack of each capture clock
# Clocks are ideal before the tree, so hold figures are only a first look.
set summary [open $reports/timing_summary.txt w]
puts $summary [format "%-6s %9s %10s %9s %10s %9s" clock setup_wns setup_tns hold_wns hold_tns endpoints]
foreach clock {rx_a rx_b core tgt hclk} {
  set ends [all_registers -clock $clock -data_pins]
  foreach port [all_outputs] {
    if {[llength [get_property $port clocks]] && $clock in [lmap c [get_property $port clocks] { get_name $c }]} {
      lappend ends $port
    }
  }
  set setup_wns 1e9
  set setup_tns 0.0
  set hold_wns 1e9
  set hold_tns 0.0
  foreach pin $ends {
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {[string is double -strict $setup]} {
      set setup_wns [expr {min($setup_wns, $setup)}]
      set setup_tns [expr {$setup_tns + min(0.0, $setup)}]
    }
    if {[string is double -strict $hold]} {
      set hold_wns [expr {min($hold_wns, $hold)}]
      set hold_tns [expr {$hold_tns + min(0.0, $hold)}]
    }
  }
  puts $summary [format "%-6s %9.3f %10.3f %9.3f %10.3f %9d" $clock $setup_wns $setup_tns $hold_wns $hold_tns [llength $ends]]
}
close $summary
puts [read [open $reports/timing_summary.txt]]

# worst paths of each clock
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 3 > $reports/timing.rpt
report_checks -path_delay min -group_path_count 1 -digits 3 > $reports/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $reports/electrical.rpt

# area and utilization
report_design_area

# congestion after a trial global route
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -verbose -congestion_report_file $reports/congestion.rpt -allow_congestion
