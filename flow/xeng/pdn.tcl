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
# pdngen cuts where a partition holds that layer. M7 straps carry the M8
# and M9 mesh down. The M6 to M7 and M8 to M9 vias take a wider cut
# pitch because the default arrays break the cut spacing rules.
# The M9 straps are the slice's supply pins, where the chip's mesh lands on
# it. Without them the supply pins were only the stubs that pdngen makes
# where straps meet the die edge, the highest on M8 at the west edge, and
# sign-off's static drop reached 291 mV (42%) at the east side.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach layer {M5 M6} {
  lassign [dict get $straps $layer] width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
# M7 straps every 5.4 um: the accumulator draws its 55 mW through its M6
# strap pins, and with M7 every 10.8 um the current's run along those pins
# made most of sign-off's 20 mV (2.85%) static drop at the accumulator
# (with M5 and M6 taken as ideal the drop was 2.9 mV).
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 4.0
# M8 and M9 every 10 um: at 20 um the accumulator's current ran along M8
# straps of 4.3 mA each towards its middle, and sign-off read 2.10% static
# drop there against 2%. They carry no signal routes.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.0 -offset 6.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.0 -offset 6.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ============================================================================
# Partitions and queue macros
# ============================================================================

# The core straps stop half a halo short of each partition and macro, so
# that they cross the rails of the first row beside it: with the full halo
# the M5 straps began above the first channel row's VSS rail, which was fed
# only from the strip and the queue region, 43 mV (6.1%) down at sign-off.
set pdn_halo [lrepeat 4 [expr {$macro_halo / 2}]]

# A tile's supply pins are its M5 straps, which the top's M6 straps cross.
# The accumulator's are its M6 straps, crossed by the top's M7 straps.
define_pdn_grid -name tiles -macro -cells xtile -halo $pdn_halo
add_pdn_connect -grid tiles -layers {M5 M6}

define_pdn_grid -name accumulator -macro -cells xacc -halo $pdn_halo
add_pdn_connect -grid accumulator -layers {M6 M7} -cut_pitch 0.078

# The register files' supply pins are M4 stripes, under the top's M5 straps
define_pdn_grid -name queue -macro -cells $macros -halo $pdn_halo
add_pdn_connect -grid queue -layers {M4 M5}

pdngen

check_supplies
check_power_grid -net VDD
check_power_grid -net VSS
save_stage 2_3_pdn
report_stage 2_3_pdn
