# ============================================================================
# floorplan.tcl : slice outline, partitions, queue macros and pins
# ============================================================================

source flow/common.tcl
source flow/slice.tcl

read_libraries
read_verilog $build/1_synth.v
link_design xeng
read_constraints

# ============================================================================
# Outline
# ============================================================================

# The core spans the die but for one row at the south and north edges, where
# the rail vias would stand outside the die. The southern tiles stand just
# above that row.
set row_height 0.270
initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $slice_width $slice_height] \
  -core_area [list 0 $row_height $slice_width [expr {$slice_height - $row_height}]]
source $platform/openRoad/make_tracks.tcl
set_layers

lappend stage_figures die_um [format "%.2f x %.2f" $slice_width $slice_height]

# Partition and macro origins go on a 0.192 um grid, a common pitch of M4 to
# M7, so that every partition pin lies on a top-level track.
set origin_pitch 0.192
set site_width   0.054

proc snap_down {value pitch} {
  expr {floor($value / $pitch + 1e-6) * $pitch}
}

proc snap_up {value pitch} {
  expr {ceil($value / $pitch - 1e-6) * $pitch}
}

proc snap {value pitch} {
  expr {round($value / $pitch) * $pitch}
}

proc master_size {cell} {
  set master [[sta::sta_to_db_inst $cell] getMaster]
  list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

proc place_block {cell x y orientation} {
  set inst [sta::sta_to_db_inst $cell]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  set name [string map {. _} [get_full_name $cell]]
  lappend ::stage_figures ${name}_um [format "%.3f %.3f %s" $x $y $orientation]
}

# ============================================================================
# Partitions
# ============================================================================

# From the south: tiles 2 and 3, a channel, the accumulator, a channel,
# tiles 0 and 1. Each channel is as wide as the grid allows up to its
# 12 um limit, and the height left over lies at the north edge. Tile pins
# are on the south edge in R0, so the southern tiles are mirrored (MX) to
# face the accumulator. Every partition starts at the west strip, which
# puts each tile's update pins over the accumulator's.
set tiles [sort_by_name [get_cells -filter "ref_name == xtile" *]]
set acc   [get_cells -filter "ref_name == xacc" *]
if {[llength $tiles] != 4 || [llength $acc] != 1} {
  error "expected four tiles and one accumulator, found [llength $tiles] and [llength $acc]"
}
lassign [master_size [lindex $tiles 0]] tile_width_placed tile_height
lassign [master_size $acc] acc_width_placed acc_height

set west_x     [snap $strip_width $origin_pitch]
set east_x     [snap [expr {$strip_width + $tile_pitch}] $origin_pitch]
set south_y    [snap_up $row_height $origin_pitch]
set acc_y      [snap_down [expr {$south_y + $tile_height + $channel_width}] $origin_pitch]
set north_y    [snap_down [expr {$acc_y + $acc_height + $channel_width}] $origin_pitch]

if {$north_y + $tile_height > $slice_height || $east_x + $tile_width_placed > $slice_width} {
  error "the partitions do not fit the slice outline"
}

foreach cell $tiles {
  regexp {u_tile(\d)} [get_full_name $cell] -> tile
  set x [expr {$tile % 2 ? $east_x : $west_x}]
  if {$tile < 2} {
    place_block $cell $x $north_y R0
  } else {
    place_block $cell $x $south_y MX
  }
}
place_block $acc $west_x $acc_y R0

lappend stage_figures south_channel_um [format %.3f [expr {$acc_y - $south_y - $tile_height}]]
lappend stage_figures north_channel_um [format %.3f [expr {$north_y - $acc_y - $acc_height}]]

# ============================================================================
# Output queue
# ============================================================================

# The two queue register files stand one above the other near the east edge
# of the queue region, level with the middle of the accumulator. Their pins
# face west toward the receive queues and the scheduler. The strip east of
# them holds the output buffer beside the visibility pins.
set queue_cells [sort_by_name [get_cells -filter "ref_name == fakeregfile_128x64" *]]
lassign [master_size [lindex $queue_cells 0]] queue_width queue_height
set output_strip 10.0
set queue_x [snap [expr {$slice_width - $output_strip - $queue_width}] $site_width]
set queue_y [expr {$acc_y + $acc_height / 2 - $queue_height - $macro_halo}]

foreach cell $queue_cells {
  place_block $cell $queue_x [snap $queue_y $origin_pitch] R0
  set queue_y [expr {$queue_y + $queue_height + 2 * $macro_halo}]
}

# Rows stop a halo short of each partition and macro; taps every 25 um
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# ============================================================================
# Pins
# ============================================================================

# Input link on the west edge at mid height, where the accumulator leaves
# the strip to the input registers
set middle [expr {$slice_height / 2}]
set link_ports [concat [get_ports {in_valid in_sof in_ready}] [bus_ports in_data*]]
place_bus $link_ports left [expr {$middle - 32}] [expr {$middle + 32}] {M4 M6}

# Visibility output on the east edge across the queue region
set visibility_ports [concat [get_ports {vis_valid vis_ready}] [bus_ports vis_data*]]
place_bus $visibility_ports right [expr {$acc_y + 2}] [expr {$acc_y + $acc_height - 2}] {M4 M6}

# Register port between the southern tiles, with its clock and reset. Tile
# 2's scan pair stands west of it in the same gap (see below).
set tile_gap_low  [expr {$west_x + $tile_width_placed + $macro_halo}]
set register_low  [expr {$tile_gap_low + 2.0}]
set register_high [expr {$east_x - $macro_halo}]
set register_ports [concat [get_ports {rclk rrst_n reg_req reg_we reg_ack}] [bus_ports reg_addr*] \
                      [bus_ports reg_wdata*] [bus_ports reg_rdata*] [get_ports {scan_in[7] scan_out[7]}]]
place_bus $register_ports bottom $register_low $register_high {M5 M3}

# Core clock and reset at the southwest corner, where the clock spine taps
# the slice
place_bus [get_ports {clk rst_n}] bottom 2.0 4.0 M5

# Scan enable and the chains of the accumulator and the top on the west
# edge above the corner.
proc scan_pair {chain} {
  list [get_ports "scan_in\[$chain\]"] [get_ports "scan_out\[$chain\]"]
}
set scan_ports [list [get_ports scan_en]]
foreach chain {4 5 6} {
  lappend scan_ports {*}[scan_pair $chain]
}
place_bus $scan_ports left 8.0 24.0 M4

# Each tile's chain enters beside the tile's scan pins, since sign-off times
# scan links at full speed in functional mode as well. The pins stand at
# the east end of a tile's channel edge: the western tiles' pairs go to the
# gap between the tiles (from the west edge, tile 2's scan_out[2] ran
# 183 um and missed setup by 48 ps at SS after global route), the eastern
# tiles' to the east edge in their channels.
place_bus [scan_pair 0] top $tile_gap_low [expr {$tile_gap_low + 1.0}] M5
place_bus [scan_pair 2] bottom $tile_gap_low [expr {$tile_gap_low + 1.0}] M5
set north_channel_y [expr {$north_y - $macro_halo - 2.0}]
set south_channel_y [expr {$south_y + $tile_height + $macro_halo + 2.0}]
place_bus [scan_pair 1] right [expr {$north_channel_y - 1.0}] $north_channel_y M4
place_bus [scan_pair 3] right $south_channel_y [expr {$south_channel_y + 1.0}] M4

# ============================================================================
# Save
# ============================================================================

save_stage 2_1_floorplan
report_stage 2_1_floorplan
