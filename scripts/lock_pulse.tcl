# Reset and set pins behind each lock input

source [file join [file dirname [info script]] final_session.tcl]

# time each lock input from a virtual edge at zero
# The lock inputs carry no clock, so a virtual one gives their edges a time
# without touching any other path.
create_clock -name lock_edge -period 1000.0
foreach port {phy_a_lock phy_b_lock} {
  set_input_delay 0.0 -clock lock_edge [get_ports $port]
}

# bring back the early arrivals that the dropped hold check removes
unset_path_exceptions -hold -from [get_ports {rst_n hresetn phy_a_lock phy_b_lock}]

# follow each lock net through gates to the asynchronous pins of flops
proc sequential {master} {
  regexp {^sg13g2_(s?df|dl|slgcp)} $master
}

proc walk {net depth} {
  global found
  if {$depth > 8} {
    return
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin_name [[$iterm getMTerm] getName]
    if {[sequential $master]} {
      if {$pin_name in {RESET_B SET_B}} {
        dict set found "[$inst getName]/$pin_name" [list $master $pin_name]
      }
      continue
    }
    if {![string match sg13g2_* $master]} {
      continue
    }
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        walk [$out getNet] [expr {$depth + 1}]
      }
    }
  }
}

set block [ord::get_db_block]
set out [open $env(LOCK_TABLE) w]
puts $out "# port\tpin\tcell\tpin name\tslew fall\tslew rise\tlatest fall\tearliest rise"
foreach port {phy_a_lock phy_b_lock} {
  set found [dict create]
  set bterm [$block findBTerm $port]
  walk [$bterm getNet] 0
  puts "lock pulse: $port reaches [dict size $found] reset or set pins at $corner"
  dict for {name cell} $found {
    set pin [get_pins $name]
    set values {}
    foreach property {slew_max_fall slew_max_rise} {
      set value [get_property $pin $property]
      lappend values [expr {[string is double -strict $value] ? $value : "none"}]
    }
    foreach {edge delay} {-fall_to max -rise_to min} {
      set path [find_timing_paths -from [get_ports $port] $edge $pin -path_delay $delay -unconstrained]
      lappend values [expr {[llength $path] == 1 ? [get_property [lindex [get_property $path points] end] arrival] : "none"}]
    }
    puts $out [join [list $port $name {*}$cell {*}$values] "\t"]
  }
}
close $out
