# ============================================================================
# detail_place.tcl : legal placement and congestion estimate
# ============================================================================

source flow/common.tcl
open_stage 3_2_repair

detailed_placement
optimize_mirroring

# Legalizing moves cells off the repaired positions: one more setup pass on
# the legal placement, then legalize what it changed.
estimate_parasitics -placement
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_utilization $max_utilization
detailed_placement
global_connect
check_placement -verbose

check_constraints
check_macros
check_supplies
check_power_grid -net VDD
check_power_grid -net VSS
save_stage 3_3_detail_place

# Congestion estimate from a global route, which is not kept
utl::teeFileBegin $build/reports/3_3_global_route.txt
global_route -allow_congestion -verbose
utl::teeFileEnd
set route_report [open $build/reports/3_3_global_route.txt]
regexp {\nTotal\s[^\n]*/\s*(\d+)\s*\n} [read $route_report] -> overflow
close $route_report
lappend stage_figures global_route_overflow $overflow
report_stage 3_3_detail_place
