# ============================================================================
# eco_route.tcl (accumulator) : settings of the routed ECO stage
# ============================================================================

# Not in the flow. As flow/xacc/eco_route.tcl (commit af0d70f and before)
# it gave the accumulator the routed ECO stage, whose database the final
# stage then read. On the layout of the fixed-priority bank arbiters that
# stage added 7 delay cells and took the wires off 48 nets, and its routing
# session, after one stop with DRT-1231 on a scan-enable pin that no edit
# had touched, read 2,052 violations after its first pass (1,991 of them
# M1 and M2 metal spacing) and 2,024 at 90% of its second, 50 minutes in
# at 14 threads, and was stopped. The accumulator's final stage reads the threshold-swap ECO's
# database. To run this stage again, move the file back to
# flow/xacc/eco_route.tcl.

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
