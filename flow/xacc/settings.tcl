# ============================================================================
# settings.tcl : accumulator partition settings shared by the stages
# ============================================================================

# Views
set macros {fakeram_256x64}
set blocks {}

# Routing layers
set min_layer M2
set max_layer M6

# Clock nets route on this layer and above
set clock_min_layer M4

# Keep-out around each bank, in um
set macro_halo 2.0

# Scan chains, each from scan_in[k] to scan_out[k], with its clock
set scan_chains {0 clk 1 clk}

# Flops that may not end a chain
set scan_last_avoid {}

# Repair stops short of this share of the core, cells and macros counted
set max_utilization 75

# Hold repair may add buffers up to this share of the instances. After the
# clock tree about 11,800 endpoints miss hold at FF on the placement's
# wires, down to -91 ps at the bank SRAMs' write data. With a cap of 20%
# the tree stage's repair reached it after 9,388 buffers, at -61.7 ps,
# and the repair stops the stage with RSZ-0060 when the cap is reached.
# The global route stage's repair takes what is left.
set hold_buffer_percent 40

# Setup margin of the repairs after the clock tree and after global route,
# in ps. The accumulator's first route read 41 ps less setup slack at
# sign-off, on extracted wires, than the flow's estimate at global route.
set setup_margin 45

# Slew margin of electrical repair before routing, in % of the limit
set slew_margin 10

# Clock tree repairs after the tree builder, in um: tree buffers standing
# further than this outside their loads' box move to it, and register
# groups of a leaf spanning more than this (half perimeter) get buffers of
# their own. Each split puts its registers a buffer's delay later, so the
# accumulator splits only leaves wider than 80 um and leaves far groups on
# mixed nets alone. On its placed tree, with port registers taken as the
# ends of paths from inputs and starts of paths to outputs, that left one
# port register beyond 47 ps of the mean (+76 ps), where splitting at 40 um
# left four (+104 ps), and the clock-pin slew at 45.1 ps at most against
# 53.8 ps without splits (placement estimate).
set cts_buffer_reach     10
set cts_leaf_extent      80
set cts_split_far_groups 0
