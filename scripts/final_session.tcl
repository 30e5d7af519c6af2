# Final layout at one corner, on sign-off's parasitics

set env(RESULTS_DIR) [file dirname $env(LAYOUT_DEF)]
set env(REPORTS_DIR) [file dirname $env(LAYOUT_DEF)]
set env(FUNC_SDC) constraints/paterna_ssp.func.sdc
source flow/settings.tcl
set corner $env(CORNER)
foreach lef [list $tech_lef $cell_lef {*}$macro_lefs] {
  read_lef $lef
}
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
read_def $env(LAYOUT_DEF)
read_spef $env(SPEF)
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
