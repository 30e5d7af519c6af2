# Worst slack by clock and by port group

source [file join [file dirname [info script]] port_groups.tcl]

# worst slack of the paths that match the arguments, or "none"
proc worst_path_slack {side args} {
  set worst none
  foreach path [find_timing_paths {*}$args -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# {name {setup hold}} for every clock, then every port group
# A clock's figure covers the checks at endpoints on that clock. A group's
# covers the paths from its inputs and to its outputs.
proc view_slacks {} {
  set found {}
  foreach clock [lsort [lmap item [all_clocks] {get_name $item}]] {
    set setup [worst_path_slack max -to [get_clocks $clock]]
    set hold [worst_path_slack min -to [get_clocks $clock]]
    dict set found clock:$clock [list $setup $hold]
  }
  dict for {group names} $::port_groups {
    set inputs [get_ports -quiet $names -filter "direction == input"]
    set outputs [get_ports -quiet $names -filter "direction == output"]
    set setup none
    set hold none
    foreach {side key} {max setup min hold} {
      set values {}
      if {[llength $inputs]} {
        lappend values [worst_path_slack $side -from $inputs]
      }
      if {[llength $outputs]} {
        lappend values [worst_path_slack $side -to $outputs]
      }
      set values [lsearch -all -inline -not $values none]
      if {[llength $values]} {
        set $key [tcl::mathfunc::min {*}$values]
      }
    }
    dict set found group:$group [list $setup $hold]
  }
  return $found
}

# {port:name {setup hold}} for every port of the groups
# A group's figure is its worst port only, so a port that loses its delay can
# leave the group's figure unchanged. Each port is therefore also timed alone.
proc port_slacks {} {
  set found {}
  dict for {group names} $::port_groups {
    foreach port [get_ports -quiet $names] {
      set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
      set setup [worst_path_slack max $side $port]
      set hold [worst_path_slack min $side $port]
      dict set found port:[get_full_name $port] [list $setup $hold]
    }
  }
  return $found
}
