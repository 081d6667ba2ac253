# ============================================================================
# pdn.tcl : top-level power grid and partition connections
# ============================================================================

source flow/common.tcl
open_stage 2_2_scan

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

# Rails on M1 and M2 under the partitions' M5 and M6 strap pattern, which
# pdngen cuts where a partition holds that layer. Sparse M7 straps carry
# the M8 and M9 mesh down. The M6 to M7 and M8 to M9 vias take a wider cut
# pitch because the default arrays break the cut spacing rules.
define_pdn_grid -name core
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach layer {M5 M6} {
  lassign [dict get $straps $layer] width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 20.0 -offset 6.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 20.0 -offset 6.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ============================================================================
# Partitions and queue macros
# ============================================================================

# A tile's supply pins are its M5 straps, which the top's M6 straps cross.
# The accumulator's are its M6 straps, crossed by the top's M7 straps.
define_pdn_grid -name tiles -macro -cells xtile -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid tiles -layers {M5 M6}

define_pdn_grid -name accumulator -macro -cells xacc -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid accumulator -layers {M6 M7} -cut_pitch 0.078

# The register files' supply pins are M4 stripes, under the top's M5 straps
define_pdn_grid -name queue -macro -cells $macros -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid queue -layers {M4 M5}

pdngen

check_supplies
check_power_grid -net VDD
check_power_grid -net VSS
save_stage 2_3_pdn
report_stage 2_3_pdn
