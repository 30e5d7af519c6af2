# Block models timed in a top

source [file join [file dirname [info script]] views_session.tcl]
set script [file normalize [info script]]
source [file join [file dirname $script] group_slack.tcl]
set work $views/time_top
set top_sdc tests/top/top.sdc
set top_netlist $work/${design}_top.v
set clocks {rx_a rx_b core tgt hclk}
set corners {slow typ fast}
set tolerance 0.010
fconfigure stdout -buffering line

# one session: the flat block or the top at one corner
# A session prints its figures as "result" lines for the run that started it.
if {[info exists env(TIME_TOP_SESSION)]} {
  lassign $env(TIME_TOP_SESSION) kind corner
  if {[catch {
    foreach lib [set ${corner}_libs] {
      read_liberty $lib
    }
    if {$kind eq "flat"} {
      puts "time-top: the flat block at $corner, with sign-off's parasitics and the func constraints"
      read_verilog $views/$design.v
      link_design $design
      read_spef $views/${design}_$corner.spef
      set ::clock_tree_built 1
      read_sdc $func_sdc
      foreach clock $clocks {
        puts "result arrival $clock [mean_clock_arrival $clock]"
      }
    } else {
      puts "time-top: the top with the $corner model"
      read_liberty $views/${design}_$corner.lib
      read_verilog $top_netlist
      link_design ${design}_top
      array set ::block_arrival $env(TIME_TOP_ARRIVALS)
      read_sdc $top_sdc
    }
    dict for {name figures} [view_slacks] {
      puts "result slack $name [join $figures]"
    }
  } message]} {
    puts "time-top: the $kind session at $corner failed: $message"
    exit 1
  }
  exit 0
}

# check the inputs
set inputs [list $views/$design.v $top_sdc]
foreach corner $corners {
  lappend inputs $views/${design}_$corner.lib $views/${design}_$corner.spef {*}[set ${corner}_libs]
}
set missing {}
foreach file $inputs {
  if {![file exists $file]} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  puts "time-top: FAIL, missing [join $missing {, }]"
  exit 1
}
file mkdir $work

# write the top from the hand-off netlist's ports
# Every port of the block goes to a top port of the same name.
set netlist [open $views/$design.v]
set header ""
while {[gets $netlist line] >= 0 && ![regexp {^\s*(wire|endmodule)\M} $line]} {
  append header $line "\n"
}
close $netlist
set names {}
set declarations {}
foreach {match direction range name} [regexp -all -inline {\m(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $header] {
  lappend names $name
  lappend declarations "  $direction $range$name;"
}
if {![regexp "module $design \\(" $header] || [llength $names] == 0} {
  puts "time-top: FAIL, no port list of $design at the head of $views/$design.v"
  exit 1
}
set top [open $top_netlist w]
puts $top "// Written by scripts/time_top.tcl from the ports of $views/$design.v"
puts $top "module ${design}_top ([join $names {, }]);"
puts $top [join $declarations "\n"]
puts $top "  $design u_block ([join [lmap name $names { string cat . $name ( $name ) }] {, }]);"
puts $top "endmodule"
close $top
puts "time-top: $top_netlist has the block's [llength $names] ports"

# run the sessions
# The three flat sessions run side by side, and each corner's top starts once
# the flat block has given its clock arrivals.
set results {}
set failed {}
set running 0

proc start_session {kind corner} {
  set ::env(TIME_TOP_SESSION) [list $kind $corner]
  if {$kind eq "top"} {
    set ::env(TIME_TOP_ARRIVALS) [dict get $::results flat $corner arrival]
  }
  set log [open $::work/${kind}_$corner.log w]
  set session [open |[list timeout 1800 [info nameofexecutable] -no_init -no_splash -exit $::script 2>@1]]
  fconfigure $session -blocking 0
  fileevent $session readable [list read_session $session $kind $corner $log [clock seconds]]
  incr ::running
  puts "time-top: $kind $corner started, log in $::work/${kind}_$corner.log"
}

# a slack as view_slacks gives it: a number, or none where nothing is timed
proc figure {text} {
  expr {$text eq "none" || [string is double -strict $text]}
}

proc read_session {session kind corner log start} {
  while {[gets $session line] >= 0} {
    puts $log $line
    if {[string match "result *" $line]} {
      if {[regexp {^result arrival (\w+) (\S+)$} $line match clock value] && [string is double -strict $value]} {
        dict set ::results $kind $corner arrival $clock $value
      } elseif {[regexp {^result slack (\S+) (\S+) (\S+)$} $line match name setup hold]
          && [figure $setup] && [figure $hold]} {
        dict set ::results $kind $corner slack $name [list $setup $hold]
      } else {
        lappend ::failed "$kind $corner: unparsed line '$line'"
      }
    }
  }
  if {![eof $session]} {
    return
  }
  close $log
  fconfigure $session -blocking 1
  set seconds [expr {[clock seconds] - $start}]
  if {[catch {close $session} message]} {
    lappend ::failed "$kind $corner: the session failed after $seconds s ([lindex [split $message \n] end])"
    puts "time-top: $kind $corner FAILED after $seconds s"
  } else {
    puts "time-top: $kind $corner done in $seconds s"
    if {$kind eq "flat"} {
      set arrivals [expr {[dict exists $::results flat $corner arrival] ? [dict get $::results flat $corner arrival] : {}}]
      if {[lsort [dict keys $arrivals]] eq [lsort $::clocks]} {
        start_session top $corner
      } else {
        lappend ::failed "top $corner: not started, the flat block gave arrivals of [dict keys $arrivals] only"
      }
    }
  }
  incr ::running -1
}

foreach corner $corners {
  start_session flat $corner
}
while {$running > 0} {
  vwait running
}

# clock arrivals
puts "\nMean clock arrival at the block's registers, ns, from the clock port and its driver in the flat block"
puts [format "%-8s %9s %9s %9s" clock {*}$corners]
foreach clock $clocks {
  set row {}
  foreach corner $corners {
    lappend row [expr {[dict exists $results flat $corner arrival $clock] ? [format %.4f [dict get $results flat $corner arrival $clock]] : "-"}]
  }
  puts [format "%-8s %9s %9s %9s" $clock {*}$row]
}

# compare each port group
# A difference is the top's slack less the flat block's.
set verdicts {}
set misses 0
foreach corner $corners {
  puts "\n$corner: worst slack by port group, ns, flat block against the top with the model"
  puts [format "%-12s %9s %9s %8s   %9s %9s %8s" group "setup" "top" "diff ps" "hold" "top" "diff ps"]
  foreach group [dict keys $port_groups] {
    set name group:$group
    set row {}
    foreach index {0 1} check {setup hold} {
      set flat [expr {[dict exists $results flat $corner slack $name] ? [lindex [dict get $results flat $corner slack $name] $index] : "-"}]
      set model [expr {[dict exists $results top $corner slack $name] ? [lindex [dict get $results top $corner slack $name] $index] : "-"}]
      if {"-" in [list $flat $model]} {
        lappend row $flat $model ""
        continue
      }
      if {[string is double $flat] && [string is double $model]} {
        set difference [expr {($model - $flat) * 1000.0}]
        set passed [expr {abs($model - $flat) <= $tolerance}]
        set note [format "%+.1f ps" $difference]
        lappend row [format %.4f $flat] [format %.4f $model] [format %+.1f $difference]
      } elseif {$flat eq $model} {
        set passed 1
        set note "no check in either"
        lappend row $flat $model ""
      } else {
        set passed 0
        set note [expr {$model eq "none" ? "no timing arc in the model" : "not timed in the flat block"}]
        lappend row [expr {$flat eq "none" ? $flat : [format %.4f $flat]}] \
          [expr {$model eq "none" ? $model : [format %.4f $model]}] ""
      }
      if {!$passed} {
        incr misses
      }
      lappend verdicts [format "%s %s %s %s: flat %s, top %s (%s)" [expr {$passed ? "PASS" : "MISS"}] \
        $corner $group $check $flat $model $note]
    }
    puts [format "%-12s %9s %9s %8s   %9s %9s %8s" $group {*}$row]
  }
}
puts ""
puts [join $verdicts "\n"]

# verdict
foreach corner $corners {
  foreach kind {flat top} {
    foreach group [dict keys $port_groups] {
      if {![dict exists $results $kind $corner slack group:$group]} {
        lappend failed "$kind $corner: no figures for $group"
      }
    }
  }
}
foreach problem $failed {
  puts "FAIL $problem"
}
puts "time-top: [llength $verdicts] comparisons, $misses missed by over [expr {$tolerance * 1000}] ps, [llength $failed] failures"
if {$misses || [llength $failed]} {
  exit 1
}
