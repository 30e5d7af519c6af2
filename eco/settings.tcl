# Release 1.1 ECO settings

set start $::env(START_DIR)
set shift_sdc $::env(SHIFT_SDC)

# patch
# New cells are named with the prefix, so that every report and the frozen
# exceptions can find them.
set eco_prefix eco11
set fanout_limit 8
# buffer between a database net and its new loads
set tap_buffer_cell sg13g2_buf_1
# a new load within this reach (um) of a pin of its database net joins it,
# where the net's start driver has this much setup slack (ns) on the
# placement's estimate and room under the fanout limit
set tap_reach 120.0
set tap_slack 1.0
# a tap buffer starts at its database net's pin nearest its loads (1) or at
# the mean of its loads (0)
set tap_at_net 1
# most row use (a share) around a pin where a tap buffer may go
set tap_room 0.9
# buffers of a reset tree whose net may feed the new flops' resets
set reset_feed_cells {sg13g2_buf_8 sg13g2_buf_16}
# rows above and below a pin that the search for a tap's free site covers
set tap_rows 26
# farthest (um, across plus along the rows) that a tap's free site may lie
# from a pin of its net; a tap with none so near starts at the pin
set tap_site_reach 40.0
# a tap whose loads' mean lies beyond tap_far_loads um of its site may take a
# site up to tap_site_reach_far um from a pin
set tap_far_loads 200.0
set tap_site_reach_far 100.0
# a tap with no free site so near its database net looks for one by the
# first tap_chain_nets nets that its start buffers and inverters drive, and
# there takes the signal, through an inverter where it is inverted
set tap_chain_nets 32
set tap_inverter_cell sg13g2_inv_2
set density_bin 20.0

# clock and scan hook-up
# A leaf farther than the tree's cluster diameter would stretch its wire
# beyond what the tree builder allowed, so a new leaf buffer is added instead.
set leaf_reach 60.0
# a new leaf buffer
set leaf_buffer_cell sg13g2_buf_8
# a new leaf buffer's sibling within this reach (um) whose parent has no new
# leaf yet goes before a nearer one whose parent has
set leaf_parent_reach 200.0

# placement of the new cells
# The start fills the rows around the new logic to about 95%, so the placer
# may pack the new cells that tightly where it finds room.
set eco_place_density 0.9
set eco_spread plain
set eco_start_at_removed 1
set eco_first_rounds 30
set eco_settle_rounds 30
set eco_place_repair 1
set eco_start_at_ends 1
foreach name {eco_spread eco_start_at_removed eco_place_density eco_first_rounds eco_settle_rounds eco_place_repair eco_start_at_ends tap_reach tap_slack tap_at_net tap_room} {
  if {[info exists ::env([string toupper $name])]} {
    set $name $::env([string toupper $name])
  }
}
set eco_max_displacement 40
# each group's new gates start in one window of (2 * half + 1) bins
# of cluster_bin um, within cluster_reach um of the registers that they feed, whose free row
# length is cluster_room times their width
set cluster_bin 10.0
# the groups: a pattern for the registers that a gate feeds, whose first
# capture names the group's member, and the group's name; a gate joins a
# group when every register it feeds is of one member
set cluster_groups {
  {u_data_buffer\.g_bank\[(\d+)\]\.u_arbiter\.} {bank arbiter}
}
set cluster_half 3
# the largest half width a group's window may grow to
set cluster_half_most 8
set cluster_room 2.0
set cluster_reach 1000.0
# setup margin of the repair on the placement: the routed patch read about
# 3 ns worse than its placement estimate, and the routed repair mends little
set eco_place_setup_margin 0.5
# slew that the placement repair holds the new nets to (ns)
# At 0.25 ns the repair strung repeaters on the long new nets into full bank
# and tag RAM channels, where legalizing scattered them up to 300 um off
# their wire (the tag RAM address path zigzagged through four buf_16 and
# missed by 0.37 ns); at 0.5 ns it buffers less and sizes the drivers.
set eco_new_slew 0.5

# repair
# Hold is repaired up to the release's own worst hold slack, so that the
# patch leaves no path worse than the release had. Setup keeps the margin of
# the release's routed repair, for sign-off's extraction.
set eco_hold_margin 0.015
set eco_setup_margin $routed_setup_margin
set antenna_rounds 4
set repair_rounds 10
