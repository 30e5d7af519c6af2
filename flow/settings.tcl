# paterna_ssp layout settings

set design paterna_ssp
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# libraries
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set bank_macro RM_IHPSG13_1P_256x64_c2_bm_bist
set tag_macro RM_IHPSG13_1P_64x64_c2_bm_bist
set macro_lefs [list $platform/lef/$bank_macro.lef $platform/lef/$tag_macro.lef]
set slow_libs [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $platform/lib/${bank_macro}_slow_1p08V_125C.lib $platform/lib/${tag_macro}_slow_1p08V_125C.lib]
set fast_libs [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $platform/lib/${bank_macro}_fast_1p32V_m55C.lib $platform/lib/${tag_macro}_fast_1p32V_m55C.lib]
set typ_libs [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $platform/lib/${bank_macro}_typ_1p20V_25C.lib $platform/lib/${tag_macro}_typ_1p20V_25C.lib]
set func_sdc $::env(FUNC_SDC)

# floorplan
# Utilization counts standard cells without fill plus macros over the core, on
# the routed layout. Ports, the clock tree and repair added 18.6% to the cell
# area of the scan netlist in run 21c55ba, so the core is sized for that.
set utilization 0.52
set aspect_ratio 1.5
set layout_growth 1.186
set core_margin 10.0

# The outline is frozen with the RTL. The routed layout of run 78d5c56 holds
# 2,294,317 um2 of cells and macros, which fill 52% of a 3:2 core of
# 2,572.6 x 1,715.1 um, or 2,573.76 x 1,716.12 um on the site and row grid.
# An empty value sizes the core from the netlist as above.
set frozen_core {2573.76 1716.12}
set site CoreSite
set row_height 3.78
set site_width 0.48

# macros
# Banks stand in face-to-face pairs around a channel for their registers. The
# channel starts at 90 um and is widened from the trial route of one pair.
set bank_channel 90.0
set tag_channel 90.0
set tag_west_gap 60.0
set macro_halo 10.0
set bank_pairs 4

# The width beside the bank column is shared between the west region (lanes,
# transport and registers) and the east region (target port and backend port)
# in proportion to the register area of their units in the netlist.
set west_units {u_link_a u_link_b u_transport u_registers u_resets}
set east_units {u_target_port u_backend_port}

# pins
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal4

# power grid
# Metal5 straps lie over the SRAMs only, where they take a fifth of the tracks.
set rail_width 0.44
set strap_metal5_width 2.0
set strap_metal5_pitch 20.0
set strap_top_width 6.0
set strap_top_pitch 100.0

# routing
set signal_layers Metal1-Metal5
set min_signal_layer Metal1
set max_signal_layer Metal5
set routed_setup_margin 0.4

# placement
# Repair holds slews to 0.75 ns, well inside the kit's limits, because a weak
# gate left on a long wire cost over a nanosecond of setup at placement.
set place_density 0.60
set scan_chains 12
set repair_max_slew 0.75

# SRAM test input pins that share one tie cell, at most, and their farthest
# spread along the macro edge in um
set tie_share 8
set tie_share_span 45.0

# clock tree
# The kit's fanout limit of 8 binds the leaves, and each SRAM clock pin joins
# a leaf of its own registers after the tree is built, so leaves take 7 sinks.
# The SRAM inputs need hold margin beyond their Liberty tables.
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
set clock_cluster_size 7
set clock_cluster_diameter 60
set clock_max_skew 0.3
# Hold repair keeps 0.08 ns: at 0.1 ns release 1.2's final layout held
# 0.05 ns at sign-off's fast corner and missed the 52% utilization by its
# hold cells, 55,000 um2 of them.
set hold_margin 0.08

# load the kit and the design's views, at the slow corner or at several
proc load_views {{corners slow}} {
  foreach lef [list $::tech_lef $::cell_lef {*}$::macro_lefs] {
    read_lef $lef
  }
  if {[llength $corners] == 1} {
    foreach lib [set ::${corners}_libs] {
      read_liberty $lib
    }
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [set ::${corner}_libs] {
      read_liberty -corner $corner $lib
    }
  }
}

# set wire parasitics and the signal layers
proc set_wires {} {
  source $::platform/setRC.tcl
  set_routing_layers -signal $::signal_layers
}

# run a stage's hook
# Steps that only the team's layout tool offers stay out of these scripts.
# The make include names the folder of hook scripts, and a stage sources the
# one for its step there.
proc run_hook {name} {
  if {![info exists ::env(FLOW_HOOKS)]} {
    puts "hook: $name left out, since no hook folder is given"
    return
  }
  set script [file join $::env(FLOW_HOOKS) $name.tcl]
  if {![file exists $script]} {
    error "hook: $script is missing"
  }
  uplevel #0 [list source $script]
}
