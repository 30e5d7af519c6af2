# Hand-off timing read back

set views $env(VIEWS_DIR)
set env(RESULTS_DIR) $views
set env(REPORTS_DIR) $views
set env(FUNC_SDC) constraints/paterna_ssp.func.sdc
source flow/settings.tcl
set tables $views/timing
set modes {func shift}
set corners {slow fast}

# Every driver must carry the SPEF's parasitics, except ahb_htrans[0]. The
# register file decodes only ahb_htrans[1], so that input drives no wire and
# the SPEF has no net for it.
set unannotated_limit 1

# one session: a mode and corner from one set of constraints
if {[info exists env(VIEW_TIMING_SESSION)]} {
  lassign $env(VIEW_TIMING_SESSION) mode corner source
  puts "view timing: $mode at $corner from the $source constraints"

  # read the netlist and parasitics of the views
  foreach lef [list $tech_lef $cell_lef {*}$macro_lefs] {
    read_lef $lef
  }
  foreach lib [set ${corner}_libs] {
    read_liberty $lib
  }
  read_verilog $views/$design.v
  link_design $design
  read_spef $views/${design}_$corner.spef

  # read the constraints
  if {$source eq "handoff"} {
    read_sdc $views/$design.$mode.$corner.sdc
  } else {
    set ::clock_tree_built 1
    read_sdc constraints/$design.$mode.sdc
  }

  # count drivers without parasitics
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.\n(.*)$} $text \
      match unannotated bare partial part]} {
    error "view timing: report_parasitic_annotation gave no counts:\n$text"
  }
  set bare [string trim $bare]
  set part [string trim $part]
  puts "view timing: $unannotated drivers without parasitics ($bare), $partial in part ($part)"

  # count ports and endpoints without a constraint
  with_output_to_variable text { check_setup -no_input_delay -no_output_delay -unconstrained_endpoints }
  set open {inputs 0 outputs 0 endpoints 0}
  foreach line [split $text "\n"] {
    if {[regexp {(\d+) input ports? (is |are )?missing set_input_delay} $line match count]} {
      dict set open inputs $count
    } elseif {[regexp {(\d+) output ports? (is |are )?missing set_output_delay} $line match count]} {
      dict set open outputs $count
    } elseif {[regexp {(\d+) unconstrained endpoints?} $line match count]} {
      dict set open endpoints $count
    } elseif {[string trim $line] ne ""} {
      error "view timing: check_setup gave a line that is not understood: $line"
    }
  }
  puts "view timing: [dict get $open inputs] inputs and [dict get $open outputs] outputs without a delay,\
    [dict get $open endpoints] unconstrained endpoints"

  # find the worst slacks
  source scripts/group_slack.tcl
  set slacks [view_slacks]
  set slacks [dict merge $slacks [port_slacks]]

  # write the table
  # It is written under another name and renamed at the end, so that a session
  # that stops early leaves no table behind.
  set table [open $tables/$mode.$corner.$source.tsv.part w]
  puts $table "annotation\t$unannotated\t$partial"
  foreach pin [concat $bare $part] {
    puts $table "driver:$pin\tunannotated\t-"
  }
  dict for {key count} $open {
    puts $table "open:$key\t$count\t$count"
  }
  dict for {name pair} $slacks {
    set figures {}
    foreach slack $pair {
      if {$slack ne "none"} {
        set slack [format %.6f $slack]
      }
      lappend figures $slack
    }
    puts $table "$name\t[join $figures \t]"
  }
  close $table
  file rename -force $tables/$mode.$corner.$source.tsv.part $tables/$mode.$corner.$source.tsv
  puts "view timing: slacks of [dict size $slacks] clocks, groups and ports written"
  exit
}

source [file join [file dirname [info script]] rules.tcl]
set script [info script]
set openroad [expr {[info exists env(OPENROAD)] ? $env(OPENROAD) : "openroad"}]

# start the next session from the queue
# Each session runs in an openroad of its own with two threads, four at once.
proc start_session {} {
  global queue running
  if {![llength $queue]} {
    return
  }
  set queue [lassign $queue session]
  set name [join $session .]
  set log [open $::tables/$name.log w]
  set ::env(VIEW_TIMING_SESSION) $session
  set channel [open |[list timeout 3600 $::openroad -threads 2 -no_init -no_splash -exit $::script 2>@1] r]
  unset ::env(VIEW_TIMING_SESSION)
  fconfigure $channel -blocking 0
  fileevent $channel readable [list follow_session $channel $log $name [clock seconds]]
  incr running
  puts "view timing: $name started"
}

# copy a session's output to its log, and start another when it ends
proc follow_session {channel log name started} {
  puts -nonewline $log [read $channel]
  if {![eof $channel]} {
    return
  }
  fconfigure $channel -blocking 1
  set failed [catch {close $channel}]
  close $log
  set verdict [expr {$failed ? "stopped with an error, see $::tables/$name.log" : "done"}]
  puts "view timing: $name $verdict after [expr {[clock seconds] - $started}] s"
  incr ::running -1
  start_session
  if {!$::running} {
    set ::finished 1
  }
}

# run the sessions
# The project's constraints take several minutes a session, because
# at_mean_arrival measures every register on each call, so they go first.
file mkdir $tables
foreach old [glob -nocomplain $tables/*.tsv $tables/*.part $tables/*.log] {
  file delete $old
}
set queue {}
foreach source {project handoff} {
  foreach mode $modes {
    foreach corner $corners {
      lappend queue [list $mode $corner $source]
    }
  }
}
set running 0
for {set slot 0} {$slot < 4} {incr slot} {
  start_session
}
vwait finished

# read one session's table, or an empty dict if it is missing
proc read_table {file} {
  set rows {}
  if {![file exists $file]} {
    return $rows
  }
  set channel [open $file]
  foreach line [split [string trimright [read $channel] "\n"] "\n"] {
    set fields [split $line "\t"]
    if {[llength $fields] != 3} {
      error "view timing: $file has a line that is not name, setup and hold: $line"
    }
    dict set rows [lindex $fields 0] [lrange $fields 1 2]
  }
  close $channel
  return $rows
}

# compare the setup and hold slacks of the named rows of two tables
# Returns the largest difference in ps and the figures that are apart; with
# print set, each row is printed as a line of the table.
proc compare_slacks {handoff project names print} {
  set wrong {}
  set largest 0.0
  foreach name $names {
    set ours [expr {[dict exists $handoff $name] ? [dict get $handoff $name] : {missing missing}}]
    set theirs [expr {[dict exists $project $name] ? [dict get $project $name] : {missing missing}}]
    set differences {}
    foreach value $ours other $theirs label {setup hold} {
      if {"missing" in [list $value $other]} {
        lappend differences missing
        lappend wrong "$name $label missing"
      } elseif {$value eq "none" && $other eq "none"} {
        lappend differences -
      } elseif {$value eq "none" || $other eq "none"} {
        lappend differences apart
        lappend wrong "$name $label $value against $other"
      } else {
        set delta [expr {($value - $other) * 1000.0}]
        lappend differences [format %.3f $delta]
        set largest [expr {max($largest, abs($delta))}]
        if {abs($delta) > 1.0 + 1e-6} {
          lappend wrong "$name $label [format %.3f $delta] ps"
        }
      }
    }
    if {$print} {
      puts [format "%-20s %10s %10s %10s %10s %9s %9s" $name {*}$ours {*}$theirs {*}$differences]
    }
  }
  return [list $largest $wrong]
}

# the first few of a list of misses, for a message
proc examples {wrong} {
  if {![llength $wrong]} {
    return ""
  }
  return ": [join [lrange $wrong 0 5] {, }]"
}

# the hand-off SDC of each mode and corner
foreach mode $modes {
  foreach corner $corners {
    set file $views/$design.$mode.$corner.sdc
    if {![file exists $file]} {
      check 0 "$mode $corner: the hand-off SDC exists"
      continue
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    set lines [split $text "\n"]
    set header [lrange $lines 0 3]
    set sourced [regexp -all -line {^\s*source\s} $text]
    set referenced [regexp -all -- {-reference_pin} $text]
    check [expr {[string match "# *" [lindex $header 0]] && [lsearch -regexp $header {^# run (route|eco)_[0-9a-f]{7}$}] >= 0
      && [lsearch $header "# mode $mode"] >= 0}] "$mode $corner: the hand-off SDC names its run and mode ([join $header { / }])"
    check [expr {!$sourced && $referenced > 0}] \
      "$mode $corner: the hand-off SDC is plain ($sourced source commands, $referenced delays with a reference pin)"
  }
}

# compare the two sessions of each mode and corner
source [file join [file dirname [info script]] port_groups.tcl]
set expected [lmap group [dict keys $port_groups] { string cat group: $group }]
foreach mode $modes {
  foreach corner $corners {
    set handoff [read_table $tables/$mode.$corner.handoff.tsv]
    set project [read_table $tables/$mode.$corner.project.tsv]
    foreach {source rows} [list hand-off $handoff project $project] {
      set missing {}
      foreach name $expected {
        if {![dict exists $rows $name]} {
          lappend missing $name
        }
      }
      set clocks [dict size [dict filter $rows key clock:*]]
      check [expr {[dict exists $rows annotation] && $clocks > 0 && [llength $missing] == 0}] \
        "$mode $corner: the $source session wrote its figures ($clocks clocks, [llength $missing] port groups missing)"
    }
    if {![dict exists $handoff annotation] || ![dict exists $project annotation]} {
      continue
    }

    # parasitics
    foreach {source rows} [list hand-off $handoff project $project] {
      lassign [dict get $rows annotation] unannotated partial
      set pins [lmap key [dict keys [dict filter $rows key driver:*]] { string range $key 7 end }]
      check [expr {$unannotated + $partial <= $unannotated_limit}] \
        "$mode $corner: the $source session has parasitics on every driver but $unannotated, and $partial in part,\
        at most $unannotated_limit ([expr {[llength $pins] ? [join $pins {, }] : {none}}])"
    }

    # ports and endpoints left open
    set counts {}
    set same 1
    foreach kind {inputs outputs endpoints} {
      set ours [expr {[dict exists $handoff open:$kind] ? [lindex [dict get $handoff open:$kind] 0] : "missing"}]
      set theirs [expr {[dict exists $project open:$kind] ? [lindex [dict get $project open:$kind] 0] : "missing"}]
      lappend counts "$kind $ours against $theirs"
      if {$ours eq "missing" || $ours ne $theirs} {
        set same 0
      }
    }
    check $same "$mode $corner: both sessions leave the same ports and endpoints without a constraint ([join $counts {, }])"

    # table of clocks and groups
    puts ""
    puts "$mode $corner: worst slack in ns, hand-off SDC against the project's constraints, difference in ps"
    puts [format "%-20s %10s %10s %10s %10s %9s %9s" "" hand-off "" project "" "" ""]
    puts [format "%-20s %10s %10s %10s %10s %9s %9s" "clock or group" setup hold setup hold "setup" "hold"]
    set names [lsort -unique [concat [dict keys [dict filter $handoff key clock:*]] [dict keys [dict filter $project key clock:*]]]]
    lappend names {*}$expected
    lassign [compare_slacks $handoff $project $names 1] largest wrong
    puts ""
    check [expr {[llength $wrong] == 0}] [format \
      "%s %s: %d slacks of clocks and groups agree within 1 ps, and none only where both are none (largest difference %.3f ps, %d apart%s)" \
      $mode $corner [expr {2 * [llength $names]}] $largest [llength $wrong] [examples $wrong]]

    # every port alone
    set names [lsort -unique [concat [dict keys [dict filter $handoff key port:*]] [dict keys [dict filter $project key port:*]]]]
    lassign [compare_slacks $handoff $project $names 0] largest wrong
    check [expr {[llength $names] > 0 && [llength $wrong] == 0}] [format \
      "%s %s: %d slacks of single ports agree within 1 ps, and none only where both are none (largest difference %.3f ps, %d apart%s)" \
      $mode $corner [expr {2 * [llength $names]}] $largest [llength $wrong] [examples $wrong]]
  }
}

puts "check_view_timing: $failures rules failed"
if {$failures} {
  exit 1
}
