# Clock tree and timing repair

source [file dirname [info script]]/settings.tcl
load_views {slow fast}
read_db $results/5_place.odb
read_sdc $func_sdc
set_wires
set block [ord::get_db_block]

# leave the scan enable free so that the shift paths get hold repair too
unset_case_analysis [get_ports scan_en]

# take the SRAM clock pins off their nets
# The tree builder would give the macros a tree of their own, clocked well
# ahead of their registers. Each pin joins a leaf of its registers instead.
set macro_clocks {}
foreach macro [$block getInsts] {
  if {[[$macro getMaster] isBlock]} {
    set pin [$macro findITerm A_CLK]
    lappend macro_clocks $macro [$pin getNet]
    $pin disconnect
  }
}

# build the trees
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -max_skew $clock_max_skew

# hang each SRAM clock pin on the leaf of its read registers nearest the pin
# Launch and capture of the read then share one leaf, since the read path has
# the least slack of all, and the short wire keeps the macro from being the
# latest sink of that leaf.
proc read_registers {macro} {
  set found {}
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set nets [list [$iterm getNet]]
    for {set hop 0} {$hop < 6 && [llength $nets]} {incr hop} {
      set next {}
      foreach net $nets {
        foreach load [$net getITerms] {
          set cell [$load getInst]
          if {![$load isInputSignal] || $cell eq $macro} {
            continue
          }
          if {[string match sg13g2_sdf* [[$cell getMaster] getName]]} {
            lappend found $cell
          } else {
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
  }
  return [lsort -unique $found]
}

foreach {macro root} $macro_clocks {
  lassign [[$macro findITerm A_CLK] getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e12
  foreach flop [read_registers $macro] {
    set leaf [[$flop findITerm CLK] getNet]
    set load [llength [$leaf getITerms]]
    set driver [[$leaf getFirstOutput] getInst]
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$load < $clock_cluster_size + 1 && $distance < $best_distance} {
      set best $leaf
      set best_load $load
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "clock tree: no read register leaf found for [$macro getName]"
  }
  [$macro findITerm A_CLK] connect $best
  puts [format "clock tree: %s clocked from %s, %d sinks before it, driver %.0f um away" \
    [$macro getName] [$best getName] [expr {$best_load - 1}] [expr {$best_distance / 1000.0}]]
}

# hold the SRAM interface registers in place
# Their leaves were built where they stand, and each macro clock pin has
# joined one of them. Hold repair after routing makes way in the packed bank
# channels, and once pushed four of bank 0's address flops under the macro,
# so that their leaf, which also clocks the macro, ran 959 um around it.
set held 0
foreach {macro root} $macro_clocks {
  set flops [read_registers $macro]
  foreach iterm [$macro getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach other [[$iterm getNet] getITerms] {
      set cell [$other getInst]
      if {[$other isOutputSignal] && [string match sg13g2_sdf* [[$cell getMaster] getName]]} {
        lappend flops $cell
      }
    }
  }
  foreach flop [lsort -unique $flops] {
    $flop setPlacementStatus FIRM
    incr held
  }
}
puts "clock tree: $held SRAM interface registers held in place"

# time the ports against the built trees
set ::clock_tree_built 1
read_sdc $func_sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# repair setup, then hold with margin
set_max_transition $repair_max_slew [current_design]
set_opt_config -close_reachable 1
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

# keep every switching input behind a cell of its own
# Repair can leave an input driving a register pin beside the buffer that
# serves its other loads (hresetn reached its synchronizer's reset pin so on
# one tree), and sign-off wants a buffer between each switching port and the
# logic. test_mode is static in every mode and keeps its direct loads.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set port_buffer_cell sg13g2_buf_4
set port_buffers 0
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || $port eq "test_mode" || $port in $clock_ports} {
    continue
  }
  set direct {}
  foreach iterm [$net getITerms] {
    set inputs 0
    foreach mterm [[[$iterm getInst] getMaster] getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
        incr inputs
      }
    }
    if {$inputs > 1} {
      set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {[llength $pin] != 1} {
        error "clock tree: no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
      lappend direct $pin
    }
  }
  if {[llength $direct]} {
    incr port_buffers
    insert_buffer -buffer_cell $port_buffer_cell -net [$net getName] -load_pins $direct \
      -buffer_name port_buffer_$port_buffers -net_name port_net_$port_buffers
    puts "clock tree: $port drove [llength $direct] pin(s) directly, now behind port_buffer_$port_buffers"
  }
}
puts "clock tree: $port_buffers input(s) given a buffer of their own"
detailed_placement
check_placement

# latency and skew at each corner
foreach corner {slow fast} {
  report_clock_latency -scene $corner -digits 3 > $reports/clock_latency_$corner.rpt
  report_clock_skew -scene $corner -digits 3 > $reports/clock_skew_$corner.rpt
}

# worst and total slack of each capture clock over both corners
set summary [open $reports/clock_tree_summary.txt w]
puts $summary [format "%-6s %9s %9s %9s %9s" clock setup_wns setup_tns hold_wns hold_tns]
foreach clock {rx_a rx_b core tgt hclk} {
  set figures {}
  foreach side {max min} {
    set worst 1e9
    set total 0.0
    foreach pin [all_registers -clock $clock -data_pins] {
      set slack [get_property $pin slack_$side]
      if {[string is double -strict $slack]} {
        set worst [expr {min($worst, $slack)}]
        set total [expr {$total + min(0.0, $slack)}]
      }
    }
    lappend figures $worst $total
  }
  puts $summary [format "%-6s %9.3f %9.3f %9.3f %9.3f" $clock {*}$figures]
}
close $summary
puts [read [open $reports/clock_tree_summary.txt]]

write_db $results/6_clock_tree.odb
