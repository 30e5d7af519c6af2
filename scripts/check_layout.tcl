# Floorplan and scan rules

set env(RESULTS_DIR) [file dirname $env(LAYOUT_DEF)]
set env(REPORTS_DIR) [file dirname $env(LAYOUT_DEF)]
set env(FUNC_SDC) constraints/paterna_ssp.func.sdc
source flow/settings.tcl
load_views
read_def $env(LAYOUT_DEF)

set block [ord::get_db_block]
source [file join [file dirname [info script]] rules.tcl]

proc microns {value} {
  expr {$value / double([$::block getDbUnitsPerMicron])}
}

# settings
check [expr {$utilization == 0.52}] "utilization target is 52% ($utilization)"
check [expr {$aspect_ratio == 1.5}] "core aspect ratio is 3:2 ($aspect_ratio)"
check [expr {$signal_layers eq "Metal1-Metal5"}] "signal layers are Metal1 to Metal5 ($signal_layers)"
check [expr {$bank_channel >= 90.0}] "bank channel is 90 um or more ($bank_channel)"

# outline
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
check [expr {abs($core_width / $core_height - 1.5) < 0.01}] \
  [format "core is a 3:2 rectangle (%.1f x %.1f um)" $core_width $core_height]

# utilization
set cell_area 0.0
set macro_area 0.0
set unplaced {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$inst isPlaced]} {
    lappend unplaced [$inst getName]
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![regexp {^sg13g2_(fill|decap)} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set used [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
check [expr {[llength $unplaced] == 0}] "every instance is placed ([llength $unplaced] are not)"
check [expr {$used <= $utilization && $used >= $utilization / $layout_growth - 0.05}] \
  [format "utilization %.2f%% lies below %.0f%%, and on a placed layout leaves the tree and repair room" [expr {100 * $used}] [expr {100 * $utilization}]]

# macros by kind, in index order
proc macros_of {name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }
}
set banks [macros_of $bank_macro]
set tags [macros_of $tag_macro]
check [expr {[llength $banks] == 8 && [llength $tags] == 2}] "eight banks and two tag RAMs ([llength $banks], [llength $tags])"

# orientation
foreach inst [concat $banks $tags] {
  check [expr {[$inst getOrient] in {R0 MX}}] "[$inst getName] is R0 or MX ([$inst getOrient])"
}

# macros inside the core, on the manufacturing grid, apart from each other
set macros [concat $banks $tags]
foreach macro $macros {
  set box [$macro getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] \
    && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set on_grid [expr {[$box xMin] % 5 == 0 && [$box yMin] % 5 == 0}]
  set apart 1
  foreach other $macros {
    set far [$other getBBox]
    if {$other ne $macro && [$box xMin] < [$far xMax] && [$far xMin] < [$box xMax] \
      && [$box yMin] < [$far yMax] && [$far yMin] < [$box yMax]} {
      set apart 0
    }
  }
  check [expr {$inside && $on_grid && $apart && [$macro getPlacementStatus] in {FIRM LOCKED FIXED COVER}}] \
    "[$macro getName] is fixed inside the core, on the grid and apart from the others"
}

# bank pairs face to face around their channel
for {set pair 0} {$pair < [llength $banks] / 2} {incr pair} {
  set lower [lindex $banks [expr {2 * $pair}]]
  set upper [lindex $banks [expr {2 * $pair + 1}]]
  set channel [microns [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]]
  check [expr {[$lower getOrient] eq "MX" && [$upper getOrient] eq "R0" \
    && [[$lower getBBox] xMin] == [[$upper getBBox] xMin] && $channel >= $bank_channel - 0.01}] \
    [format "bank pair %d faces its %.1f um channel" $pair $channel]
}

# tag RAMs west of the banks and above the lanes
set column_x [tcl::mathfunc::min {*}[lmap bank $banks { [$bank getBBox] xMin }]]
foreach tag $tags {
  set box [$tag getBBox]
  check [expr {[$box xMax] < $column_x && [microns [$box yMin]] > 0.4 * $die_height}] \
    "[$tag getName] lies in the west region above the lanes"
}

# keep-outs
set halo [expr {int($macro_halo * [$block getDbUnitsPerMicron]) - 10}]
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro [concat $banks $tags] {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo \
      && [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      lappend intruders [$inst getName]
    }
  }
}
check [expr {[llength $intruders] == 0}] "no cell within $macro_halo um of a macro ([llength $intruders], such as [lrange $intruders 0 2])"

# pins by side
proc pin_place {name} {
  set bterm [$::block findBTerm $name]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]] \
    [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
}
proc side {x y} {
  set edges [list left $x bottom $y right [expr {$::die_width - $x}] top [expr {$::die_height - $y}]]
  lindex [lsort -real -stride 2 -index 1 $edges] 0
}
set misplaced {}
set high_layer {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  lassign [pin_place $name] x y layer
  set edge [side $x $y]
  if {$layer ni {Metal1 Metal2 Metal3 Metal4 Metal5}} {
    lappend high_layer $name
  }
  set rule ""
  switch -glob $name {
    phy_a_* - rx_a_clk { set rule [expr {$edge eq "left" && $y <= $die_height / 2}] }
    phy_b_* - rx_b_clk { set rule [expr {$edge eq "bottom" && $x <= $die_width / 2}] }
    be_* - tgt_clk { set rule [expr {$edge eq "right"}] }
    ahb_* - hclk - hresetn - test_mode - scan_* { set rule [expr {$edge eq "top" && $x <= $die_width / 2}] }
    core_clk { set rule [expr {hypot($x, $y) <= 50.0}] }
  }
  if {$rule eq "0"} {
    lappend misplaced "$name ($edge)"
  }
}
check [expr {[llength $misplaced] == 0}] "every pin on its side ([llength $misplaced] not, such as [lrange $misplaced 0 2])"
check [expr {[llength $high_layer] == 0}] "every signal pin on Metal1 to Metal5 ([llength $high_layer] not)"

# backend pins centred on the east edge
set backend_y [lmap bterm [$block getBTerms] {
  expr {[string match be_* [$bterm getName]] ? [lindex [pin_place [$bterm getName]] 1] : [continue]}
}]
set centre [expr {([tcl::mathfunc::min {*}$backend_y] + [tcl::mathfunc::max {*}$backend_y]) / 2}]
check [expr {abs($centre - $die_height / 2) < 0.05 * $die_height}] [format "backend pins centred on the east edge (%.0f of %.0f um)" $centre $die_height]

# receive clocks in the middle of their lanes' receive pins
foreach {clock lane axis} {rx_a_clk phy_a_rx 1 rx_b_clk phy_b_rx 0} {
  set place [lindex [pin_place $clock] $axis]
  set below 0
  set total 0
  foreach bterm [$block getBTerms] {
    if {[string match ${lane}_* [$bterm getName]]} {
      incr total
      if {[lindex [pin_place [$bterm getName]] $axis] < $place} {
        incr below
      }
    }
  }
  check [expr {$total > 0 && abs($below - $total / 2.0) <= 1}] "$clock sits in the middle of its receive pins ($below of $total before it)"
}

# supply grid layers and pins
set grid_layers {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        lappend grid_layers [[$box getTechLayer] getName]
      }
    }
  }
}
set grid_layers [lsort -unique $grid_layers]
check [expr {[llength [lsearch -all -inline -not $grid_layers {Metal1}]] && "TopMetal2" ni $grid_layers \
  && [llength [lsearch -all -inline -regexp -not $grid_layers {^(Metal1|Metal5|TopMetal1)$}]] == 0}] \
  "grid drawn on Metal1, Metal5 and TopMetal1 alone ($grid_layers)"
foreach supply {VDD VSS} {
  set layers {}
  set bterm [$block findBTerm $supply]
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  check [expr {[llength $layers] > 0 && [lsort -unique $layers] eq "TopMetal1"}] "$supply pins on TopMetal1 ([lsort -unique $layers])"
}

# nothing on TopMetal2
# The chip keeps TopMetal2 for itself, so no wire, via, pin or blockage of
# the block may touch it.
set top_metal [[ord::get_db_tech] findLayer TopMetal2]
set on_top 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        if {[$via getTopLayer] eq $top_metal || [$via getBottomLayer] eq $top_metal} {
          incr on_top
        }
      } elseif {[$box getTechLayer] eq $top_metal} {
        incr on_top
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      if {[$path cget -layer] eq $top_metal} {
        incr on_top
      }
      while {[$paths getNextShape $shape]} {
        set item [$shape cget -shape]
        if {[$shape cget -layer] eq $top_metal} {
          incr on_top
        } elseif {[$item isVia]} {
          set via [expr {[$item getTechVia] ne "NULL" ? [$item getTechVia] : [$item getVia]}]
          if {[$via getTopLayer] eq $top_metal} {
            incr on_top
          }
        }
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $top_metal} {
        incr on_top
      }
    }
  }
}
foreach obstruction [$block getObstructions] {
  if {[[$obstruction getBBox] getTechLayer] eq $top_metal} {
    incr on_top
  }
}
check [expr {$on_top == 0}] "no shape on TopMetal2 ($on_top found)"

# supply pins
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
check [expr {[llength $loose] == 0}] "every supply pin is on VDD or VSS ([llength $loose] not, such as [lrange $loose 0 2])"

# clock port behind a clock pin, through buffers and gates
proc clock_port {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        foreach input [[$iterm getInst] getITerms] {
          if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A}} {
            set next [$input getNet]
          }
        }
      }
    }
    set net $next
  }
  return ""
}

# cells that repair puts on a net without changing its function
proc is_repeater {inst} {
  regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]
}

# loads behind a net, through repeaters, with their inversion count
proc loads_behind {net} {
  set found {}
  set nets [list $net 0]
  while {[llength $nets]} {
    lassign $nets net inversions
    set nets [lrange $nets 2 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      lappend found [list port [$bterm getName] $inversions]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      # an antenna diode has no function, so it counts as no load
      if {[string match sg13g2_antennanp* [[$inst getMaster] getName]]} {
        continue
      }
      if {[is_repeater $inst]} {
        set flip [string match *_inv_* [[$inst getMaster] getName]]
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal]} {
            lappend nets [$out getNet] [expr {$inversions + $flip}]
          }
        }
      } else {
        lappend found [list $inst [[$iterm getMTerm] getName] $inversions]
      }
    }
  }
  return $found
}

# whether a net reaches a port, uninverted
proc drives_port {net name} {
  foreach load [loads_behind $net] {
    lassign $load kind port inversions
    if {$kind eq "port" && $port eq $name && $inversions % 2 == 0} {
      return 1
    }
  }
  return 0
}

# next scan flop after a net
proc next_flop {net} {
  foreach load [loads_behind $net] {
    lassign $load inst pin inversions
    if {$pin eq "SCD" && $inversions % 2 == 0} {
      return $inst
    }
  }
  return ""
}

# chains
set chain_clocks {core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk rx_a_clk rx_b_clk tgt_clk hclk}
set scan_flops {}
set plain_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    lappend scan_flops $inst
  } elseif {[regexp {^sg13g2_(df|dl[hl])} $master]} {
    lappend plain_flops [$inst getName]
  }
}
check [expr {[llength $plain_flops] == 0}] "every flop is a scan flop ([llength $plain_flops] are not)"
set chained 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set flop [next_flop [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  set clocks {}
  set length 0
  set last ""
  while {$flop ne "" && $length <= [llength $scan_flops]} {
    lappend clocks [clock_port [[$flop findITerm CLK] getNet]]
    incr length
    set last $flop
    set out [[$flop findITerm Q] getNet]
    if {[drives_port $out "scan_out\[$chain\]"]} {
      break
    }
    set flop [next_flop $out]
  }
  set ends [expr {$last ne "" && [drives_port [[$last findITerm Q] getNet] "scan_out\[$chain\]"]}]
  set clocks [lsort -unique $clocks]
  incr chained $length
  check [expr {$ends && $clocks eq [lindex $chain_clocks $chain]}] \
    "chain $chain runs from scan_in to scan_out on [lindex $chain_clocks $chain] alone ($length flops, clocks $clocks)"
  check [expr {$last ne "" && ![string match *.stage1* [$last getName]]}] \
    "chain $chain does not end on a synchronizer's first stage"
}
check [expr {$chained == [llength $scan_flops]}] "every scan flop is on a chain ($chained of [llength $scan_flops])"

# scan enable tree
set reached 0
set foreign {}
foreach load [loads_behind [[$block findBTerm scan_en] getNet]] {
  lassign $load inst pin inversions
  if {$pin eq "SCE" && $inversions % 2 == 0} {
    incr reached
  } elseif {[lrange $load 0 1] ne {port scan_en}} {
    lappend foreign [list [expr {$inst eq "port" ? "port" : [$inst getName]}] $pin]
  }
}
check [expr {$reached == [llength $scan_flops] && [llength $foreign] == 0}] \
  "scan_en reaches every SCE through its own buffers ($reached of [llength $scan_flops], other loads: [lrange $foreign 0 2])"

puts "check_layout: $failures rules failed"
if {$failures} {
  exit 1
}
