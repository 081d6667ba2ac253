# ============================================================================
# repair.tcl : electrical and setup repair on the global placement
# ============================================================================

source flow/common.tcl
open_stage 3_1_global_place

estimate_parasitics -placement

repair_design -slew_margin $slew_margin -cap_margin 10
repair_tie_fanout -separation 5 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 5 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]

estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_utilization $max_utilization

global_connect
check_supplies
save_stage 3_2_repair
report_stage 3_2_repair
