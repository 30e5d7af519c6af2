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

# pin plan of the floorplan
# The plan is read from the floorplan script itself. Its pin rows are replayed
# in a safe interpreter whose place_pin only records each call, so the check
# follows the script without a second copy of the plan.
proc read_pin_plan {script width height} {
  set file [open $script]
  set lines [split [read $file] "\n"]
  close $file

  # split the script into commands
  set commands {}
  set command ""
  foreach line $lines {
    append command $line "\n"
    if {[info complete $command] && ![regexp {\\\n$} $command]} {
      lappend commands [string trim $command]
      set command ""
    }
  }

  # find the rows and the variables they read
  set given {die_width die_height pin_layer_horizontal pin_layer_vertical}
  set needed {}
  foreach command $commands {
    if {[regexp {^place_pin_row\s} $command]} {
      foreach {match name} [regexp -all -inline {\$:*([A-Za-z_][A-Za-z0-9_]*)} $command] {
        if {$name ni $given} {
          lappend needed $name
        }
      }
    }
  }

  # replay the procs, the row lists and the rows
  set plan [interp create -safe]
  $plan eval [list set die_width $width]
  $plan eval [list set die_height $height]
  $plan eval [list set pin_layer_horizontal $::pin_layer_horizontal]
  $plan eval [list set pin_layer_vertical $::pin_layer_vertical]
  $plan eval {proc place_pin {args} { lappend ::placed $args }}
  set result {}
  foreach command $commands {
    if {[regexp {^proc\s} $command]} {
      $plan eval $command
    } elseif {[regexp {^set\s+([A-Za-z_][A-Za-z0-9_]*)\s} $command match name] && $name in $needed} {
      $plan eval $command
    } elseif {[regexp {^place_pin_row\s+\$([A-Za-z_][A-Za-z0-9_]*)\s} $command match interface]} {
      $plan eval {set ::placed {}}
      $plan eval $command
      foreach call [$plan eval {set ::placed}] {
        set options [dict create]
        for {set index 0} {$index < [llength $call]} {incr index} {
          set word [lindex $call $index]
          if {$word in {-pin_name -layer -location}} {
            dict set options $word [lindex $call [incr index]]
          }
        }
        lassign [dict get $options -location] x y
        set edge ""
        if {abs($x) < 1e-6} {
          set edge west
        } elseif {abs($x - $width) < 1e-6} {
          set edge east
        } elseif {abs($y) < 1e-6} {
          set edge south
        } elseif {abs($y - $height) < 1e-6} {
          set edge north
        }
        dict set result [dict get $options -pin_name] [list $interface [dict get $options -layer] $edge]
      }
    }
  }
  interp delete $plan
  return $result
}

# first few names of a list, for a message
proc examples {names} {
  if {[llength $names] == 0} {
    return ""
  }
  return ", such as [join [lrange $names 0 2] {, }]"
}

# layers of one LEF shape
proc shape_layers {box} {
  if {[$box isVia]} {
    set via [$box getTechVia]
    if {$via eq "NULL"} {
      return {}
    }
    return [lsort -unique [lmap part [$via getBoxes] { [$part getTechLayer] getName }]]
  }
  return [[$box getTechLayer] getName]
}

# edge nearest to a pin's centre
proc nearest_edge {box width height} {
  set x [expr {([lindex $box 0] + [lindex $box 2]) / 2.0}]
  set y [expr {([lindex $box 1] + [lindex $box 3]) / 2.0}]
  set distances [list west $x east [expr {$width - $x}] south $y north [expr {$height - $y}]]
  set nearest ""
  foreach {edge distance} $distances {
    if {$nearest eq "" || $distance < $best} {
      set nearest $edge
      set best $distance
    }
  }
  return $nearest
}

# whether a shape reaches one edge of the outline
proc reaches_edge {box edge width height} {
  lassign $box xmin ymin xmax ymax
  switch $edge {
    west { return [expr {$xmin == 0}] }
    east { return [expr {$xmax == $width}] }
    south { return [expr {$ymin == 0}] }
    north { return [expr {$ymax == $height}] }
  }
  return 0
}

if {$master ne "NULL"} {
  set block_width [$master getWidth]
  set block_height [$master getHeight]
  set micron [expr {double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]

  # the abstract's shapes by pin and by layer
  set pin_shapes {}
  foreach mterm [$master getMTerms] {
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        foreach layer [shape_layers $box] {
          lappend shapes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    dict set pin_shapes [$mterm getName] $shapes
  }
  set obstructions {}
  foreach box [$master getObstructions] {
    foreach layer [shape_layers $box] {
      dict lappend obstructions $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  # every signal port has a place in the plan
  set plan [read_pin_plan flow/floorplan.tcl [expr {$block_width / $micron}] [expr {$block_height / $micron}]]
  set unplanned {}
  set unedged {}
  foreach {name direction} $ports {
    if {![dict exists $plan $name]} {
      lappend unplanned $name
    } elseif {[lindex [dict get $plan $name] 2] eq ""} {
      lappend unedged $name
    }
  }
  set extra {}
  foreach name [dict keys $plan] {
    if {![dict exists $pin_shapes $name]} {
      lappend extra $name
    }
  }
  check [expr {[dict size $plan] > 0 && [llength $unplanned] == 0 && [llength $extra] == 0 && [llength $unedged] == 0}] \
    "the floorplan's pin plan places [dict size $plan] ports on an edge ([llength $unplanned] ports left out[examples $unplanned], [llength $extra] not in the abstract[examples $extra], [llength $unedged] off the edges[examples $unedged])"

  # each interface on its edge and layer
  set interfaces {}
  dict for {name entry} $plan {
    dict lappend interfaces [lindex $entry 0] $name
  }
  dict for {interface members} $interfaces {
    set places [lsort -unique [lmap name $members { lrange [dict get $plan $name] 1 2 }]]
    set misplaced {}
    set detached {}
    foreach name $members {
      lassign [dict get $plan $name] group layer edge
      set shapes [expr {[dict exists $pin_shapes $name] ? [dict get $pin_shapes $name] : {}}]
      if {[llength $shapes] == 0} {
        lappend misplaced "$name (no shape)"
        lappend detached $name
        continue
      }
      set layers [lsort -unique [lmap shape $shapes { lindex $shape 0 }]]
      set xmin [tcl::mathfunc::min {*}[lmap shape $shapes { lindex $shape 1 }]]
      set ymin [tcl::mathfunc::min {*}[lmap shape $shapes { lindex $shape 2 }]]
      set xmax [tcl::mathfunc::max {*}[lmap shape $shapes { lindex $shape 3 }]]
      set ymax [tcl::mathfunc::max {*}[lmap shape $shapes { lindex $shape 4 }]]
      set side [nearest_edge [list $xmin $ymin $xmax $ymax] $block_width $block_height]
      if {$layers ne [list $layer] || $side ne $edge} {
        lappend misplaced "$name ([join $layers /] at the $side edge)"
      }
      foreach shape $shapes {
        if {![reaches_edge [lrange $shape 1 4] $edge $block_width $block_height]} {
          lappend detached $name
          break
        }
      }
    }
    set where [join [lmap place $places { format "%s at the %s edge" {*}$place }] " and "]
    set edges [join [lsort -unique [lmap place $places { lindex $place 1 }]] " and "]
    check [expr {[llength $misplaced] == 0}] \
      "$interface: [llength $members] pins on $where ([llength $misplaced] elsewhere[examples $misplaced])"
    check [expr {[llength $detached] == 0}] \
      "$interface: every pin shape reaches the $edges edge of the outline ([llength $detached] do not[examples $detached])"
  }

  # supply pins on TopMetal1
  foreach supply {VDD VSS} {
    set shapes [expr {[dict exists $pin_shapes $supply] ? [dict get $pin_shapes $supply] : {}}]
    set layers [lsort -unique [lmap shape $shapes { lindex $shape 0 }]]
    check [expr {[llength $shapes] > 0 && $layers eq "TopMetal1"}] \
      "$supply: [llength $shapes] pin shapes on [expr {[llength $layers] ? [join $layers /] : {no layer}}]"
    set stripes {}
    foreach shape $shapes {
      lassign $shape layer xmin ymin xmax ymax
      if {$ymin == 0 && $ymax == $block_height} {
        lappend stripes [list [expr {($xmin + $xmax) / 2.0 / $micron}] [expr {($xmax - $xmin) / $micron}]]
      }
    }
    set stripes [lsort -real -index 0 $stripes]
    if {[llength $stripes]} {
      puts [format "%s: %d full-height stripes %s um wide, centres at x %.2f to %.2f um, %d other shapes" \
        $supply [llength $stripes] [join [lsort -unique -real [lmap stripe $stripes { lindex $stripe 1 }]] /] \
        [lindex $stripes 0 0] [lindex $stripes end 0] [expr {[llength $shapes] - [llength $stripes]}]]
    }
  }

  # obstructions over the whole block
  # The outline minus the obstruction on a layer may leave only cut-outs that
  # reach at most pin_clearance beyond a pin shape on that layer. 2 um is more
  # than the spacing of any of these layers (TopMetal1 needs 1.64 um).
  set pin_clearance [expr {round(2.0 * $micron)}]
  set outline [odb::newSetFromRect 0 0 $block_width $block_height]
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    set covered [list [odb::newSetFromRect 0 0 0 0]]
    set boxes [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]
    foreach box $boxes {
      lappend covered [odb::newSetFromRect {*}$box]
    }
    dict for {name shapes} $pin_shapes {
      foreach shape $shapes {
        lassign $shape shape_layer xmin ymin xmax ymax
        if {$shape_layer eq $layer} {
          lappend covered [odb::newSetFromRect [expr {$xmin - $pin_clearance}] [expr {$ymin - $pin_clearance}] \
            [expr {$xmax + $pin_clearance}] [expr {$ymax + $pin_clearance}]]
        }
      }
    }
    set open_rects [odb::getRectangles [odb::subtractSet $outline [odb::orSets $covered]]]
    set open_area 0
    set largest ""
    foreach rect $open_rects {
      set open_area [expr {$open_area + [$rect area]}]
      if {$largest eq "" || [$rect area] > [$largest area]} {
        set largest $rect
      }
    }
    set example ""
    if {$largest ne ""} {
      set example [format ", the largest piece %.2f %.2f %.2f %.2f" [expr {[$largest xMin] / $micron}] \
        [expr {[$largest yMin] / $micron}] [expr {[$largest xMax] / $micron}] [expr {[$largest yMax] / $micron}]]
    }
    check [expr {[llength $boxes] > 0 && $open_area == 0}] [format \
      "%s: %d obstruction shapes cover the outline except at the pins (%.0f um2 or %.2f%% left open%s)" \
      $layer [llength $boxes] [expr {$open_area / $micron / $micron}] \
      [expr {100.0 * $open_area / (double($block_width) * $block_height)}] $example]
  }

  # nothing on TopMetal2
  set top_shapes 0
  dict for {name shapes} $pin_shapes {
    foreach shape $shapes {
      if {[lindex $shape 0] eq "TopMetal2"} {
        incr top_shapes
      }
    }
  }
  if {[dict exists $obstructions TopMetal2]} {
    incr top_shapes [llength [dict get $obstructions TopMetal2]]
  }
  check [expr {$top_shapes == 0}] "the abstract has no pin or obstruction shape on TopMetal2 ($top_shapes found)"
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
