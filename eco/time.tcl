# ECO timing of one mode at one corner

source [file dirname [info script]]/../flow/settings.tcl
source [file dirname [info script]]/settings.tcl
set mode $::env(TIME_MODE)
set corner $::env(TIME_CORNER)
set stage $::env(TIME_STAGE)
load_views $corner
read_db $results/$stage.odb
set ::clock_tree_built 1
read_sdc [expr {$mode eq "func" ? $func_sdc : $shift_sdc}]
set_wires
set_propagated_clock [all_clocks]
run_hook eco_extract

# worst slack and failing endpoints
# The SRAM pins are left out: sign-off times them on Liberty models of its
# own, and the kit's tables read their hold 1.3 ns worse than sign-off does.
set figures {}
set endpoints [all_outputs]
foreach pin [all_registers -data_pins] {
  if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    lappend endpoints $pin
  }
}
foreach side {max min} {
  set failing 0
  set worst 1e9
  set worst_pin ""
  foreach pin $endpoints {
    set slack [get_property $pin slack_$side]
    if {![string is double -strict $slack]} {
      continue
    }
    if {$slack < $worst} {
      set worst $slack
      set worst_pin [get_full_name $pin]
    }
    if {$slack < 0} {
      incr failing
    }
  }
  lappend figures $worst $failing $worst_pin
}
puts [format "eco timing: %s %s %s setup %.3f ns, %d failing (%s); hold %.3f ns, %d failing (%s)" \
  $stage $mode $corner {*}$figures]
