# Layout and congestion pictures

set env(RESULTS_DIR) [file dirname $env(LAYOUT_DEF)]
set env(REPORTS_DIR) $env(PICTURE_DIR)
set env(FUNC_SDC) constraints/paterna_ssp.func.sdc
source flow/settings.tcl
load_views
read_def $env(LAYOUT_DEF)

# whole die at 3 um a pixel, or PICTURE_RESOLUTION
# save_image writes nothing here unless it is given both the area and the
# resolution.
set resolution 3
if {[info exists env(PICTURE_RESOLUTION)]} {
  set resolution $env(PICTURE_RESOLUTION)
}
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [expr {[$die xMax] / 1000.0}] [expr {[$die yMax] / 1000.0}]]
gui::fit

# placed layout, rails hidden
gui::set_display_controls "Layers/Metal1" visible false
save_image -area $area -resolution $resolution $env(PICTURE_DIR)/placed.png

# estimated routing demand over the cells
gui::set_display_controls "Layers/*" visible false
gui::set_heatmap RUDY rebuild
gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
save_image -area $area -resolution $resolution $env(PICTURE_DIR)/congestion.png

foreach picture {placed congestion} {
  if {![file exists $env(PICTURE_DIR)/$picture.png]} {
    puts "picture: $picture.png was not written"
    exit 1
  }
}
