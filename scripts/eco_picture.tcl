# Picture of the release 1.1 layout with the ECO's cells marked
# Every cell that is not in release 1.0's final DEF is marked, fillers aside:
# the patch's gates and flops, tap, leaf and repair buffers.

set env(RESULTS_DIR) [file dirname $env(LAYOUT_DEF)]
set env(REPORTS_DIR) $env(PICTURE_DIR)
set env(FUNC_SDC) constraints/paterna_ssp.func.sdc
source flow/settings.tcl
load_views
read_def $env(LAYOUT_DEF)
set block [ord::get_db_block]

# the cells of the start
set start [dict create]
set stream [open $env(START_DEF)]
set inside 0
while {[gets $stream line] >= 0} {
  if {[string match "COMPONENTS *" $line]} {
    set inside 1
  } elseif {[string match "END COMPONENTS*" $line]} {
    break
  } elseif {$inside && [regexp {^\s*-\s+(\S+)\s} $line -> name]} {
    dict set start $name 1
  }
}
close $stream
if {[dict size $start] == 0} {
  puts "eco picture: no cells read from $env(START_DEF)"
  exit 1
}

set marked 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name] || [string match sg13g2_fill* [[$inst getMaster] getName]]} {
    continue
  }
  gui::highlight_inst $name 0
  incr marked
}
puts "eco picture: [dict size $start] cells in the start, $marked cells of the ECO marked"

set resolution 2
set die [$block getDieArea]
set area [list 0 0 [expr {[$die xMax] / 1000.0}] [expr {[$die yMax] / 1000.0}]]
gui::fit
gui::set_display_controls "Layers/*" visible false
save_image -area $area -resolution $resolution $env(PICTURE_DIR)/eco_cells.png
if {![file exists $env(PICTURE_DIR)/eco_cells.png] || $marked == 0} {
  puts "eco picture: no picture, or no cell marked"
  exit 1
}
