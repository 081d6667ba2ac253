# ============================================================================
# floorplan.tcl : cross-multiply tile outline, SRAMs and pins
# ============================================================================

source flow/common.tcl
source flow/slice.tcl

read_libraries
read_verilog $build/1_synth.v
link_design xtile
read_constraints

# ============================================================================
# Outline
# ============================================================================

# The width follows the slice outline and the height gives 54%
# utilization, counting cells and macros over the core.
set die_width  $tile_width
set margin     1.08
set die_height [partition_outline $die_width 0.54 $margin]

set site_width 0.054
set row_height 0.270
set centre     [expr {$die_width / 2}]
set core_top   [expr {$die_height - $margin}]

proc snap {value pitch} {
  expr {round($value / $pitch) * $pitch}
}

# ============================================================================
# SRAMs
# ============================================================================

# The two halves of the block buffer stand back to back at the middle of
# the north edge, the low half mirrored so that its pins face the western
# lanes and the high half's face the eastern lanes. The pins face south,
# so the broadcast registers below them have the whole height to spread.
set buffer_width  8.36
set buffer_height 28.0
set buffer_gap    1.08
set buffer_y      [snap [expr {$core_top - $macro_halo - $buffer_height}] $row_height]

foreach cell [get_cells -filter "ref_name == fakeregfile_64x64" *] {
  set inst [sta::sta_to_db_inst $cell]
  if {[string match *u_buffer_low* [get_full_name $cell]]} {
    set x [expr {$centre - $buffer_gap / 2 - $buffer_width}]
    set orientation R0
  } else {
    set x [expr {$centre + $buffer_gap / 2}]
    set orientation MY
  }
  place_macro -macro_name [$inst getName] -location [list [snap $x $site_width] $buffer_y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# The table stands on the north edge west of the block buffer, its pins
# facing west toward the result buffer and the update port.
set table_width  14.63
set table_height 6.0
set table_x      [expr {$centre - $buffer_gap / 2 - $buffer_width - 2 * $macro_halo - 6.0 - $table_width}]
set table_y      [snap [expr {$core_top - $macro_halo - $table_height}] $row_height]

set table [sta::sta_to_db_inst [get_cells -filter "ref_name == fakeram7_64x28" *]]
place_macro -macro_name [$table getName] -location [list [snap $table_x $site_width] $table_y] -orientation R0
$table setPlacementStatus FIRM

# Rows stop a halo short of each SRAM; taps every 25 um
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# ============================================================================
# Pins
# ============================================================================

# Every signal port is on the south edge, which faces the accumulator (tiles
# 2 and 3 are mirrored in the slice). From the west: the update port above
# the accumulator's update pins, the broadcast link, clock, reset and scan
# enable, then table access, status and scan.
set update_ports    [concat [get_ports up_valid] [get_ports up_ready] [bus_ports up_data*]]
set broadcast_ports [concat [get_ports {bc_valid bc_sof bc_sop bc_ready}] [bus_ports bc_data*]]
set table_ports     [concat [get_ports {cfg_req cfg_we cfg_flush cfg_ack}] [bus_ports cfg_addr*] \
                       [bus_ports cfg_wdata*] [bus_ports cfg_rdata*]]

place_bus $update_ports    bottom [expr {$update_pin_start * $die_width}] [expr {$update_pin_end * $die_width}] M5
place_bus $broadcast_ports bottom [expr {0.36 * $die_width}] [expr {0.70 * $die_width}] M5
place_bus [get_ports {rst_n clk scan_en}] bottom [expr {0.71 * $die_width}] [expr {0.73 * $die_width}] M5
place_bus [concat $table_ports [get_ports {idle scan_in scan_out}]] bottom \
  [expr {0.74 * $die_width}] [expr {0.96 * $die_width}] M5

# ============================================================================
# Save
# ============================================================================

save_stage 2_1_floorplan
report_stage 2_1_floorplan
