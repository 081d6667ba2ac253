# ============================================================================
# final.tcl : fill, extraction, final database, DEF and netlist
# ============================================================================

source flow/common.tcl
source flow/corners.tcl
# The last ECO stage of the level: the routed ECO where the level has
# settings for it, else the threshold swaps
open_corner_stage [expr {[file exists flow/$level/eco_route.tcl] ? "5_4_eco_route" : "5_3_eco"}]

# Filler and decap cells of every threshold flavour close every row, since
# the placer fills a gap with cells of its neighbours' flavour
set fillers {}
foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
  foreach flavour {L R SL} {
    lappend fillers ${size}_ASAP7_75t_$flavour
  }
}
filler_placement $fillers
global_connect
check_placement -verbose
check_supplies

save_stage 6_final
write_def $build/6_final.def

# The netlist leaves out cells without logic: fill, decap and taps
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(DECAP|FILLER|TAPCELL)} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog $build/6_final.v -remove_cells $physical_only

# Extracted parasitics for the flow's own final timing report; signoff
# extracts afresh.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_final.spef
}

# The port budgets' reference register, picked again on the extracted wires
# (see the ECO stage)
read_constraints
add_clock_figures
report_stage 6_final {}
report_checks -path_delay min -group_path_count 10 -fields {fanout cap slew} \
  -format full_clock_expanded > $build/reports/6_final.hold_paths.txt
