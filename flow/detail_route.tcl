# ============================================================================
# detail_route.tcl : detailed route and antenna check
# ============================================================================

source flow/common.tcl
source flow/corners.tcl
open_corner_stage 5_1_global_route

detailed_route -output_drc $build/reports/5_2_route_drc.rpt \
  -droute_end_iter 64 -drc_report_iter_step 5 -verbose 1

check_antennas -report_file $build/reports/5_2_route_antennas.txt

# Violations left by the router, counted from its report
set violations 0
if {[file exists $build/reports/5_2_route_drc.rpt]} {
  set report [open $build/reports/5_2_route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
lappend stage_figures route_drc_violations $violations

save_stage 5_2_route
estimate_parasitics -global_routing
add_clock_figures
report_stage 5_2_route -global_routing
