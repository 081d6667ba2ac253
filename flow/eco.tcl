# ============================================================================
# eco.tcl : slew and timing repair on the routed, extracted design
# ============================================================================

source flow/common.tcl
source flow/corners.tcl
open_corner_stage 5_2_route

set block [ord::get_db_block]

# Extracted parasitics, as sign-off reads them
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_3_eco.before.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/5_3_eco.before.spef
}

# Pins and positions of every net, to find the nets that the repair touches
proc net_shapes {} {
  set shapes {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach term [$net getITerms] {
      lappend pins [[$term getInst] getName] [[$term getInst] getLocation] [[$term getInst] getMaster]
    }
    dict set shapes [$net getName] $pins
  }
  return $shapes
}
set before [net_shapes]

# Repair on the extracted parasitics
global_route -start_incremental
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [$inst getMaster]
}
repair_design -slew_margin 10 -cap_margin 10
repair_setup_hold 5 5

# Only new and resized cells move while the placement is legalized
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] &&
      [dict get $masters $name] eq [$inst getMaster]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Nets whose pins changed or moved lose their wires and are routed again
set after [net_shapes]
set rerouted 0
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
}
lappend stage_figures eco_nets_rerouted $rerouted
global_route -end_incremental -congestion_report_file $build/reports/5_3_eco_congestion.rpt

detailed_route -output_drc $build/reports/5_3_eco_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $build/reports/5_3_eco_antennas.txt

set violations 0
if {[file exists $build/reports/5_3_eco_drc.rpt]} {
  set report [open $build/reports/5_3_eco_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
lappend stage_figures route_drc_violations $violations

global_connect
check_placement -verbose
check_supplies
save_stage 5_3_eco

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_3_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/5_3_eco.spef
}
add_clock_figures
report_stage 5_3_eco {}
