# ============================================================================
# settings.tcl : slice top-level settings shared by the stages
# ============================================================================

# Views: the output queue register files and the hardened partitions
set macros {fakeregfile_128x64}
set blocks {xtile xacc}

# Routing layers
set min_layer M2
set max_layer M7

# The global router closes a layer that lies between a partition's blocked
# layers and the top of its range, so M7 over the accumulator, whose
# abstract blocks M1 to M6, carried no route and every net and clock branch
# between the channels went round it. Global routing reaches M8, with no
# capacity there; detailed routing and every other stage stop at M7.
set global_route_ceiling M8

# Clock nets route on this layer and above. With M6 as the lowest, the
# channels' horizontal clock routes overflowed on M6, which carries power
# straps and is blocked over the accumulator.
set clock_min_layer M4

# The top's clock gates cluster at the receive queues and the broadcast
# registers as the tile's do, so its tree's nets drop their non-default
# rule before global routing too.
set clock_ndr_routed 0

# Keep-out around each macro and partition, in um
set macro_halo 2.0

# Chains that the top stitches from its own flops, with their clocks. Chains
# 0 to 5 run through the partitions.
set scan_chains {6 clk 7 rclk}

# A chain must not end on a synchronizer's first stage
set scan_last_avoid {*stage1*}

# Repair stops short of this share of the core, cells and macros counted.
# The partitions and queue files take three quarters of the top's core.
set max_utilization 90

# Hold repair may add buffers up to this share of the instances. The top's
# registers sit behind a tree balanced to the partitions' insertion delay,
# and its free area is large.
set hold_buffer_percent 100

# Setup margin of the repairs after the clock tree and after global route,
# in ps. The port budgets count from the register nearest the mean clock
# arrival, which the flow picks with both corners loaded and sign-off with
# one: at the first sign-off the two stood 26 ps apart, and vis_ready into
# the output registers, +10.3 ps in the flow, read -15.4 ps.
set setup_margin 25

# Slew margin of electrical repair before routing, in % of the limit. Routed
# signal slew read up to 12% over the flow's estimate on long nets (322 ps
# against the 320 ps limit on a broadcast register's input) with a margin of
# 10%, and with 20% two broadcast nets that cross a partition, 112 and
# 121 um with no room for a repeater on the way, read 330 and 363 ps at
# sign-off.
set slew_margin 40

# Clock tree repairs after the tree builder, in um: tree buffers standing
# further than this outside their loads' box move to it, and register
# groups of a leaf spanning more than this (half perimeter) get buffers of
# their own
set cts_buffer_reach 10
set cts_leaf_extent  40

# The first buffer behind a clock gate stays beside the gate: the top's
# gates can stand far from their registers, and a gate left to drive the
# wire out to its moved root buffer read 285 ps of slew
set cts_keep_gated_roots 1

# Longest wire between a clock tree cell and its load, in um; the tree
# builder's own repair allows about 150 um on BUFx12. With repeaters of the
# tree's BUFx12 every 60 um, the trunk from the corner to tile 1's clock pin
# (446 um) took 15 cells and 470 ps at SS after routing, about 30 ps a cell.
# BUFx24 repeaters every 100 um, tried at the tree stage on the same
# placement, took that pin from 511 to 396 ps and the accumulator's from 307
# to 265 ps on the placement estimate; every 150 um gave 351 ps, but with
# 153 ps of slew at leaf buffers.
set cts_max_wire_length 100
set cts_repeater_cell BUFx24_ASAP7_75t_L

# Leaves whose registers come more than this before the clock's mean
# arrival at SS (ps) get buffers of this cell ahead of them, one for each
# step (about one BUFx12 with a short wire at SS)
set cts_balance_tolerance 12
set cts_balance_step      22
set cts_balance_cell      BUFx12_ASAP7_75t_L
