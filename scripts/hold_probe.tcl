# A hold arc of the block's Liberty model against the flat block's timing
#
# The flat block is timed as the model was written (func constraints without
# their driving cell, ideal drivers, sign-off's parasitics of one corner), and
# one input's worst hold path gives the constraint that the model should hold
# at zero input and clock slew:
#   constraint = input arrival at the port - hold slack (with no uncertainty)
# Run in the timer that wrote the models (PROBE_DB: the final database) or in
# the stand-alone timer (the views' netlist), each prints its own line. The
# stand-alone session also reads the model's table entry at zero slews.
#
# Environment: VIEWS_DIR, PROBE_CORNER (typ, slow or fast), PROBE_PORT (one
# input), PROBE_EDGE (rise or fall at the port), PROBE_DB (optional).

source [file join [file dirname [info script]] views_session.tcl]
set corner $env(PROBE_CORNER)
set port_name $env(PROBE_PORT)
set edge $env(PROBE_EDGE)
set spef $views/${design}_$corner.spef
set sdc $views/view_$corner.sdc
set model $views/${design}_$corner.lib
foreach file [list $spef $sdc $model] {
  if {![file exists $file]} {
    puts "hold probe: FAIL, $file is missing (make views first)"
    exit 1
  }
}

if {[info exists env(PROBE_DB)]} {
  set timer "model writer"
  load_views $corner
  read_db $env(PROBE_DB)
} else {
  set timer "stand-alone"
  foreach lib [set ${corner}_libs] {
    read_liberty $lib
  }
  read_verilog $views/$design.v
  link_design $design
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_drive 0 [all_inputs]
set_clock_uncertainty -hold 0 [all_clocks]
read_spef $spef

set port [get_ports -quiet $port_name]
if {[llength $port] != 1 || [get_property $port direction] ne "input"} {
  puts "hold probe: FAIL, $port_name is not one input of $design"
  exit 1
}
set paths [find_timing_paths -path_delay min -${edge}_from $port]
if {[llength $paths] != 1} {
  puts "hold probe: FAIL, no timed hold path from $port_name ($edge)"
  exit 1
}
set path [lindex $paths 0]
set points [get_property $path points]
set start [get_property [lindex $points 0] arrival]
set end [get_property [lindex $points end] arrival]
set slack [get_property $path slack]
set endpoint [get_full_name [get_property $path endpoint]]
puts [format "hold probe: %s timer, %s %s at %s to %s: input %.4f, data %.4f, slack %.4f, constraint %.4f ns" \
  $timer $port_name $edge $corner $endpoint $start [expr {$end - $start}] $slack [expr {$start - $slack}]]
foreach point $points {
  puts [format "hold probe:   %-48s %.4f" [get_full_name [get_property $point pin]] [get_property $point arrival]]
}
# the same path with slews and loads
report_checks -path_delay min -${edge}_from $port -fields {slew cap} -digits 4

# the model's entry at zero slews: the first value of the hold table
if {![info exists env(PROBE_DB)]} {
  set text [read [set channel [open $model]]]
  close $channel
  set table [expr {$edge eq "rise" ? "rise_constraint" : "fall_constraint"}]
  set first [string first "pin(\"$port_name\")" $text]
  set next [string first "pin(" $text [expr {$first + 4}]]
  set block [string range $text $first [expr {$next < 0 ? "end" : $next - 1}]]
  # the table of this pin's hold group, before the next timing group
  set hold [expr {$first < 0 ? -1 : [string first "timing_type : hold_rising;" $block]}]
  set found [expr {$hold < 0 ? -1 : [string first "$table\(" $block $hold]}]
  set other [expr {$hold < 0 ? -1 : [string first "timing_type" $block [expr {$hold + 10}]]}]
  if {$found < 0 || ($other >= 0 && $other < $found)
      || ![regexp {values\("\s*([-0-9.]+)} [string range $block $found end] match value]} {
    puts "hold probe: FAIL, no hold table of $port_name in $model"
    exit 1
  }
  puts [format "hold probe: model %s, %s %s hold at zero slews %.4f ns" [file tail $model] $port_name $edge $value]
}
