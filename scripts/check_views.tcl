# Hand-off views read back

set views $env(VIEWS_DIR)
set env(RESULTS_DIR) $views
set env(REPORTS_DIR) $views
set env(FUNC_SDC) constraints/paterna_ssp.func.sdc
source flow/settings.tcl
source [file join [file dirname [info script]] rules.tcl]

# ports of the routed netlist, by name and direction
set netlist [open $views/$design.v]
set text [read $netlist]
close $netlist
set ports {}
foreach {line direction range name} [regexp -all -inline {\n\s*(input|output|inout)\s+(\[[0-9]+:[0-9]+\])?\s*([A-Za-z_][A-Za-z0-9_]*)\s*;} $text] {
  if {$range eq ""} {
    lappend ports $name $direction
  } else {
    regexp {\[([0-9]+):([0-9]+)\]} $range found high low
    for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
      lappend ports "$name\[$bit\]" $direction
    }
  }
}
check [expr {[llength $ports] > 0}] "the routed netlist declares [expr {[llength $ports] / 2}] ports"

# the abstract, with the kit, as a top would read it
foreach lef [list $tech_lef $cell_lef {*}$macro_lefs $views/$design.lef] {
  read_lef $lef
}
set master [[ord::get_db] findMaster $design]
check [expr {$master ne "NULL" && [$master isBlock]}] "the LEF abstract gives the block $design"
if {$master ne "NULL"} {
  set pins {}
  foreach mterm [$master getMTerms] {
    dict set pins [$mterm getName] [string tolower [$mterm getIoType]]
  }
  set wrong {}
  foreach {name direction} $ports {
    if {![dict exists $pins $name] || [dict get $pins $name] ne $direction} {
      lappend wrong $name
    }
  }
  foreach supply {VDD VSS} {
    check [dict exists $pins $supply] "the abstract has the supply pin $supply"
  }
  check [expr {[llength $wrong] == 0 && [dict size $pins] == [llength $ports] / 2 + 2}] \
    "the abstract's [dict size $pins] pins are the netlist's ports and the supplies ([llength $wrong] differ, such as [lrange $wrong 0 2])"
  set width [expr {[$master getWidth] / 1000.0}]
  set height [expr {[$master getHeight] / 1000.0}]
  check [expr {abs($width / $height - 1.5) < 0.02}] [format "the abstract is %.2f x %.2f um" $width $height]
}

# each corner's timing model
foreach corner {typ slow fast} {
  set file $views/${design}_$corner.lib
  if {![file exists $file]} {
    check 0 "the $corner model exists"
    continue
  }
  read_liberty $file
  set cell [get_lib_cells -quiet ${design}_$corner/$design]
  check [expr {[llength $cell] == 1}] "the $corner model holds the cell $design"
  if {[llength $cell] == 1} {
    set missing {}
    foreach {name direction} $ports {
      if {[llength [get_lib_pins -quiet ${design}_$corner/$design/$name]] != 1} {
        lappend missing $name
      }
    }
    check [expr {[llength $missing] == 0}] "the $corner model has every port ([llength $missing] missing, such as [lrange $missing 0 2])"
  }
}

# a top of one instance, linked against the views
set top [open $views/view_top.v w]
puts $top "module view_top ();\n  $design u_block ();\nendmodule"
close $top
read_verilog $views/view_top.v
check [expr {![catch {link_design view_top} message]}] "a top links the block from its views"

puts "check_views: $failures rules failed"
if {$failures} {
  exit 1
}
