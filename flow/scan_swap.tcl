# Scan flop swap

source [file dirname [info script]]/settings.tcl
load_views
read_db $results/1_floorplan.odb

# swap every flop for its scan twin
# The swap runs before the power grid is built, and by database edits, since
# the tool's own scan replacement fails on this kit once the grid exists.
set block [ord::get_db_block]
set database [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}
set swapped 0
set left {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^sg13g2_(dfrbpq?)_([12])$} $name -> kind drive]} {
    if {[regexp {^sg13g2_(df|dl[hl])} $name]} {
      lappend left [$inst getName]
    }
    continue
  }
  set twin [$database findMaster sg13g2_s${kind}_$drive]

  # the twin has two more pins, so rebuild the instance under its own name
  set inst_name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend pins [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $inst_name]
  foreach {pin net} $pins {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  incr swapped
}
if {[llength $left]} {
  error "scan swap: sequential cells without a scan twin: [lrange $left 0 9]"
}
puts "scan swap: $swapped flops"

write_db $results/2_scan.odb
