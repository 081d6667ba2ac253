# ============================================================================
# global_place.tcl : timing-driven global placement and scan stitching
# ============================================================================

source flow/common.tcl
open_stage 2_3_pdn

# Synthesis buffers go before timing-driven placement
remove_buffers

global_placement -timing_driven -routability_driven -density 0.60 \
  -pad_left 1 -pad_right 1

source flow/scan_stitch.tcl

# A buffer at every port, placed at its pin
buffer_ports
global_connect

check_constraints
check_macros
check_supplies
save_stage 3_1_global_place
report_stage 3_1_global_place
