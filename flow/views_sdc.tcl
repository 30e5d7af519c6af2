# Hand-off constraints of one mode and corner

source [file dirname [info script]]/settings.tcl
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set run $::env(VIEW_RUN)
set views $::env(VIEWS_DIR)
if {![regexp {^(route|eco)_[0-9a-f]{7}$} $run]} {
  error "views: the run name '$run' is not route_ or eco_ and a short commit"
}
load_views $corner
# the final database: release 1.0's, or VIEW_DB (release 1.1's)
read_db [expr {[info exists ::env(VIEW_DB)] ? $::env(VIEW_DB) : "$results/8_eco.odb"}]

# read the project's constraints on this corner's parasitics
# at_mean_arrival picks each reference pin from the clock latencies of the
# session, so the SPEF comes first and every corner is written on its own.
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# write them as plain SDC under a header
set written $views/$design.$mode.$corner.sdc
write_sdc $written.part
set channel [open $written.part]
set body [read $channel]
close $channel
set channel [open $written w]
puts $channel "# $design hand-off constraints"
puts $channel "# run $run"
puts $channel "# mode $mode"
puts $channel "# corner $corner"
puts -nonewline $channel $body
close $channel
file delete $written.part

# count the port delays that kept a reference pin
set referenced [regexp -all -line {^set_(input|output)_delay .* -reference_pin } $body]
puts "views: $mode $corner constraints written, $referenced port delays on a reference pin"
if {!$referenced} {
  error "views: the written constraints lost every reference pin"
}
