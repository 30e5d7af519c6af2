# Scan stitch by location

source [file dirname [info script]]/settings.tcl
load_views
read_db $results/4_global_place.odb
read_sdc $func_sdc
set_wires

set block [ord::get_db_block]

# find the clock port behind a register's clock pin
# The walk passes clock gates and buffers back to the port.
proc clock_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK A}} {
        set next [$iterm getNet]
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return ""
    }
    set net $next
  }
  return ""
}

# sort the flops of each clock
# Chains 0 to 7 take core, 8 rx_a, 9 rx_b, 10 tgt and 11 hclk.
set chain_ports {core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk rx_a_clk rx_b_clk tgt_clk hclk}
array set flops {}
set stray {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {$port ni $chain_ports} {
    lappend stray [$inst getName]
    continue
  }
  lappend flops($port) $inst
}
if {[llength $stray]} {
  error "scan stitch: [llength $stray] flops on no chain clock, such as [lrange $stray 0 4]"
}

# split a clock's flops into stripes of equal count, west to east
proc stripes {insts count} {
  set placed [lmap inst $insts { list [lindex [$inst getLocation] 0] $inst }]
  set sorted [lmap entry [lsort -integer -index 0 $placed] { lindex $entry 1 }]
  set size [expr {int(ceil([llength $sorted] / double($count)))}]
  set result {}
  for {set first 0} {$first < [llength $sorted]} {incr first $size} {
    lappend result [lrange $sorted $first [expr {$first + $size - 1}]]
  }
  return $result
}

# order a chain as a serpentine over bands of rows, north to south
proc serpentine {insts band} {
  array set bands {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend bands([expr {-($y / $band)}]) [list $x $inst]
  }
  set order {}
  set forward 1
  foreach row [lsort -integer [array names bands]] {
    set line [lmap entry [lsort -integer -index 0 $bands($row)] { lindex $entry 1 }]
    if {!$forward} {
      set line [lreverse $line]
    }
    lappend order {*}$line
    set forward [expr {!$forward}]
  }
  return $order
}

# net on a flop's Q, made if the output is unused
proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName].scan_q"]
    $iterm connect $net
  }
  return $net
}

# build the chains
array set chains {}
foreach port [lsort -unique $chain_ports] {
  set count [llength [lsearch -all -exact $chain_ports $port]]
  foreach stripe [stripes $flops($port) $count] {
    lappend chains($port) [serpentine $stripe 50000]
  }
}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [lindex $chain_ports $chain]
  set order [lindex $chains($port) 0]
  set chains($port) [lrange $chains($port) 1 end]

  # a chain must never end on a synchronizer's first stage
  set last [llength $order]
  while {[incr last -1] >= 0 && [string match *.stage1* [[lindex $order $last] getName]]} {}
  if {$last < 0} {
    error "scan stitch: chain $chain holds only synchronizer first stages"
  }
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

  # scan_in feeds the head
  set head_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  [[lindex $order 0] findITerm SCD] connect $head_net

  # each flop feeds the next
  for {set index 1} {$index < [llength $order]} {incr index} {
    set net [output_net [lindex $order [expr {$index - 1}]]]
    [[lindex $order $index] findITerm SCD] connect $net
  }

  # the tail drives scan_out in place of its tie cell
  set out_term [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$out_term getNet]
  $out_term disconnect
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    foreach iterm [$old_net getITerms] {
      set driver [$iterm getInst]
      if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
    }
    if {[llength [$old_net getITerms]] == 0} {
      odb::dbNet_destroy $old_net
    } else {
      # A net left with the port's name, behind the buffer that synthesis put
      # before the port, reads as the port to a tool that goes by the DEF's
      # names, and repair may later hang loads on it.
      $old_net rename "scan_out_${chain}_constant"
    }
  }
  $out_term connect [output_net [lindex $order end]]
  puts [format "scan stitch: chain %2d on %-8s %5d flops, ends at %s" $chain $port [llength $order] [[lindex $order end] getName]]
}

# buffer the ports, the scan enable and long nets, and legalize
# The chains are left to the router at 40 ns, so the cells are not placed
# again, and the SRAM pin registers stay beside their pins.
estimate_parasitics -placement
set_max_transition $repair_max_slew [current_design]
buffer_ports
repair_design

# share the ties of the SRAMs' test inputs
# Repair gives every tied SRAM pin a tie cell of its own, about 1,400 in
# the bank and tag RAM channels, where rows are the densest of the core. Up
# to tie_share neighbouring pins of one kind on one macro edge, within
# tie_share_span, take the tie nearest their middle, which later repair
# leaves alone, since it would give each pin its own tie again. A tied
# clock pin (the test clock) keeps a tie of its own.
proc share_ties {group} {
  if {[llength $group] < 2} {
    return 0
  }
  set sum_x 0
  foreach pin $group {
    incr sum_x [lindex $pin 0]
  }
  set middle [expr {$sum_x / [llength $group]}]
  set keeper [lindex $group 0]
  foreach pin $group {
    if {abs([lindex $pin 0] - $middle) < abs([lindex $keeper 0] - $middle)} {
      set keeper $pin
    }
  }
  set shared [[lindex $keeper 1] getNet]
  set removed 0
  foreach pin $group {
    lassign $pin x iterm tie
    if {$pin eq $keeper} {
      continue
    }
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $shared
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $old
    incr removed
  }
  [lindex $keeper 2] setDoNotTouch 1
  $shared setDoNotTouch 1
  return $removed
}
set shared_ties 0
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach macro $macros {
  set tied [dict create]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match *CLK [[$iterm getMTerm] getName]]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq "" || [llength [$net getITerms]] != 2} {
      continue
    }
    set tie [$driver getInst]
    set master [[$tie getMaster] getName]
    if {$master ni {sg13g2_tielo sg13g2_tiehi}} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    dict lappend tied [list $master $y] [list $x $iterm $tie]
  }
  dict for {kind pins} $tied {
    set group {}
    foreach pin [lsort -integer -index 0 $pins] {
      if {[llength $group] == $tie_share
          || ([llength $group] && [lindex $pin 0] - [lindex $group 0 0] > $tie_share_span * [$block getDbUnitsPerMicron])} {
        incr shared_ties [share_ties $group]
        set group {}
      }
      lappend group $pin
    }
    incr shared_ties [share_ties $group]
  }
}
puts "scan stitch: $shared_ties tie cells of SRAM test inputs removed, their pins sharing a neighbour's tie"
detailed_placement

# hold the SRAM read registers where they are
# Later legalizing, with the hold cells of the macro inputs in the channels,
# moved one read register of run 5721c83 150 um round its bank, and its A_DOUT
# wire then broke the pin's load limit. The read registers are firm from here.
set read_registers 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || ![$net isDoNotTouch]} {
      continue
    }
    foreach load [$net getITerms] {
      if {[$load getInst] ne $macro} {
        [$load getInst] setPlacementStatus FIRM
        incr read_registers
      }
    }
  }
}
puts "scan stitch: $read_registers SRAM read registers held in place"

# repair setup on the legal placement
# Legalizing after this repair instead moved cells by up to 250 um, out of
# the keep-outs that the repair had filled, and lost a nanosecond. Unless the
# repair options hook tells it to close the ends that it can reach, the
# repair judged the worst end out of reach and took all of its work back.
estimate_parasitics -placement
run_hook repair_options
repair_timing -setup
detailed_placement
check_placement

write_db $results/5_place.odb
write_def $results/5_place.def
write_verilog $results/5_place.v
