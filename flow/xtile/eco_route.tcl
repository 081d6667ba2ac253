# ============================================================================
# eco_route.tcl (tile) : settings of the routed ECO stage
# ============================================================================

# Read by that stage alone. The final stage reads the routed ECO's database
# where a level has this file.

# The tile's lane logic has nets of over 100 loads whose far pins can come
# close to the Liberty's 320 ps of slew at FF after routing. The slew is the
# wire's, so a threshold swap of the driver does not mend it. Loads over the
# slew target get a buffer of the slew cell, as at the top; where no pin is
# over the target the stage adds none.
set eco_slew_target       300.0
set eco_slew_cell         BUFx4f_ASAP7_75t_L

# The tile's hold passed sign-off with the threshold swaps alone, so the
# stage's hold repair keeps to small margins and adds cells only where its
# own edits take hold away.
set eco_hold_margin       2
set eco_hold_setup_margin 10
set eco_port_hold_target  5
set eco_block_hold_target 5
set eco_routed_hold_target 2.0
