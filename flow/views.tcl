# Hand-off views of one corner

source [file dirname [info script]]/settings.tcl
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
load_views $corner
read_db $results/7_route.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

# ideal drivers on the inputs
# The chip drives the ports, so the model must not count the SDC's driving
# cell into every input arc.
set_drive 0 [all_inputs]

# parasitics and the timing model
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_spef $views/${design}_$corner.spef
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib

# abstract, netlist and constraints, once
if {$corner eq "typ"} {
  write_abstract_lef $views/$design.lef
  write_verilog $views/$design.v
  file copy -force $func_sdc $views/$design.func.sdc
  file copy -force $::env(SHIFT_SDC) $views/$design.shift.sdc
}
