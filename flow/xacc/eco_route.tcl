# ============================================================================
# eco_route.tcl (accumulator) : settings of the routed ECO stage
# ============================================================================

# Read by that stage alone. The final stage reads the routed ECO's database
# where a level has this file.

# After the threshold swaps of the ECO stage, paths from up3_data into the
# port queue's candidate registers and one bank's write data into its SRAM
# still missed hold at FF by up to 4.3 ps in the final stage's session.
# Every cell on them was RVT already and the capture leaves were SLVT, so
# only delay cells mend them. The margin is over the tile's because
# sign-off has read the SRAM pins and the input paths about 2 ps worse
# than the flow.
set eco_hold_margin       4
set eco_hold_setup_margin 10
set eco_port_hold_target  5
set eco_block_hold_target 5
set eco_routed_hold_target 2.0

# The stage's slew step, as at the tile
set eco_slew_target       300.0
set eco_slew_cell         BUFx4f_ASAP7_75t_L
