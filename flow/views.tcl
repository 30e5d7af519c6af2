# Hand-off views of one corner

source [file dirname [info script]]/settings.tcl
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
load_views $corner
# the final database: release 1.0's, or VIEW_DB (release 1.1's)
read_db [expr {[info exists ::env(VIEW_DB)] ? $::env(VIEW_DB) : "$results/8_eco.odb"}]
set ::clock_tree_built 1

# read the constraints without their driving cell
# The chip drives the ports, so the model must not count the SDC's driving
# cell into every input arc. The inputs get ideal drivers instead.
set source [open $func_sdc]
set constraints [open $views/view_$corner.sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell *" [string trim $line]]} {
    puts $constraints $line
  }
}
close $source
close $constraints
read_sdc $views/view_$corner.sdc
set_propagated_clock [all_clocks]
set_drive 0 [all_inputs]

# parasitics and the timing model
# The views take the parasitics that sign-off extracted for this corner, so
# that the models and SPEF agree with the sign-off timing.
read_spef $::env(VIEW_SPEF)
file copy -force $::env(VIEW_SPEF) $views/${design}_$corner.spef
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib

# abstract and netlist, once
if {$corner eq "typ"} {
  # cover every routing layer over the whole block, pins aside, so that a chip
  # router never reaches the block's own wiring
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  write_verilog $views/$design.v

  # PHY-side pin order
  # Lane A pins run up the west edge and lane B pins along the south edge, so
  # each lane's list is sorted along its edge for the PHY's pin placement.
  set block [ord::get_db_block]
  set scale [expr {double([$block getDbUnitsPerMicron])}]
  set order [open $views/${design}_phy_pins.csv w]
  puts $order "port,edge,x_um,y_um,layer"
  foreach {pattern edge axis} {{phy_a_* rx_a_clk core_clk rst_n} west 1 {phy_b_* rx_b_clk} south 0} {
    set rows {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      set wanted 0
      foreach glob $pattern {
        if {[string match $glob $name]} {
          set wanted 1
        }
      }
      if {!$wanted} {
        continue
      }
      foreach bpin [$bterm getBPins] {
        set box [lindex [$bpin getBoxes] 0]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $scale}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $scale}]
        lappend rows [list $name $edge $x $y [[$box getTechLayer] getName]]
      }
    }
    foreach row [lsort -real -index [expr {2 + $axis}] $rows] {
      lassign $row name side x y layer
      puts $order [format "%s,%s,%.3f,%.3f,%s" $name $side $x $y $layer]
    }
  }
  close $order
}
