# Release 1.1 ECO settings

set start $::env(START_DIR)
set shift_sdc $::env(SHIFT_SDC)

# patch
# New cells are named with the prefix, so that every report and the frozen
# exceptions can find them.
set eco_prefix eco11
set fanout_limit 8
set density_bin 20.0

# clock and scan hook-up
# A leaf farther than the tree's cluster diameter would stretch its wire
# beyond what the tree builder allowed, so a new leaf buffer is added instead.
set leaf_reach 60.0

# placement of the new cells
# The start fills the rows around the new logic to about 95%, so the placer
# may pack the new cells that tightly where it finds room.
set eco_place_density 0.9
set eco_spread plain
set eco_start_at_removed 1
foreach name {eco_spread eco_start_at_removed eco_place_density} {
  if {[info exists ::env([string toupper $name])]} {
    set $name $::env([string toupper $name])
  }
}
set eco_max_displacement 40

# repair
# Hold is repaired up to the release's own worst hold slack, so that the
# patch leaves no path worse than the release had. Setup keeps the margin of
# the release's routed repair, for sign-off's extraction.
set eco_hold_margin 0.015
set eco_setup_margin $routed_setup_margin
set antenna_rounds 4
set repair_rounds 3
