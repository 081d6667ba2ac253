# ============================================================================
# eco_detail_route.tcl : detailed routing of the routed ECO stage's edits
# ============================================================================

# Run by the routed ECO stage (eco_route.tcl) in a session of its own, on
# the database that the edits left unrouted. The router reads every pin's
# access afresh, keeps the wires of the nets that the edits left alone and
# routes the rest on the global route's guides. Any router error ends the
# stage, and so do violations left at the end: the database is not saved
# with them. The router's output goes to the file that the edit session
# names as well, which that session reads for DRT-1231.

source flow/common.tcl
source flow/corners.tcl
source flow/eco_session.tcl
open_eco_session 5_4_eco_route.unrouted

# The edit session's figures
set figures [open $build/reports/5_4_eco_route.edits.txt]
set stage_figures [string trim [read $figures]]
close $figures

utl::teeFileBegin $::env(FLOW_ROUTER_LOG)
detailed_route -output_drc $build/reports/5_4_eco_route_drc.rpt \
  -droute_end_iter 64 -drc_report_iter_step 5 -verbose 1
utl::teeFileEnd

check_antennas -report_file $build/reports/5_4_eco_route_antennas.txt

set violations 0
if {[file exists $build/reports/5_4_eco_route_drc.rpt]} {
  set report [open $build/reports/5_4_eco_route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
figure route_drc_violations $violations
if {$violations} {
  error "detailed routing left $violations violations"
}

global_connect
check_placement -verbose
check_supplies
save_stage 5_4_eco_route

# Figures on the parasitics of the routed result, extracted in a session of
# its own (see the ECO stage)
exec env FLOW_EXTRACT_FROM=5_4_eco_route FLOW_EXTRACT_TO=5_4_eco_route \
  openroad -no_init -exit flow/extract.tcl >@ stdout 2>@ stderr
foreach corner {slow fast typical} {
  read_spef -corner $corner $build/5_4_eco_route.spef
}
foreach corner {slow fast typical} {
  figure hold_worst_slack_routed_${corner}_ps [worst $corner min]
}
figure signal_pins_over_slew_target_routed [over_slew $eco_slew_target]
add_clock_figures
report_stage 5_4_eco_route {}
