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

# hold every start cell as it is
# The cells that the patch added may be sized and moved by the repair; every
# other cell is locked in place and kept from sizing and removal.
set added [dict create]
set listing [open $reports/patch_cells.txt]
foreach line [split [read $listing] "\n"] {
  if {[lindex $line 0] eq "added"} {
    dict set added [lindex $line 1] 1
  }
}
close $listing
set before [dict create]
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set before $name [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
  if {[dict exists $added $name]} {
    continue
  }
  $inst setPlacementStatus LOCKED
  if {![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
# the reset tree's nets keep their loads, so that the repair puts no stage
# into a recovery path: the nets into the flops' reset pins and, through
# buffers and inverters, the nets that feed them
set held_nets {}
set queue {}
foreach inst [$block getInsts] {
  set iterm [$inst findITerm RESET_B]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    lappend queue [$iterm getNet]
  }
}
set seen [dict create]
while {[llength $queue]} {
  set net [lindex $queue end]
  set queue [lrange $queue 0 end-1]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  if {![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || $driver eq ""} {
    continue
  }
  set cell [$driver getInst]
  if {[regexp {^sg13g2_(buf|inv)_} [[$cell getMaster] getName]]} {
    set input [[$cell findITerm A] getNet]
    if {$input ne "NULL"} {
      lappend queue $input
    }
  }
}
puts "eco repair: [llength [dict keys $added]] cells of the patch open to repair, [expr {[dict size $before] - [dict size $added]}] start cells and [llength $held_nets] reset tree nets held"
proc unlock {} {
  foreach inst $::held {
    $inst setDoNotTouch 0
  }
  foreach net $::held_nets {
    $net setDoNotTouch 0
  }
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
run_hook eco_extract
set hold_ends [under_margin min $eco_hold_margin]
set setup_ends [under_margin max $eco_setup_margin]
puts [format "eco repair: before repair, worst setup %.3f ns, worst hold %.3f ns; %d ends under the hold margin, %d under the setup margin" \
  [sta::worst_slack -max] [sta::worst_slack -min] $hold_ends $setup_ends]

# repair only a patch that added cells
# Every start cell is held, so without new cells the start stays as it was
# signed off, and an empty patch gives the release's final layout again.
if {[dict size $added] == 0} {
  puts "eco repair: the patch added no cells, so nothing is repaired"
  set hold_ends 0
}

# repair hold first, on its own, where an end misses the hold margin
set repaired 0
set_max_transition $repair_max_slew [current_design]
run_hook eco_repair_options
if {$hold_ends} {
  global_route -start_incremental
  repair_timing -hold -hold_margin $eco_hold_margin
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $reports/repair_drc.rpt -bottom_routing_layer $min_signal_layer \
    -top_routing_layer $max_signal_layer
  run_hook eco_extract
  set repaired 1
}

# then limits, setup and hold in rounds on extracted parasitics, routing each
if {[dict size $added] && ([under_margin min $eco_hold_margin] || [under_margin max $eco_setup_margin])} {
  run_hook eco_routed_repair
  run_hook eco_extract
  set repaired 1
}
puts [format "eco repair: after the rounds, worst setup %.3f ns, worst hold %.3f ns; %d ends under the hold margin, %d under the setup margin" \
  [sta::worst_slack -max] [sta::worst_slack -min] [under_margin min $eco_hold_margin] [under_margin max $eco_setup_margin]]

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
set moved [dict create start 0 patch 0]
set resized [dict create start 0 patch 0]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    continue
  }
  lassign [dict get $before $name] location master
  set kind [expr {[dict exists $added $name] ? "patch" : "start"}]
  if {[$inst getLocation] ne $location} {
    dict incr moved $kind
    if {$kind eq "start"} {
      puts "eco repair:   moved start cell $name"
    }
  }
  if {[[$inst getMaster] getName] ne $master} {
    dict incr resized $kind
    if {$kind eq "start"} {
      puts "eco repair:   resized start cell $name from $master to [[$inst getMaster] getName]"
    }
  }
}
set removed_start 0
dict for {name entry} $before {
  if {![dict exists $added $name] && [$block findInst $name] eq "NULL"} {
    incr removed_start
    puts "eco repair:   removed start cell $name"
  }
}
set added_count [expr {[llength [$block getInsts]] - [dict size $before] + $removed_start}]
puts [format "eco repair: %d cells added, %d cells of the patch resized and %d moved, %d start cells resized, %d moved and %d removed" \
  $added_count [dict get $resized patch] [dict get $moved patch] [dict get $resized start] [dict get $moved start] $removed_start]
if {$repaired} {
  run_hook eco_extract
}
puts [format "eco repair: after repair, worst setup %.3f ns, worst hold %.3f ns (SRAM pins included)" \
  [sta::worst_slack -max] [sta::worst_slack -min]]

write_db $results/9_3_repair.odb
