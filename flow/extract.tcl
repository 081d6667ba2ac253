# ============================================================================
# extract.tcl : parasitics of the routed database, in a session of its own
# ============================================================================

source flow/common.tcl
read_lefs
read_db $build/5_2_route.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_3_eco.before.spef
