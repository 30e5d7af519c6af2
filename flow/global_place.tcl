# Global placement

source [file dirname [info script]]/settings.tcl
load_views
read_db $results/3_grid.odb
read_sdc $func_sdc
set_wires

# place the SRAM pin registers beside their pins
# Every A_DOUT bit is captured, and every other input is driven, by a register
# of the wrapper. The read leaves too little of the period for a wire between
# pin and register, so each such register, with the gates of its load enable,
# is put at its pin's x just outside the keep-out, in rows of its own so that
# neighbours do not overlap. They stay fixed while the rest is placed. The read
# side is also kept from repair, which would buffer or rebuild it away from
# the pin. The input side stays open to repair, which must add hold delay there.
proc pin_cells {iterm} {
  set cells {}
  set net [$iterm getNet]
  for {set hop 0} {$hop < 6} {incr hop} {
    if {$net eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} {
      return {}
    }
    set next ""
    foreach other [$net getITerms] {
      if {[$other getInst] ne [$iterm getInst] && [$other getInst] ni $cells} {
        set next [$other getInst]
      }
    }
    if {$next eq "" || [[$next getMaster] isBlock]} {
      return {}
    }
    lappend cells $next
    if {[string match sg13g2_sdf* [[$next getMaster] getName]]} {
      return $cells
    }
    if {[$iterm isInputSignal]} {
      return {}
    }
    set outputs [lmap term [$next getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }]
    if {[llength $outputs] != 1} {
      return {}
    }
    set net [[lindex $outputs 0] getNet]
  }
  return {}
}

set block [ord::get_db_block]
set row [expr {int($row_height * 1000)}]
set site [expr {int($site_width * 1000)}]
set pin_cells {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set box [$macro getBBox]
  set gap [expr {int(ceil($macro_halo / $row_height)) * $row}]
  if {[$macro getOrient] eq "MX"} {
    set first_row [expr {[$box yMax] + $gap}]
    set step $row
  } else {
    set first_row [expr {[$box yMin] - $gap - $row}]
    set step [expr {-$row}]
  }
  set index 0
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set lane [expr {$index % 2}]
    incr index
    set cells [pin_cells $iterm]
    foreach cell $cells {
      set x [expr {$pin_x - $pin_x % $site}]
      $cell setLocation $x [expr {$first_row + $lane * $step}]
      $cell setPlacementStatus FIRM
      lappend pin_cells $cell
      set lane [expr {$lane + 2}]
    }
    if {[$iterm isOutputSignal] && [llength $cells]} {
      [$iterm getNet] setDoNotTouch 1
      foreach cell [lrange $cells 0 end-1] {
        $cell setDoNotTouch 1
        foreach term [$cell getITerms] {
          if {[$term isOutputSignal]} {
            [$term getNet] setDoNotTouch 1
          }
        }
      }
    }
  }
}
puts "global placement: [llength $pin_cells] SRAM pin cells placed beside their pins"

# place for timing, with the grid and the macro keep-outs fixed
global_placement -timing_driven -density $place_density
foreach cell $pin_cells {
  $cell setPlacementStatus PLACED
}

write_db $results/4_global_place.odb
