# Clock insertion, skew and Gray bus spread

source [file join [file dirname [info script]] final_session.tcl]

source [file join [file dirname [info script]] rules.tcl]

# latest arrival of a rising edge at a pin, or nothing
# Every register and SRAM of the design takes the rising edge, whose ideal
# time is 0, so the arrival at a clock pin is its insertion delay.
proc arrival {pin} {
  set time [get_property $pin arrival_max_rise]
  expr {[string is double -strict $time] ? $time : ""}
}

# insertion and skew of each domain
# Registers and SRAM clock pins count; clock gates are not sinks.
set limits {rx_a 2.7 rx_b 2.7 core 3.0 tgt 2.7 hclk 2.7}
set skew_limit 0.6
foreach {clock insertion_limit} $limits {
  set pins [all_registers -clock $clock -clock_pins]
  set times {}
  foreach pin $pins {
    set time [arrival $pin]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {[llength $times] == 0 || [llength $times] != [llength $pins]} {
    check 0 "$clock: [llength $times] of [llength $pins] clock pins have an arrival"
    continue
  }
  set earliest [tcl::mathfunc::min {*}$times]
  set latest [tcl::mathfunc::max {*}$times]
  check [expr {$latest <= $insertion_limit}] \
    [format "%s insertion at %s is %.3f ns, limit %.1f" $clock $corner $latest $insertion_limit]
  check [expr {$latest - $earliest <= $skew_limit}] \
    [format "%s skew at %s is %.3f ns (%.3f to %.3f), limit %.1f" $clock $corner \
      [expr {$latest - $earliest}] $earliest $latest $skew_limit]
}

# arrival spread of each Gray bus at its synchronizer
# A bus is the set of first stages of one multi-bit synchronizer whose bits
# are launched by registers with gray in their names. The handshake
# synchronizers carry independent levels and are left out.
array set buses {}
foreach pin [get_pins -hierarchical {*.stage1*/D}] {
  set name [get_full_name $pin]
  set sources [get_full_name [get_fanin -to $pin -startpoints_only -flat]]
  if {[regexp {^(.*)\.stage1\[\d+\]} $name -> bus] && [string match -nocase *gray* $sources]} {
    lappend buses($bus) $pin
  }
}
check [expr {[array size buses] > 0}] "[array size buses] Gray buses found"
set gray_limit 1.5
foreach bus [lsort [array names buses]] {
  set times {}
  foreach pin $buses($bus) {
    set time [arrival $pin]
    if {$time eq ""} {
      check 0 "$bus: [get_full_name $pin] has no arrival"
      continue
    }
    lappend times $time
  }
  if {[llength $times] < 2} {
    continue
  }
  set spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
  check [expr {$spread <= $gray_limit}] \
    [format "%s spread at %s is %.3f ns over %d bits, limit %.1f" $bus $corner $spread [llength $times] $gray_limit]
}

puts "check_clocks: $failures rules failed at $corner"
if {$failures} {
  exit 1
}
