# ============================================================================
# floorplan.tcl : accumulator partition outline, banks and pins
# ============================================================================

source flow/common.tcl
source flow/slice.tcl

read_libraries
read_verilog $build/1_synth.v
link_design xacc
read_constraints

# ============================================================================
# Outline
# ============================================================================

# The width follows the slice outline and the height gives 46%
# utilization, counting cells and macros over the core.
set die_width  $acc_width
set margin     1.08
set die_height [partition_outline $die_width 0.46 $margin]

# ============================================================================
# Banks
# ============================================================================

# The banks stand in one row across the middle, four each side of the
# crossbar. Their pins are all on one edge, so the western four are mirrored
# and every pin edge faces the crossbar. Each bank's pipeline sits in the gap
# on its pin side.
set crossbar_width 24.0
set bank_width     16.72
set bank_height    42.0
set site_width     0.054
set row_height     0.270
set core_width     [expr {$die_width - 2 * $margin}]
set core_height    [expr {$die_height - 2 * $margin}]

set side_width [expr {($core_width - $crossbar_width) / 2}]
set bank_gap   [expr {($side_width - $macro_halo - 4 * $bank_width) / 3}]
set bank_y     [expr {$margin + ($core_height - $bank_height) / 2}]
set bank_y     [expr {round($bank_y / $row_height) * $row_height}]
set centre     [expr {$die_width / 2}]

foreach cell [get_cells -filter "ref_name == fakeram_256x64" *] {
  regexp {g_bank\[(\d+)\]} [get_full_name $cell] -> bank
  set inst [sta::sta_to_db_inst $cell]
  set rank [expr {$bank < 4 ? 3 - $bank : $bank - 4}]
  set offset [expr {$crossbar_width / 2 + $rank * ($bank_width + $bank_gap)}]
  if {$bank < 4} {
    set x [expr {$centre - $offset - $bank_width}]
    set orientation MY
  } else {
    set x [expr {$centre + $offset}]
    set orientation R0
  }
  set x [expr {round($x / $site_width) * $site_width}]
  place_macro -macro_name [$inst getName] -location [list $x $bank_y] -orientation $orientation
  $inst setPlacementStatus FIRM
  lappend stage_figures bank${bank}_x_um [format %.2f $x]
}

# Rows stop a halo short of each bank; taps every 25 um
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# ============================================================================
# Pins
# ============================================================================

# Update ports face the tiles above and below: ports 0 and 1 on the north
# edge under tiles 0 and 1, ports 2 and 3 on the south edge over tiles 2
# and 3, each under its tile's update pins. Record ports face the queue
# region on the east edge, in bank order from the south. Clock, reset and
# scan enable enter at the middle of the south edge, where the clock trunk
# runs.
set up_start [expr {$update_pin_start * $tile_width}]
set up_end   [expr {$update_pin_end * $tile_width}]

foreach port {0 1 2 3} {
  set edge  [expr {$port < 2 ? "top" : "bottom"}]
  set shift [expr {($port % 2) * $tile_pitch}]
  set ports [concat [get_ports up${port}_valid] [get_ports up${port}_ready] [bus_ports up${port}_data*]]
  place_bus $ports $edge [expr {$up_start + $shift}] [expr {$up_end + $shift}] M5
}

set record_pitch [expr {($die_height - 4.0) / 8}]
foreach bank {0 1 2 3 4 5 6 7} {
  set low   [expr {2.0 + $bank * $record_pitch}]
  set ports [concat [get_ports rec${bank}_valid] [get_ports rec${bank}_ready] [bus_ports rec${bank}_data*]]
  place_bus $ports right [expr {$low + 0.3}] [expr {$low + $record_pitch - 0.3}] {M4 M6}
}

place_bus [get_ports {stall idle}] right [expr {$die_height / 2 - 0.2}] [expr {$die_height / 2 + 0.2}] M4

place_bus [get_ports {rst_n clk scan_en}] bottom [expr {$centre - 1.5}] [expr {$centre + 1.5}] M5

# Scan ports on the west edge, chain 0 in the south half and chain 1 in the
# north half
place_bus [get_ports {scan_in[0] scan_out[0]}] left [expr {$die_height * 0.25 - 1}] [expr {$die_height * 0.25 + 1}] M4
place_bus [get_ports {scan_in[1] scan_out[1]}] left [expr {$die_height * 0.75 - 1}] [expr {$die_height * 0.75 + 1}] M4

# ============================================================================
# Save
# ============================================================================

save_stage 2_1_floorplan
report_stage 2_1_floorplan
