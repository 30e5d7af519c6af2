# Power grid

source [file dirname [info script]]/settings.tcl
load_views
read_db $results/2_scan.odb

# supply nets
# The SRAMs' array supply joins VDD, as the block has one supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Metal1 rails join the TopMetal1 straps, which are the block's supply pins.
# Metal1 and Metal5 both run across, so the rails are fed from TopMetal1 alone.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_top_width -pitch $strap_top_pitch \
  -offset [expr {$strap_top_pitch / 2}] -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid
# Metal5 straps cross the upright Metal4 supply pins of every SRAM. The pitch
# puts a strap of each net over both the periphery and the array supply.
define_pdn_grid -name sram -macro -cells [list $bank_macro $tag_macro] -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $strap_metal5_width -pitch $strap_metal5_pitch \
  -offset [expr {$strap_metal5_pitch / 4}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# every supply must reach the pins
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $results/3_grid.odb
