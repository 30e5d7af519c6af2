# ECO fill and the final views

source [file dirname [info script]]/../flow/settings.tcl
source [file dirname [info script]]/settings.tcl
load_views
read_db $results/9_3_repair.odb

# fill the rows with filler cells alone, as the release does
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

puts "eco fill: [check_antennas] antenna violations"

write_db $results/9_eco.odb
write_def $results/9_eco.def
write_verilog $results/9_eco.v
