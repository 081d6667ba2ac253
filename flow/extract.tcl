# ============================================================================
# extract.tcl : parasitics of a routed database, in a session of its own
# ============================================================================

# The stage database to read and the SPEF to write, under the level's build
# folder: the route stage's for the ECO unless named
source flow/common.tcl
set from [expr {[info exists ::env(FLOW_EXTRACT_FROM)] ? $::env(FLOW_EXTRACT_FROM) : "5_2_route"}]
set to   [expr {[info exists ::env(FLOW_EXTRACT_TO)] ? $::env(FLOW_EXTRACT_TO) : "5_3_eco.before"}]
read_lefs
read_db $build/$from.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$to.spef
