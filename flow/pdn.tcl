# ============================================================================
# pdn.tcl : partition power grid
# ============================================================================

source flow/common.tcl
open_stage 2_2_scan

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Rails on M1 and M2 under vertical M5 straps. A partition that reaches M6
# adds horizontal M6 straps. The straps of the top layer are the pins that
# the level above joins. The pins keep clear of the straps, so their sizes
# live with the pin placement.
define_pdn_grid -name core -pins $max_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
lassign [dict get $straps M5] width spacing pitch offset
add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
if {$max_layer eq "M6"} {
  lassign [dict get $straps M6] width spacing pitch offset
  add_pdn_stripe -grid core -layer M6 -width $width -spacing $spacing -pitch $pitch -offset $offset
  add_pdn_connect -grid core -layers {M5 M6}
}

# The SRAM supply pins are M4 stripes across the macro. The M5 straps pass
# over it and drop onto them.
define_pdn_grid -name sram -macro -cells $macros -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

check_supplies
check_power_grid -net VDD
check_power_grid -net VSS
save_stage 2_3_pdn
report_stage 2_3_pdn
