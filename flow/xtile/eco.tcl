# ============================================================================
# eco.tcl (tile) : the level's own swaps on the routed database
# ============================================================================

# Sourced by the common ECO before its hold swaps.

# ============================================================================
# Setup by swaps
# ============================================================================

# The broadcast inputs' hold repair leaves up to five hold cells between an
# input pin and its receive register, sized on the placement estimate. On
# the extracted wires one such path (bc_data[118]) missed setup at SS by
# 7.5 ps at sign-off with 47.9 ps of hold left at FF. Input paths are
# worked on up to 15 ps and the others up to 5 ps.
setup_swaps 15.0 5.0
