# be_idle paths into the tgt registers kept through backend idle

set env(RESULTS_DIR) [file dirname $env(LAYOUT_DEF)]
set env(REPORTS_DIR) [file dirname $env(LAYOUT_DEF)]
set env(FUNC_SDC) constraints/paterna_ssp.func.sdc
source flow/settings.tcl
set shift_sdc constraints/paterna_ssp.shift.sdc
foreach lef [list $tech_lef $cell_lef {*}$macro_lefs] {
  read_lef $lef
}
define_corners slow fast
foreach corner {slow fast} {
  foreach lib [set ${corner}_libs] {
    read_liberty -corner $corner $lib
  }
}
read_def $env(LAYOUT_DEF)
foreach corner {slow fast} {
  read_spef -corner $corner $env(SPEF_$corner)
}
set ::clock_tree_built 1
set status 0

proc check {pass message} {
  global status
  if {$pass} {
    puts "PASS $message"
  } else {
    puts "FAIL $message"
    set status 1
  }
}

# names of a list of objects
proc names {objects} {
  set result {}
  foreach object $objects {
    lappend result [get_full_name $object]
  }
  return $result
}

# registers whose reset pin comes from the idle reset's synchronizer
proc idle_reset_registers {} {
  set idle {}
  set sources [names [get_pins {u_resets.u_tgt_reset.stage2*/CLK}]]
  if {[llength $sources] != 1} {
    return ""
  }
  set source [lindex $sources 0]
  foreach cell [all_registers -clock tgt] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] ni {RESET_B SET_B}} {
        continue
      }
      if {$source in [names [get_fanin -to $pin -startpoints_only -flat]]} {
        lappend idle [get_full_name $cell]
      }
    }
  }
  return $idle
}

# Crossings are the tgt endpoints whose register or clock gate is not in the
# idle reset and whose fan-in holds a register of the idle reset. The idle
# reset clears those registers at any time in the cycle, and the timer does
# not time through the clear, so each crossing must also see be_idle itself
# on a timed path.
proc crossings {idle} {
  set found {}
  foreach cell [all_registers -clock tgt] {
    if {[get_full_name $cell] in $idle} {
      continue
    }
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] ni {D GATE}} {
        continue
      }
      foreach start [names [get_fanin -to $pin -startpoints_only -flat]] {
        if {[regsub {/CLK$} $start "" start] && $start in $idle} {
          lappend found [get_full_name $pin]
          break
        }
      }
    }
  }
  return $found
}

# Find the crossings in functional mode and keep them for scan shift, where
# every reset pin follows rst_n and no register is in the idle reset.
set mode $env(MODE)
read_sdc [set ${mode}_sdc]
set_propagated_clock [all_clocks]
if {$mode eq "func"} {
  set idle [idle_reset_registers]
  check [expr {[llength $idle] > 0}] "func: [llength $idle] registers in the idle reset"
  set ends [crossings $idle]
  check [expr {[llength $ends] > 0}] "func: [llength $ends] endpoints kept through idle take an idle-reset register"
  set file [open $env(CROSSINGS) w]
  puts $file [join $ends "\n"]
  close $file
} else {
  set file [open $env(CROSSINGS)]
  set ends [split [string trim [read $file]] "\n"]
  close $file
  check [expr {[llength $ends] > 0}] "$mode: [llength $ends] endpoints from the functional run"
}

foreach corner {slow fast} {
  set worst_setup ""
  set worst_hold ""
  set missing 0
  foreach end $ends {
    foreach delay {max min} {
      set path [find_timing_paths -from [get_ports be_idle] -to [get_pins $end] -path_delay $delay -corner $corner]
      if {[llength $path] == 0} {
        if {$delay eq "max"} {
          if {$missing < 10} {
            puts "  $mode $corner: no timed path from be_idle to $end"
          }
          incr missing
        }
        continue
      }
      set slack [get_property [lindex $path 0] slack]
      if {$delay eq "max"} {
        if {$worst_setup eq "" || $slack < [lindex $worst_setup 0]} {
          set worst_setup [list $slack $end]
        }
      } elseif {$worst_hold eq "" || $slack < [lindex $worst_hold 0]} {
        set worst_hold [list $slack $end]
      }
    }
  }
  check [expr {$missing == 0}] "$mode $corner: [expr {[llength $ends] - $missing}] of [llength $ends] endpoints have a timed path from be_idle"
  check [expr {$worst_setup ne "" && [lindex $worst_setup 0] >= 0}] \
    "$mode $corner: be_idle setup slack [expr {$worst_setup eq "" ? "none" : [format "%+.3f ns at %s" {*}$worst_setup]}]"
  check [expr {$worst_hold ne "" && [lindex $worst_hold 0] >= 0}] \
    "$mode $corner: be_idle hold slack [expr {$worst_hold eq "" ? "none" : [format "%+.3f ns at %s" {*}$worst_hold]}]"
}

exit $status
