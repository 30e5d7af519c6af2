# ECO patch of the release's final database

source [file dirname [info script]]/../flow/settings.tcl
source [file dirname [info script]]/settings.tcl
load_views
read_db $start/8_eco.odb
read_sdc $func_sdc
set_wires
source $::env(ECO_CONE)

set block [ord::get_db_block]
set database [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# record the start
set start_cells [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_fill_* $master]} {
    dict set start_cells [$inst getName] [list {*}[$inst getLocation] [$inst getPlacementStatus]]
  }
}
puts "eco patch: [dict size $start_cells] cells in the start, fillers aside"

# take the fillers out, so that new cells find free sites
# Metal2 and Metal3 keep the share of their tracks for pin access that the
# release's route gave them.
remove_fillers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -start_incremental

# nets whose pins change, for the router
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL" && $net ne ""} {
    dict set ::touched [$net getName] 1
  }
}

# loads of a net, antenna diodes aside
proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

# a database name without the escapes of its brackets
proc plain {name} {
  string map {\\ {}} $name
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# the database's own spelling of a name, with its brackets escaped
proc db_name {name} {
  regsub -all {\\?([][])} $name {\\\1}
}

proc find_inst {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "eco patch: $name is not in the database"
  }
  return $inst
}

# the net and place behind a database reference
# out: the net that a cell's output drives; at: the net on a cell's input;
# port: the net behind the port's own buffer.
proc reference_net {kind name pin} {
  switch $kind {
    out - at {
      set inst [find_inst $name]
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco patch: $name/$pin is not connected in the database"
      }
      return [list [$iterm getNet] [center $inst]]
    }
    port {
      set bterm [$::block findBTerm $name]
      if {$bterm eq "NULL"} {
        error "eco patch: no port $name"
      }
      set net [$bterm getNet]
      foreach iterm [$net getITerms] {
        set cell [$iterm getInst]
        if {[string match sg13g2_buf_* [[$cell getMaster] getName]] && [$iterm isInputSignal]} {
          return [list [[$cell findITerm X] getNet] [center $cell]]
        }
      }
      error "eco patch: port $name has no buffer of its own"
    }
  }
  error "eco patch: unknown reference kind $kind"
}

# create the new cells and their output nets
set new_cells {}
set new_nets [dict create]
proc new_net {name} {
  if {[dict exists $::new_nets $name]} {
    return [dict get $::new_nets $name]
  }
  if {[$::block findNet $name] ne "NULL"} {
    error "eco patch: net $name is already in the database"
  }
  set net [odb::dbNet_create $::block $name]
  dict set ::new_nets $name $net
  touch $net
  return $net
}

proc new_inst {master name} {
  set cell_master [$::database findMaster $master]
  if {$cell_master eq "NULL"} {
    error "eco patch: no master $master"
  }
  if {[$::block findInst $name] ne "NULL"} {
    error "eco patch: $name is already in the database"
  }
  set inst [odb::dbInst_create $::block $cell_master $name]
  lappend ::new_cells $inst
  return $inst
}

set pending {}
# A gate that drives a release net anew takes that net over once every pin
# is connected, since the pins may still name the net by its old driver.
set redefinitions {}
foreach entry $eco_cells {
  lassign $entry name master output target connections origin
  set inst [new_inst $master $name]
  lassign $target kind value
  if {$kind eq "new"} {
    [$inst findITerm $output] connect [new_net $value]
  } else {
    lassign $value driver_name driver_pin
    set driver [find_inst $driver_name]
    if {[[$driver findITerm $driver_pin] getNet] eq "NULL"} {
      error "eco patch: $driver_name/$driver_pin drives no net to take over"
    }
    lappend redefinitions [list $inst $output $driver $driver_pin]
  }
  foreach connection $connections {
    lappend pending [list $inst {*}$connection]
  }
}
set added_registers {}
foreach entry $eco_registers {
  lassign $entry name master outputs connections
  set inst [new_inst $master [db_name $name]]
  lappend added_registers $inst
  foreach output $outputs {
    lassign $output pin net_name
    [$inst findITerm $pin] connect [new_net $net_name]
  }
  foreach connection $connections {
    lappend pending [list $inst {*}$connection]
  }
}
puts "eco patch: [llength $eco_cells] gates and [llength $added_registers] registers created"

# rewire the changed endpoints
set rewired {}
set lost {}
set ends_of [dict create]
foreach entry $eco_endpoints {
  lassign $entry name pin source
  if {$name eq "port"} {
    error "eco patch: a changed output port ($pin) is not handled"
  }
  set inst [find_inst $name]
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    lappend lost $old
    dict lappend ends_of [$old getName] [plain $name]
    $iterm disconnect
  }
  lappend pending [list $inst $pin $source]
  lappend rewired $inst
}
puts "eco patch: [llength $rewired] endpoints taken off their old logic"

# estimate a place for each new cell from what it connects to
# Fixed neighbours are database cells; new cells move to the mean of their
# neighbours for a few rounds.
set place [dict create]
set neighbours [dict create]
proc add_neighbour {cell other} {
  dict lappend ::neighbours [$cell getName] $other
}
foreach item $pending {
  lassign $item inst pin source
  lassign $source kind value
  switch $kind {
    net {
      set driver [[dict get $new_nets $value] getFirstOutput]
      if {$driver ne "NULL" && $driver ne ""} {
        set other [$driver getInst]
        if {$other in $new_cells} {
          add_neighbour $inst [list cell [$other getName]]
          if {$inst in $new_cells} {
            add_neighbour $other [list cell [$inst getName]]
          } else {
            add_neighbour $other [list fixed [center $inst]]
          }
        }
      }
    }
    pick {
      lassign [reference_net {*}[lindex $value 0]] net at
      add_neighbour $inst [list fixed $at]
    }
    port {
      lassign [reference_net port $value ""] net at
      add_neighbour $inst [list fixed $at]
    }
  }
}
set core_center [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
foreach inst $new_cells {
  dict set place [$inst getName] $core_center
}
foreach item $redefinitions {
  lassign $item inst output driver driver_pin
  add_neighbour $inst [list fixed [center $driver]]
  add_neighbour $inst [list fixed [center $driver]]
}
proc settle {rounds} {
  global new_cells neighbours place
  for {set round 0} {$round < $rounds} {incr round} {
    set next [dict create]
    foreach inst $new_cells {
      set name [$inst getName]
      if {![dict exists $neighbours $name]} {
        dict set next $name [dict get $place $name]
        continue
      }
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach neighbour [dict get $neighbours $name] {
        lassign $neighbour kind value
        set point [expr {$kind eq "fixed" ? $value : [dict get $place $value]}]
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
        incr count
      }
      dict set next $name [list [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]]
    }
    set place $next
  }
}
settle $eco_first_rounds

# a net and the nets that its buffers drive, each with the pin of it
# nearest a point is found later; here each tap keeps its driver's place
# The release buffered long and wide nets, so a new load can take the tap of
# the same signal that lies nearest, rather than the root.
proc buffer_tree {root} {
  set taps {}
  set queue [list $root]
  set seen [dict create]
  while {[llength $queue] && [llength $taps] < 256} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
      set bterms [$net getBTerms]
      set at [expr {[llength $bterms] ? [lrange [[lindex $bterms 0] getFirstPinLocation] 1 2] : {0 0}}]
    } else {
      set at [center [$driver getInst]]
    }
    lappend taps [list $net $at]
    foreach iterm [$net getITerms] {
      set cell [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$cell getMaster] getName]]} {
        set out [[$cell findITerm X] getNet]
        if {$out ne "NULL" && ![$out isSpecial]} {
          lappend queue $out
        }
      }
    }
  }
  return $taps
}

# room in the rows around a point, from a grid of 10 um bins over the start
# cells as they stand before the patch (dead cells still counted, fillers
# gone), so that a tap buffer can go by a pin of its net that has free sites
# near it instead of being pushed hundreds of um off by legalizing
set room_bin [expr {int(10 * $dbu)}]
set room [dict create]
proc build_room {} {
  global block room room_bin
  set room [dict create]
  set step [expr {int($::row_height * $::dbu)}]
  set taken [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    set box [$inst getBBox]
    for {set y [expr {[$box yMin] - [$box yMin] % $step}]} {$y < [$box yMax]} {incr y $step} {
      dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set by [expr {$y / $room_bin}]
    for {set x [$box xMin]} {$x < [$box xMax]} {incr x $room_bin} {
      set bx [expr {$x / $room_bin}]
      dict set room "$bx,$by" total [expr {[dict exists $room "$bx,$by"] ? [dict get $room "$bx,$by" total] + $room_bin : $room_bin}]
      if {![dict exists $room "$bx,$by" used]} {
        dict set room "$bx,$by" used 0
      }
    }
    if {[dict exists $taken $y]} {
      foreach interval [dict get $taken $y] {
        lassign $interval x0 x1
        for {set x $x0} {$x < $x1} {set x [expr {($x / $room_bin + 1) * $room_bin}]} {
          set end [expr {min($x1, ($x / $room_bin + 1) * $room_bin)}]
          set key "[expr {$x / $room_bin}],$by"
          if {[dict exists $room $key]} {
            dict set room $key used [expr {[dict get $room $key used] + $end - $x}]
          }
        }
      }
    }
  }
}
proc roomy {point} {
  global room room_bin
  lassign $point x y
  set total 0
  set used 0
  for {set dx -1} {$dx <= 1} {incr dx} {
    for {set dy -2} {$dy <= 2} {incr dy} {
      set key "[expr {$x / $room_bin + $dx}],[expr {$y / $room_bin + $dy}]"
      if {[dict exists $room $key]} {
        incr total [dict get $room $key total]
        incr used [dict get $room $key used]
      }
    }
  }
  expr {$total > 0 && double($used) / $total <= $::tap_room}
}
build_room

# connect every pending pin
# A pick takes the nearest candidate whose net has room under the fanout
# limit, and the nearest one where none has.
set over_limit {}
proc net_loads {net} {
  load_count $net
}
proc position_of {inst} {
  if {[dict exists $::place [$inst getName]]} {
    return [dict get $::place [$inst getName]]
  }
  return [center $inst]
}
# New loads reach a database net through a tap buffer of their own, one for
# each database net, so that the start cells' own paths see one small load
# more and no long wire: without it, start gates that the repair may not
# size drove the new loads far off, and start paths lost up to 1.6 ns.
set taps [dict create]
set tap_count 0
set direct_loads 0
set roomy_picks 0
proc tap_of {net inst} {
  set name [$net getName]
  if {[string match "${::eco_prefix}_tap_net_*" $name] || [dict exists $::new_nets $name]} {
    return $net
  }
  # a load next to a pin of the net joins it at once: a tap there would only
  # take a site in rows that are already full
  set here [position_of $inst]
  foreach iterm [$net getITerms] {
    set cell [$iterm getInst]
    if {![dict exists $::place [$cell getName]] && [distance $here [center $cell]] <= $::tap_reach * $::dbu} {
      incr ::direct_loads
      return $net
    }
  }
  if {![dict exists $::taps $name]} {
    incr ::tap_count
    set buffer [new_inst $::tap_buffer_cell ${::eco_prefix}_tap_$::tap_count]
    set out [new_net ${::eco_prefix}_tap_net_$::tap_count]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $out
    touch $net
    dict set ::taps $name [list $buffer $out {}]
  }
  lassign [dict get $::taps $name] buffer out loads
  dict set ::taps $name [list $buffer $out [lappend loads [position_of $inst]]]
  return $out
}
set ties 0
set clock_pins {}
foreach item $pending {
  lassign $item inst pin source
  lassign $source kind value
  set here [position_of $inst]
  switch $kind {
    net {
      set net [dict get $new_nets $value]
    }
    pick {
      set best ""
      set best_room ""
      set best_roomy ""
      foreach candidate $value {
        foreach tap [buffer_tree [lindex [reference_net {*}$candidate] 0]] {
          lassign $tap net at
          if {[$net isDoNotTouch]} {
            continue
          }
          foreach iterm [$net getITerms] {
            set cell [$iterm getInst]
            if {[dict exists $::place [$cell getName]] || [[$cell getMaster] isBlock]} {
              continue
            }
            set pin_at [center $cell]
            set pin_far [distance $here $pin_at]
            if {($best_roomy eq "" || $pin_far < [lindex $best_roomy 1]) && [roomy $pin_at]} {
              set best_roomy [list $net $pin_far]
            }
          }
          set far [distance $here $at]
          if {$best eq "" || $far < [lindex $best 1]} {
            set best [list $net $far]
          }
          if {[net_loads $net] < $fanout_limit && ($best_room eq "" || $far < [lindex $best_room 1])} {
            set best_room [list $net $far]
          }
        }
      }
      if {$best eq ""} {
        error "eco patch: no usable database net for [$inst getName]/$pin"
      }
      if {$best_roomy ne "" && $tap_reach == 0} {
        set net [lindex $best_roomy 0]
        incr roomy_picks
      } elseif {$best_room ne ""} {
        set net [lindex $best_room 0]
      } else {
        set net [lindex $best 0]
        lappend over_limit [$net getName]
      }
      set net [tap_of $net $inst]
    }
    port {
      set net [lindex [reference_net port $value ""] 0]
    }
    const {
      incr ties
      set tie [new_inst [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}] ${eco_prefix}_tie_$ties]
      set net [new_net ${eco_prefix}_tie_net_$ties]
      [$tie findITerm [expr {$value ? "L_HI" : "L_LO"}]] connect $net
      dict set place [$tie getName] $here
    }
    clock {
      lappend clock_pins [list $inst $pin $value [lindex $source 2]]
      continue
    }
    default {
      error "eco patch: unknown source kind $kind for [$inst getName]/$pin"
    }
  }
  [$inst findITerm $pin] connect $net
  touch $net
}
# each tap buffer starts at the pin of its database net that lies nearest
# the mean of its new loads, which adds the least wire to that net
dict for {name entry} $taps {
  lassign $entry buffer out loads
  set sum_x 0
  set sum_y 0
  foreach point $loads {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  set mean [list [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]
  set best ""
  foreach iterm [[$block findNet $name] getITerms] {
    set cell [$iterm getInst]
    if {$cell eq $buffer || [dict exists $place [$cell getName]] || [[$cell getMaster] isBlock]} {
      continue
    }
    set far [distance $mean [center $cell]]
    if {![roomy [center $cell]]} {
      set far [expr {$far + 1000000000}]
    }
    if {$best eq "" || $far < [lindex $best 0]} {
      set best [list $far [center $cell]]
    }
  }
  dict set place [$buffer getName] [expr {$best eq "" || !$tap_at_net ? $mean : [lindex $best 1]}]
}
puts "eco patch: $tap_count database nets reach their far new loads through a tap buffer, $direct_loads new loads join a database net next to one of its pins, $roomy_picks loads take a net with free sites by one of its pins"
puts "eco patch: [llength $pending] pins connected, [llength $over_limit] database nets taken past the fanout limit"
foreach name [lsort -unique $over_limit] {
  puts "eco patch:   over the fanout limit: $name"
}

# take over the release nets that new gates drive anew
# The old driver keeps a dead net of its own, so that the sweep below removes
# it with the rest of what it alone fed.
set taken_over 0
foreach item $redefinitions {
  lassign $item inst output driver driver_pin
  set iterm [$driver findITerm $driver_pin]
  set net [$iterm getNet]
  $iterm disconnect
  incr taken_over
  set dead [new_net ${eco_prefix}_dead_$taken_over]
  $iterm connect $dead
  lappend lost $dead
  [$inst findITerm $output] connect $net
  touch $net
}
puts "eco patch: $taken_over release nets taken over by new drivers"

# hang each new register on the nearest clock leaf with room
proc clock_leaves {peers} {
  set leaves [dict create]
  foreach peer $peers {
    set inst [$::block findInst [db_name $peer]]
    if {$inst eq "NULL"} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [dict exists $leaves [$net getName]]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
      continue
    }
    dict set leaves [$net getName] [list $net [$driver getInst]]
  }
  return $leaves
}

set leaf_buffers 0
set new_leaves [dict create]
set clock_report {}
proc hang {inst pin peers clock} {
  global dbu leaf_reach fanout_limit new_leaves leaf_buffers clock_report eco_prefix place
  set here [position_of $inst]
  set leaves [clock_leaves $peers]
  set best ""
  set nearest ""
  dict for {name leaf} $leaves {
    lassign $leaf net driver
    set far [distance $here [center $driver]]
    if {$nearest eq "" || $far < [lindex $nearest 1]} {
      set nearest [list $net $far $driver]
    }
    if {[net_loads $net] < $fanout_limit && $far <= $leaf_reach * $dbu && ($best eq "" || $far < [lindex $best 1])} {
      set best [list $net $far $driver]
    }
  }
  if {$nearest eq ""} {
    error "eco patch: no clock leaf found for [$inst getName]"
  }

  # reuse a leaf buffer that this patch added nearby on the same clock
  if {$best eq ""} {
    dict for {name leaf} $new_leaves {
      lassign $leaf net driver leaf_parent leaf_clock
      set far [distance $here [position_of $driver]]
      if {$leaf_clock eq $clock && [net_loads $net] < $fanout_limit && $far <= $leaf_reach * $dbu} {
        set best [list $net $far $driver]
      }
    }
  }

  # add a leaf buffer beside the nearest leaf driver whose parent has room
  # The new buffer sits at the level of its sibling, so its sinks see about
  # the latency of the sibling's sinks.
  if {$best eq ""} {
    set ranked {}
    dict for {name leaf} $leaves {
      lassign $leaf net driver
      lappend ranked [list [distance $here [center $driver]] $driver]
    }
    set sibling ""
    foreach entry [lsort -integer -index 0 $ranked] {
      lassign $entry far driver
      set parent [[$driver findITerm A] getNet]
      if {$parent ne "NULL" && [net_loads $parent] < $fanout_limit} {
        set sibling $driver
        break
      }
    }
    if {$sibling eq ""} {
      error "eco patch: no leaf of the clock of [$inst getName] has a parent with room"
    }
    incr leaf_buffers
    set buffer [new_inst [[$sibling getMaster] getName] ${eco_prefix}_clock_leaf_$leaf_buffers]
    set leaf_net [new_net ${eco_prefix}_clock_net_$leaf_buffers]
    [$buffer findITerm A] connect $parent
    [$buffer findITerm X] connect $leaf_net
    touch $parent
    dict set place [$buffer getName] $here
    dict set new_leaves [$leaf_net getName] [list $leaf_net $buffer [$parent getName] $clock]
    set best [list $leaf_net 0 $buffer]
    lappend clock_report [format "eco patch:   leaf buffer %s on %s, beside %s, %.1f um from the new sink" \
      [$buffer getName] [$parent getName] [$sibling getName] [expr {$far / double($dbu)}]]
  }
  lassign $best net far driver
  [$inst findITerm $pin] connect $net
  touch $net
  lappend clock_report [format "eco patch:   %s on %s, %.1f um from its driver, %d sinks now" \
    [$inst getName] [$net getName] [expr {$far / double($dbu)}] [net_loads $net]]
}
foreach item $clock_pins {
  hang {*}$item
}
puts "eco patch: [llength $clock_pins] clock pins hung on leaves, $leaf_buffers leaf buffers added"
foreach line $clock_report {
  puts $line
}

# the next scan pin after a flop, through buffers and delay cells
proc next_scan_pin {flop} {
  scan_pin_after [[$flop findITerm Q] getNet]
}

proc scan_pin_after {start} {
  set nets [list $start]
  set port ""
  set seen [dict create]
  for {set hop 0} {$hop < 16 && [llength $nets]} {incr hop} {
    set next {}
    foreach net $nets {
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          set port $bterm
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set cell [$iterm getInst]
        set master [[$cell getMaster] getName]
        if {[string match sg13g2_sdf* $master] && [[$iterm getMTerm] getName] eq "SCD"} {
          return [list pin $iterm]
        }
        if {[regexp {^sg13g2_(buf_|dlygate|inv_)} $master]} {
          foreach out [$cell getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [$out getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  if {$port ne ""} {
    return [list port $port]
  }
  return {}
}

# length of every scan chain, from its scan_in to its scan_out
proc chain_lengths {} {
  set lengths {}
  for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    set after [scan_pin_after [[$::block findBTerm "scan_in\[$chain\]"] getNet]]
    if {[lindex $after 0] ne "pin"} {
      error "eco patch: scan_in\[$chain\] reaches no scan flop"
    }
    set first [[lindex $after 1] getInst]
    set length 1
    set flop $first
    while 1 {
      set after [next_scan_pin $flop]
      if {[lindex $after 0] eq "port"} {
        set tail [[lindex $after 1] getName]
        break
      }
      if {[lindex $after 0] ne "pin" || $length > 20000} {
        error "eco patch: chain $chain breaks after [$flop getName]"
      }
      set flop [[lindex $after 1] getInst]
      incr length
    }
    if {$tail ne "scan_out\[$chain\]"} {
      error "eco patch: chain $chain ends on $tail"
    }
    lappend lengths $length
  }
  return $lengths
}
set start_lengths [chain_lengths]

# stitch each new flop behind the nearest flop of its clock
set stitch_report {}
foreach inst $added_registers {
  set here [position_of $inst]
  set clock_net [[$inst findITerm CLK] getNet]
  set peers {}
  foreach item $clock_pins {
    if {[lindex $item 0] eq $inst} {
      set peers [lindex $item 2]
    }
  }
  set best ""
  foreach peer $peers {
    set flop [$block findInst [db_name $peer]]
    if {$flop eq "NULL" || ![string match sg13g2_sdf* [[$flop getMaster] getName]]} {
      continue
    }
    set far [distance $here [center $flop]]
    if {$best ne "" && $far >= [lindex $best 1]} {
      continue
    }
    set after [next_scan_pin $flop]
    if {[lindex $after 0] ne "pin"} {
      continue
    }
    set best [list $flop $far [lindex $after 1]]
  }
  if {$best eq ""} {
    error "eco patch: no flop of the clock of [$inst getName] to stitch behind"
  }
  lassign $best flop far scan_pin
  set chain_net [$scan_pin getNet]
  $scan_pin disconnect
  [$inst findITerm SCD] connect $chain_net
  $scan_pin connect [[$inst findITerm Q] getNet]
  touch $chain_net
  touch [[$inst findITerm Q] getNet]

  # the scan enable of the neighbour, or of the nearest flop with room
  set enable [[$flop findITerm SCE] getNet]
  if {[net_loads $enable] >= $fanout_limit} {
    set enable ""
    set best_far 0
    foreach peer $peers {
      set other [$block findInst [db_name $peer]]
      if {$other eq "NULL" || [[$other findITerm SCE] getNet] eq "NULL"} {
        continue
      }
      set net [[$other findITerm SCE] getNet]
      set other_far [distance $here [center $other]]
      if {[net_loads $net] < $fanout_limit && ($enable eq "" || $other_far < $best_far)} {
        set enable $net
        set best_far $other_far
      }
    }
    if {$enable eq ""} {
      error "eco patch: no scan enable net with room near [$inst getName]"
    }
  }
  [$inst findITerm SCE] connect $enable
  touch $enable
  lappend stitch_report [format "eco patch:   %s behind %s (%.1f um), before %s, scan enable %s" [$inst getName] \
    [$flop getName] [expr {$far / double($dbu)}] [[$scan_pin getInst] getName] [$enable getName]]
}
puts "eco patch: [llength $added_registers] flops stitched"
foreach line $stitch_report {
  puts $line
}

# remove the registers that the new netlist has dropped
foreach name $eco_removed {
  set inst [find_inst $name]
  set after [next_scan_pin $inst]
  if {[lindex $after 0] ne "pin"} {
    error "eco patch: removed register $name ends its chain, which the patch does not handle"
  }
  set scan_in [[$inst findITerm SCD] getNet]
  set scan_pin [lindex $after 1]
  touch [$scan_pin getNet]
  $scan_pin disconnect
  $scan_pin connect $scan_in
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm isInputSignal]} {
      lappend lost [$iterm getNet]
    }
    touch [$iterm getNet]
  }
  odb::dbInst_destroy $inst
}

# sweep the gates left without loads
# Each removed gate keeps the endpoints that it fed, so that new gates of the
# same endpoints can take its place.
set removed_cells {}
set removed_places {}
set dropped_new {}
set queue $lost
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[catch {$net getName}] || [load_count $net] > 0} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || $driver eq ""} {
    continue
  }
  set cell [$driver getInst]
  set master [[$cell getMaster] getName]
  if {![regexp {^sg13g2_(buf|dlygate|inv|and|or|nand|nor|xor|xnor|a2|o2|mux|tie)} $master]} {
    continue
  }
  set busy 0
  foreach iterm [$cell getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [load_count [$iterm getNet]] > 0} {
      set busy 1
    }
  }
  if {$busy} {
    continue
  }
  set ends [expr {[dict exists $ends_of [$net getName]] ? [lsort -unique [dict get $ends_of [$net getName]]] : {}}]
  foreach iterm [$cell getITerms] {
    set input [$iterm getNet]
    if {$input ne "NULL" && [$iterm isInputSignal] && [$input getSigType] eq "SIGNAL"} {
      lappend queue $input
      touch $input
      foreach end $ends {
        dict lappend ends_of [$input getName] $end
      }
    }
  }
  set index [lsearch -exact $new_cells $cell]
  if {$index >= 0} {
    set new_cells [lreplace $new_cells $index $index]
    lappend dropped_new [$cell getName]
  } else {
    lappend removed_cells [list [$cell getName] $master]
    lappend removed_places [list [center $cell] $ends]
  }
  odb::dbInst_destroy $cell

  # drop the dead net and its antenna diodes
  foreach iterm [$net getITerms] {
    set diode [$iterm getInst]
    lappend removed_cells [list [$diode getName] [[$diode getMaster] getName]]
    odb::dbInst_destroy $diode
  }
  dict unset touched [$net getName]
  odb::dbNet_destroy $net
}
puts "eco patch: [llength $removed_cells] cells left without loads removed, and [llength $dropped_new] new gates that nothing loads"
foreach entry $removed_cells {
  puts "eco patch:   removed [lindex $entry 0] ([lindex $entry 1])"
}

# start each new gate where a removed gate of the same endpoints stood
# The removed cone was placed and repaired for timing in the release, so its
# places are a better start than the mean of the new gate's neighbours.
set new_names [dict create]
foreach inst $new_cells {
  dict set new_names [$inst getName] $inst
}
set ends_memo [dict create]
proc ends_of_cell {inst} {
  set name [$inst getName]
  if {[dict exists $::ends_memo $name]} {
    return [dict get $::ends_memo $name]
  }
  dict set ::ends_memo $name {}
  set ends {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set cell [$load getInst]
      if {$cell eq $inst || ![$load isInputSignal]} {
        continue
      }
      if {[dict exists $::new_names [$cell getName]] && ![string match sg13g2_sdf* [[$cell getMaster] getName]]} {
        lappend ends {*}[ends_of_cell $cell]
      } else {
        lappend ends [plain [$cell getName]]
      }
    }
  }
  set ends [lsort -unique $ends]
  dict set ::ends_memo $name $ends
  return $ends
}
set matched 0
foreach inst [expr {$eco_start_at_removed ? $new_cells : {}}] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]] || [string match "${eco_prefix}_tap_*" [$inst getName]]} {
    continue
  }
  set ends [ends_of_cell $inst]
  set best ""
  foreach entry $removed_places {
    lassign $entry at removed_ends
    set common 0
    foreach end $removed_ends {
      if {$end in $ends} {
        incr common
      }
    }
    if {!$common} {
      continue
    }
    set score [expr {double($common) / ([llength $ends] + [llength $removed_ends] - $common)}]
    if {$best eq "" || $score > [lindex $best 0]} {
      set best [list $score $at]
    }
  }
  if {$best ne ""} {
    dict set place [$inst getName] [lindex $best 1]
    incr matched
  }
}
puts "eco patch: $matched new gates start at a removed gate of the same endpoints"

# or at the mean place of the start cells and new registers that they feed,
# so that a gate sits by the registers that its value must reach
if {$eco_start_at_ends} {
  set at_ends 0
  foreach inst $new_cells {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]] || [string match "${eco_prefix}_tap_*" [$inst getName]]} {
      continue
    }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach end [ends_of_cell $inst] {
      set cell [$block findInst [db_name $end]]
      if {$cell eq "NULL"} {
        continue
      }
      lassign [position_of $cell] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
    if {$count} {
      dict set place [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
      incr at_ends
    }
  }
  puts "eco patch: $at_ends new gates start at the mean place of the registers that they feed"
}

# then let every new cell settle between its neighbours from there, so that a
# chain of new gates runs straight between its fixed ends
if {$eco_settle_rounds} {
  settle $eco_settle_rounds
  puts "eco patch: new cells settled between their neighbours in $eco_settle_rounds rounds"
}


# free sites of every row, with the start cells, macros and blockages taken out
set site [expr {int($site_width * $dbu)}]
set row_step [expr {int($row_height * $dbu)}]
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set taken [dict create]
proc take {x0 y0 x1 y1} {
  set first [expr {$y0 - $y0 % $::row_step}]
  for {set y $first} {$y < $y1} {incr y $::row_step} {
    if {[dict exists $::rows $y]} {
      dict lappend ::taken $y [list $x0 $x1]
    }
  }
}
foreach inst [$block getInsts] {
  if {$inst in $new_cells || [$inst getPlacementStatus] in {NONE UNPLACED}} {
    continue
  }
  set box [$inst getBBox]
  take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
set gaps [dict create]
dict for {y row} $rows {
  lassign $row low high
  set free {}
  set cursor $low
  set intervals [expr {[dict exists $taken $y] ? [lsort -integer -index 0 [dict get $taken $y]] : {}}]
  foreach interval $intervals {
    lassign $interval x0 x1
    if {$x0 > $cursor} {
      lappend free [list $cursor [expr {min($x0, $high)}]]
    }
    set cursor [expr {max($cursor, $x1)}]
  }
  if {$cursor < $high} {
    lappend free [list $cursor $high]
  }
  dict set gaps $y $free
}
set row_keys [lsort -integer [dict keys $rows]]

# share of the row length that is taken within a square around a point
proc local_density {x y half} {
  set total 0
  set free 0
  foreach row_y $::row_keys {
    if {$row_y < $y - $half || $row_y > $y + $half} {
      continue
    }
    lassign [dict get $::rows $row_y] low high
    set total [expr {$total + max(0, min($high, $x + $half) - max($low, $x - $half))}]
    foreach gap [dict get $::gaps $row_y] {
      lassign $gap g0 g1
      set free [expr {$free + max(0, min($g1, $x + $half) - max($g0, $x - $half))}]
    }
  }
  expr {$total ? 1.0 - double($free) / $total : 1.0}
}

# local density where the new cells go, by the unit that they serve
# The rows are counted after the fillers and the dead cones are gone, so the
# figure is the share of each row that start cells still hold.
proc unit_of {inst} {
  set ends [expr {[string match sg13g2_sdf* [[$inst getMaster] getName]] ? [list [plain [$inst getName]]] : [ends_of_cell $inst]}]
  foreach {pattern unit} {u_link_* "connection managers (lane region)" u_data_buffer.g_bank* "bank arbiters (bank channels)"
      u_data_buffer.g_* "data buffer queues (bank column)"} {
    if {[llength [lsearch -all -glob $ends $pattern]]} {
      return $unit
    }
  }
  return "other units"
}
set half [expr {int($density_bin * $dbu)}]
set density_report {}
set units [dict create]
foreach inst $new_cells {
  lassign [dict get $place [$inst getName]] x y
  set density [local_density $x $y $half]
  dict lappend units [unit_of $inst] $density
  lappend density_report [list $density [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
dict for {unit values} $units {
  puts [format "eco patch: row use within %.0f um of the new cells for the %s: %d cells, mean %.2f, worst %.2f" \
    $density_bin $unit [llength $values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}
set density_report [lsort -real -decreasing -index 0 $density_report]
foreach entry [lrange $density_report 0 9] {
  puts [format "eco patch:   %.2f at %s (%.1f, %.1f)" {*}$entry]
}

# spread the new cells for short wires, with every start cell locked
# The placer starts from the estimates and sees the start cells as fixed, so
# only new cells move.
dict for {name entry} $start_cells {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus LOCKED
  }
}
foreach inst $new_cells {
  lassign [dict get $place [$inst getName]] x y
  set x [expr {max([$core xMin], min([$core xMax] - [[$inst getMaster] getWidth], $x))}]
  set y [expr {max([$core yMin], min([$core yMax] - $row_step, $y))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
switch $eco_spread {
  plain { global_placement -incremental -density $eco_place_density }
  timing { global_placement -incremental -timing_driven -density $eco_place_density }
  none {}
  default { error "eco patch: eco_spread is $eco_spread, not plain, timing or none" }
}
# the timing-driven placer buffers and takes buffers out on its own
proc refresh_new_cells {} {
  set ::new_cells {}
  foreach inst [$::block getInsts] {
    if {![dict exists $::start_cells [$inst getName]] && ![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
      lappend ::new_cells $inst
    }
  }
}
refresh_new_cells
foreach inst $new_cells {
  if {![dict exists $place [$inst getName]]} {
    dict set place [$inst getName] [$inst getLocation]
  }
}

# legalize the new cells around the locked start cells
# Each start cell gets its own status back afterwards.
foreach inst $new_cells {
  dict set place [$inst getName] [$inst getLocation]
}
detailed_placement -max_displacement $eco_max_displacement
dict for {name entry} $start_cells {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus [lindex $entry 2]
  }
}
check_placement

# how far legalizing took the new cells, and whether a start cell moved
set moved {}
dict for {name entry} $start_cells {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getLocation] ne [lrange $entry 0 1]} {
    lappend moved $name
  }
}
set legalized 0
set farthest 0
foreach inst $new_cells {
  set far [distance [$inst getLocation] [dict get $place [$inst getName]]]
  set farthest [expr {max($farthest, $far)}]
  if {$far > $leaf_reach * $dbu} {
    incr legalized
  }
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
puts [format "eco patch: legalizing moved %d new cells over %.0f um, the farthest %.1f um, and %d start cells" \
  $legalized $leaf_reach [expr {$farthest / double($dbu)}] [llength $moved]]
foreach name $moved {
  puts "eco patch:   moved $name"
}

# repair the new logic on the placement, with every start cell held
# The copied gates come from synthesis at the smallest sizes and now drive
# wires across the bank channels, and some start nets gain loads far away.
# Start cells keep their size and place; the repair sizes the new gates and
# buffers the nets that reach them, and its buffers join the patch.
set held {}
set held_nets {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
}
# nets that start cells drive keep their loads, so that the repair neither
# takes out a tap buffer nor hangs a new load on a start net
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && $driver ne "" && [dict exists $start_cells [[$driver getInst] getName]]
      && [$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
estimate_parasitics -placement
puts [format "eco patch: worst setup %.3f ns on the placement before its repair, at the slow corner" [sta::worst_slack -max]]
if {$eco_place_repair} {
  # New wires reach across the bank column, and sign-off reads them with 12%
  # more capacitance than this estimate: the new nets, the only ones that the
  # repair may change here, are held to a tighter slew, so that long ones get
  # repeaters and strong drivers.
  set_max_transition $eco_new_slew [current_design]
  run_hook eco_repair_options
  repair_design
  repair_timing -setup -setup_margin $eco_place_setup_margin
  detailed_placement
}
foreach inst $held {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
dict for {name entry} $start_cells {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus [lindex $entry 2]
  }
}
check_placement
set before_repair [llength $new_cells]
set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] && ![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    lappend new_cells $inst
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  }
}
set repair_cells [expr {[llength $new_cells] - $before_repair}]
puts "eco patch: the placement repair added $repair_cells cells"

# hang again each new flop that legalizing took beyond the leaf reach of its
# clock driver, from where it now stands, so that no leaf gains a long wire
# and its other sinks keep their latency
foreach inst $new_cells {
  dict set place [$inst getName] [center $inst]
}
set rehung 0
foreach item $clock_pins {
  lassign $item inst pin peers clock
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  set driver [[$net getFirstOutput] getInst]
  if {[distance [center $inst] [center $driver]] <= $leaf_reach * $dbu} {
    continue
  }
  $iterm disconnect
  touch $net
  hang {*}$item
  incr rehung
}
# leaf buffers of this patch that lost every sink go
set dropped_leaves 0
dict for {name leaf} $new_leaves {
  lassign $leaf net driver
  if {[net_loads $net] == 0} {
    dict unset new_leaves $name
    set index [lsearch -exact $new_cells $driver]
    set new_cells [lreplace $new_cells $index $index]
    odb::dbInst_destroy $driver
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
    incr dropped_leaves
  }
}
if {$rehung} {
  dict for {name entry} $start_cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus LOCKED
    }
  }
  foreach inst $new_cells {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      lassign [dict get $place [$inst getName]] x y
      $inst setPlacementStatus PLACED
      $inst setLocation $x $y
    }
  }
  detailed_placement -max_displacement $eco_max_displacement
  dict for {name entry} $start_cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus [lindex $entry 2]
    }
  }
  check_placement
}
set leaf_count 0
foreach inst $new_cells {
  if {[string match "${eco_prefix}_clock_leaf_*" [$inst getName]]} {
    incr leaf_count
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  }
}
puts "eco patch: $rehung new flops hung again on a leaf within reach after legalizing, $dropped_leaves leaf buffers left without sinks removed, $leaf_count leaf buffers in the patch"

# compare the chains with the release's
set chain_lengths [chain_lengths]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  puts [format "eco patch: chain %2d holds %5d flops, %5d in the release" $chain \
    [lindex $chain_lengths $chain] [lindex $start_lengths $chain]]
}

# bounding-box wire of the nets on the new cells
set new_names [dict create]
foreach inst $new_cells {
  dict set new_names [$inst getName] 1
}
set wire 0
set longest 0
set long_name ""
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || ![dict exists $touched [$net getName]]} {
    continue
  }
  set xs {}
  set ys {}
  set ours 0
  foreach iterm [$net getITerms] {
    if {[dict exists $new_names [[$iterm getInst] getName]]} {
      set ours 1
    }
    lassign [center [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  if {!$ours || [llength $xs] < 2 || [string match *clock* [$net getName]]} {
    continue
  }
  set length [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set wire [expr {$wire + $length}]
  if {$length > $longest} {
    set longest $length
    set long_name [$net getName]
  }
}
puts [format "eco patch: nets on the new cells span %.0f um by bounding box, the longest %.0f um (%s)" \
  [expr {$wire / double($dbu)}] [expr {$longest / double($dbu)}] $long_name]

# setup on the placement, before routing
estimate_parasitics -placement
puts [format "eco patch: worst setup %.3f ns and hold %.3f ns on the placement, at the slow corner" \
  [sta::worst_slack -max] [sta::worst_slack -min]]

# supplies of the new cells
global_connect

# route the touched nets again
set rerouted 0
dict for {name flag} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && $wire ne ""} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
global_route -end_incremental
puts "eco patch: $rerouted nets to route again"

# figures of the patch
set figures [open $reports/patch_figures.txt w]
puts $figures "cells_added [llength $new_cells]"
puts $figures "registers_added [llength $added_registers]"
puts $figures "leaf_buffers_added $leaf_buffers"
puts $figures "cells_removed [llength $removed_cells]"
puts $figures "endpoints_rewired [llength $rewired]"
puts $figures "start_cells_moved [llength $moved]"
puts $figures "nets_rerouted $rerouted"
puts $figures "chain_lengths $chain_lengths"
close $figures
set names [open $reports/patch_cells.txt w]
foreach inst $new_cells {
  puts $names "added [$inst getName] [[$inst getMaster] getName]"
}
foreach entry $removed_cells {
  puts $names "removed [lindex $entry 0] [lindex $entry 1]"
}
foreach name $moved {
  puts $names "moved $name"
}
close $names

write_db $results/9_1_patch.odb
