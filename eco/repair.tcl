# ECO timing repair, antennas and detailed route until clean

source [file dirname [info script]]/../flow/settings.tcl
source [file dirname [info script]]/settings.tcl
load_views {slow fast}
read_db $results/9_2_route.odb
set ::clock_tree_built 1
read_sdc $func_sdc
unset_case_analysis [get_ports scan_en]
set_wires
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# lock every cell, so that repair and legalizing move none of them
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
  $inst setPlacementStatus LOCKED
}
proc unlock {} {
  dict for {name entry} $::before {
    set inst [$::block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus [lindex $entry 2]
    }
  }
}

# count the endpoints under a margin at the present parasitics
proc under_margin {side margin} {
  set count 0
  foreach pin [all_registers -data_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      continue
    }
    set slack [get_property $pin slack_$side]
    if {[string is double -strict $slack] && $slack < $margin} {
      incr count
    }
  }
  return $count
}

# time on extracted parasitics
# The SRAM pins are counted by sign-off on its own Liberty models only.
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set hold_ends [under_margin min $eco_hold_margin]
set setup_ends [under_margin max $eco_setup_margin]
puts [format "eco repair: before repair, worst setup %.3f ns, worst hold %.3f ns; %d ends under the hold margin, %d under the setup margin" \
  [sta::worst_slack -max] [sta::worst_slack -min] $hold_ends $setup_ends]

# repair slew, load and fanout, then hold, then setup
# No cell is moved or removed: the repair sizes cells and adds new ones, which
# are legalized around the locked start cells.
set_max_transition $repair_max_slew [current_design]
global_route -start_incremental
repair_design
set hold_ends [under_margin min $eco_hold_margin]
if {$hold_ends} {
  repair_timing -hold -hold_margin $eco_hold_margin -skip_cell_moves
}
set setup_ends [under_margin max $eco_setup_margin]
if {$setup_ends} {
  repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves -skip_buffer_removal -skip_remap
}
detailed_placement
global_route -end_incremental
detailed_route -output_drc $reports/repair_drc.rpt -bottom_routing_layer $min_signal_layer \
  -top_routing_layer $max_signal_layer
set repaired 1

# repair antennas and route again until clean
for {set round 1} {$round <= $antenna_rounds} {incr round} {
  set antennas [check_antennas]
  puts "eco repair: antenna round $round, $antennas net(s) in violation"
  if {$antennas == 0} {
    break
  }
  global_route -start_incremental
  repair_antennas sg13g2_antennanp -ratio_margin 30
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $reports/repair_drc.rpt -bottom_routing_layer $min_signal_layer \
    -top_routing_layer $max_signal_layer
  set repaired 1
}
if {[check_antennas] != 0} {
  error "eco repair: antenna violations left after $antenna_rounds rounds"
}
unlock
check_placement

# what the repair changed
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    continue
  }
  lassign [dict get $before $name] location master
  if {[$inst getLocation] ne $location} {
    incr moved
    puts "eco repair:   moved $name"
  }
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
    puts "eco repair:   resized $name from $master to [[$inst getMaster] getName]"
  }
}
set added [expr {[llength [$block getInsts]] - [dict size $before]}]
puts "eco repair: $added cells added, $resized resized, $moved moved"
if {$repaired} {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
}
puts [format "eco repair: after repair, worst setup %.3f ns, worst hold %.3f ns (SRAM pins included)" \
  [sta::worst_slack -max] [sta::worst_slack -min]]

write_db $results/9_3_repair.odb
