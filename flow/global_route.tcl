# ============================================================================
# global_route.tcl : global route, then repair on its parasitics
# ============================================================================

source flow/common.tcl
source flow/corners.tcl
open_corner_stage 4_1_cts

proc incremental_legalize {} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::build/reports/5_1_congestion_repair.rpt
}

# The upper layers carry a third of the lower ones' demand, but the pin
# edges of the register files crowd them locally: M4 and above keep less
# reserve for detailed routing than M2 and M3.
set_global_routing_layer_adjustment M4-$max_layer 0.15

# A level whose partitions block the layer below its top layer names a
# ceiling one layer higher: the router's range reaches it, with no capacity
# there, so that the top layer stays open over those partitions.
if {[info exists global_route_ceiling]} {
  set_routing_layers -signal $min_layer-$global_route_ceiling \
    -clock $clock_min_layer-$global_route_ceiling
  set_global_routing_layer_adjustment $global_route_ceiling 1.0
}

# A level may route its tree without the non-default rules that the tree
# builder gave its root nets
if {[info exists clock_ndr_routed] && !$clock_ndr_routed} {
  set cleared 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr cleared
    }
  }
  lappend stage_figures clock_ndr_cleared $cleared
}

utl::teeFileBegin $build/reports/5_1_global_route.route.txt
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $build/reports/5_1_congestion.rpt
utl::teeFileEnd
set route_report [open $build/reports/5_1_global_route.route.txt]
if {![regexp {\nTotal\s[^\n]*/\s*(\d+)\s*\n} [read $route_report] -> overflow]} {
  error "no overflow total in the global route report"
}
close $route_report
lappend stage_figures global_route_overflow $overflow

# Electrical repair, then setup and hold, each on global-route parasitics
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin -cap_margin 10
incremental_legalize

estimate_parasitics -global_routing
repair_setup_hold $setup_margin 10
incremental_legalize

global_connect
check_placement -verbose
check_supplies
save_stage 5_1_global_route

estimate_parasitics -global_routing
add_clock_figures
report_stage 5_1_global_route -global_routing
report_checks -path_delay min -group_path_count 10 -fields {fanout cap slew} \
  -format full_clock_expanded > $build/reports/5_1_global_route.hold_paths.txt
