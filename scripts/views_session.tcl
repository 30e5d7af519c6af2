# Settings of a timing session on the hand-off views
# The views' folder stands for the results and reports, and the func
# constraints are taken unless FUNC_SDC names others.

set views $env(VIEWS_DIR)
set env(RESULTS_DIR) $views
set env(REPORTS_DIR) $views
if {![info exists env(FUNC_SDC)]} {
  set env(FUNC_SDC) constraints/paterna_ssp.func.sdc
}
source flow/settings.tcl
