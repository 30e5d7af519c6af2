# Floorplan, macros and pins

source [file dirname [info script]]/settings.tcl
load_views
read_verilog $::env(NETLIST)
link_design $design
read_sdc $func_sdc

# count cell area as it will be after scan and repair
# Each flop is counted at the area of the scan flop that replaces it.
set cell_area 0.0
set macro_area 0.0
set west_registers 0.0
set east_registers 0.0
set block [ord::get_db_block]
set database [ord::get_db]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set scan_name [string map {sg13g2_dfrbp sg13g2_sdfrbp} [$master getName]]
  set scan_master [$database findMaster $scan_name]
  if {$scan_master ne "NULL"} {
    set area [expr {[$scan_master getWidth] * [$scan_master getHeight] / 1e6}]
    set unit [lindex [split [$inst getName] .] 0]
    foreach side {west east} {
      if {$unit in [set ${side}_units]} {
        set ${side}_registers [expr {[set ${side}_registers] + $area}]
      }
    }
  }
  set cell_area [expr {$cell_area + $area}]
}

# share the width beside the column by register area
if {$west_registers == 0.0 || $east_registers == 0.0} {
  error "floorplan: no registers found in the west units ($west_units) or the east units ($east_units)"
}
set west_share [expr {$west_registers / ($west_registers + $east_registers)}]
puts [format "floorplan: registers %.0f um2 west, %.0f um2 east, west share %.3f" \
  $west_registers $east_registers $west_share]

# size the core
set core_area [expr {($cell_area * $layout_growth + $macro_area) / $utilization}]
set core_width [expr {sqrt($core_area * $aspect_ratio)}]
set core_height [expr {$core_area / $core_width}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height]

# take the frozen outline
if {[llength $frozen_core] == 2} {
  lassign $frozen_core core_width core_height
  puts [format "floorplan: core frozen at %.2f x %.2f um" $core_width $core_height]
}

# check that the bank column fits
set bank_master [$database findMaster $bank_macro]
set tag_master [$database findMaster $tag_macro]
set bank_width [expr {[$bank_master getWidth] / 1000.0}]
set bank_height [expr {[$bank_master getHeight] / 1000.0}]
set tag_height [expr {[$tag_master getHeight] / 1000.0}]
set pair_height [expr {2 * $bank_height + $bank_channel}]
set column_height [expr {$bank_pairs * $pair_height + ($bank_pairs - 1) * 2 * $macro_halo}]
if {$column_height > $core_height} {
  error [format "floorplan: the bank column needs %.1f um of height and the core has %.1f" \
    $column_height $core_height]
}

# make die, rows and tracks
# The margins are whole sites and rows, so that the core keeps its size.
set core_x [expr {ceil($core_margin / $site_width) * $site_width}]
set core_y [expr {ceil($core_margin / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $core_x}]
set die_height [expr {$core_height + 2 * $core_y}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# snap a coordinate to the rows or sites of the core
proc snap {value pitch origin} {
  expr {$origin + round(($value - $origin) / $pitch) * $pitch}
}

# order macros by the index in their names
proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [$inst getName] $inst]
    }
  }
  lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }
}

# place the bank column
# Pair p holds banks 2p (MX, pins up) and 2p+1 (R0, pins down) around their
# channel. The pairs stand back to back, two keep-outs apart, and the column is
# centred on the core height, so that the bands above and below it stay open
# for cells and for wires between the west and east regions.
set free_width [expr {$core_width - $bank_width - 2 * $macro_halo}]
set column_x [snap [expr {$core_x + $free_width * $west_share + $macro_halo}] $site_width $core_x]
set pair_pitch [expr {$pair_height + 2 * $macro_halo}]
set column_y [expr {$core_y + ($core_height - $column_height) / 2}]
set banks [macros_of $bank_macro]
if {[llength $banks] != 2 * $bank_pairs} {
  error "floorplan: found [llength $banks] banks, expected [expr {2 * $bank_pairs}]"
}
for {set pair 0} {$pair < $bank_pairs} {incr pair} {
  set lower_y [snap [expr {$column_y + $pair * $pair_pitch}] $row_height $core_y]
  set upper_y [expr {$lower_y + $bank_height + $bank_channel}]
  set lower [lindex $banks [expr {2 * $pair}]]
  set upper [lindex $banks [expr {2 * $pair + 1}]]
  place_macro -macro_name [$lower getName] -location [list $column_x $lower_y] -orientation MX -exact
  place_macro -macro_name [$upper getName] -location [list $column_x $upper_y] -orientation R0 -exact
  puts [format "floorplan: banks %s and %s at x %.2f, y %.2f and %.2f" \
    [$lower getName] [$upper getName] $column_x $lower_y $upper_y]
}

# place the tag RAM pair
# The pair sits near the west edge just above the lanes, low half MX and high
# half R0, with the tag engine in its channel. A strip is left free on its west
# side so that the channel opens at both ends; closed at the west, its far end
# was the most crowded place of the trial route.
set tags [macros_of $tag_macro]
if {[llength $tags] != 2} {
  error "floorplan: found [llength $tags] tag RAMs, expected 2"
}
if {[string match *high* [[lindex $tags 0] getName]]} {
  set tags [lreverse $tags]
}
set tag_x [snap [expr {$core_x + $tag_west_gap}] $site_width $core_x]
set tag_pair_height [expr {2 * $tag_height + $tag_channel}]
set tag_y [snap [expr {$core_y + 0.55 * $core_height - $tag_pair_height / 2}] $row_height $core_y]
place_macro -macro_name [[lindex $tags 0] getName] -location [list $tag_x $tag_y] -orientation MX -exact
place_macro -macro_name [[lindex $tags 1] getName] \
  -location [list $tag_x [expr {$tag_y + $tag_height + $tag_channel}]] -orientation R0 -exact
puts [format "floorplan: tag RAMs at x %.2f, y %.2f" $tag_x $tag_y]

# keep cells off the macro edges and out of the gaps behind the pairs
foreach inst [concat $banks $tags] {
  set box [$inst getBBox]
  set llx [expr {max($core_x, [$box xMin] / 1000.0 - $macro_halo)}]
  set lly [expr {max($core_y, [$box yMin] / 1000.0 - $macro_halo)}]
  set urx [expr {min($core_x + $core_width, [$box xMax] / 1000.0 + $macro_halo)}]
  set ury [expr {min($core_y + $core_height, [$box yMax] / 1000.0 + $macro_halo)}]
  create_blockage -region [list $llx $lly $urx $ury]
}
for {set pair 1} {$pair < $bank_pairs} {incr pair} {
  set below [[lindex $banks [expr {2 * $pair - 1}]] getBBox]
  set above [[lindex $banks [expr {2 * $pair}]] getBBox]
  create_blockage -region [list [expr {[$below xMin] / 1000.0}] [expr {[$below yMax] / 1000.0}] \
    [expr {[$above xMax] / 1000.0}] [expr {[$above yMin] / 1000.0}]]
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# place a row of pins evenly along one edge
# Left and right edges run bottom to top, top and bottom edges left to right.
proc place_pin_row {ports edge from to} {
  set count [llength $ports]
  set step [expr {($to - $from) / max(1, $count)}]
  set position [expr {$from + $step / 2}]
  foreach port $ports {
    switch $edge {
      left   { set location [list 0 $position]; set layer $::pin_layer_horizontal }
      right  { set location [list $::die_width $position]; set layer $::pin_layer_horizontal }
      bottom { set location [list $position 0]; set layer $::pin_layer_vertical }
      top    { set location [list $position $::die_height]; set layer $::pin_layer_vertical }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

# expand bus names
proc bits {name width {first 0}} {
  set names {}
  for {set bit $first} {$bit < $first + $width} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# lane A on the lower half of the west edge
# core_clk and rst_n sit at the corner. The transmit pins come next, nearest
# the core clock root, and rx_a_clk sits in the middle of the receive pins.
set lane_a [list core_clk rst_n {*}[bits phy_a_tx_data 32] {*}[bits phy_a_tx_ctrl 4] phy_a_lock \
  {*}[bits phy_a_rx_data 18] rx_a_clk {*}[bits phy_a_rx_data 14 18] {*}[bits phy_a_rx_ctrl 4]]
place_pin_row $lane_a left 0 [expr {$die_height / 2}]

# lane B on the left half of the south edge
set lane_b [list {*}[bits phy_b_tx_data 32] {*}[bits phy_b_tx_ctrl 4] phy_b_lock \
  {*}[bits phy_b_rx_data 18] rx_b_clk {*}[bits phy_b_rx_data 14 18] {*}[bits phy_b_rx_ctrl 4]]
place_pin_row $lane_b bottom [expr {$die_width / 40}] [expr {$die_width / 2}]

# backend in the middle of the east edge, tgt_clk at its centre
set backend [list {*}[bits be_req_data 64] be_req_last be_req_valid be_req_ready be_idle tgt_clk \
  be_rsp_ready be_rsp_valid be_rsp_last {*}[bits be_rsp_data 64]]
set backend_span [expr {5.0 * [llength $backend]}]
place_pin_row $backend right [expr {($die_height - $backend_span) / 2}] [expr {($die_height + $backend_span) / 2}]

# registers and test on the west half of the north edge
set registers [list test_mode scan_en {*}[bits scan_in 12] {*}[bits scan_out 12] hresetn \
  ahb_hsel {*}[bits ahb_haddr 12] {*}[bits ahb_htrans 2] ahb_hwrite {*}[bits ahb_hsize 3] ahb_hready \
  {*}[bits ahb_hwdata 16] hclk {*}[bits ahb_hwdata 16 16] {*}[bits ahb_hrdata 32] \
  ahb_hreadyout ahb_hresp ahb_irq]
place_pin_row $registers top [expr {$die_width / 40}] [expr {$die_width / 2}]

# every port must have a pin now
set unplaced {}
foreach term [$block getBTerms] {
  if {[$term getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$term getName]
  }
}
if {[llength $unplaced]} {
  error "floorplan: ports without a pin: $unplaced"
}

write_db $results/1_floorplan.odb
