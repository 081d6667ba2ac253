# ============================================================================
# eco.tcl (top) : the level's own swaps on the routed database
# ============================================================================

# Sourced by the common ECO before its hold swaps.

# ============================================================================
# Setup by swaps
# ============================================================================

# Hold repair after the tree sizes the input paths' delay cells on the
# placement estimate, which reads the long trunk wires of the top's tree
# several times slower than routed: a trunk repeater's wire took 85 ps at FF
# on the estimate and 21 ps extracted. On the extracted wires of a trial
# layout, in_data[109] into the broadcast skid register missed setup at SS
# by 28.0 ps through ten delay cells, with 90.5 ps of hold left at FF.
# Input paths are worked on up to the level's setup margin (the port
# budgets' reference register, which sign-off picks one corner at a time,
# can lie that far from the flow's), the others up to 5 ps.
setup_swaps $setup_margin 5.0
