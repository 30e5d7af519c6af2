# ECO on the routed layout

source [file dirname [info script]]/settings.tcl
load_views {slow fast}
read_db $results/7_route.odb
set ::clock_tree_built 1
read_sdc $func_sdc
unset_case_analysis [get_ports scan_en]
set_wires
set_propagated_clock [all_clocks]

# repair on extracted parasitics
# Sign-off extracts with 1.12 times the nominal capacitance at the slow
# corner. With a setup margin of 0.2 ns here, release 1.2's first routed run
# kept +0.216 ns by its own extraction and +0.001 ns at sign-off, so setup
# keeps routed_setup_margin. The repair reroutes only the nets that it changes.
run_hook routed_repair

# fill the rows with filler cells alone
# Decap cells break the kit's Metal1 spacing rule where they meet the rails.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# slack on the extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# let the SRAM interface registers go again
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}

write_db $results/8_eco.odb
write_def $results/8_eco.def
write_verilog $results/8_eco.v
