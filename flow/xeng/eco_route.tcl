# ============================================================================
# eco_route.tcl : slice top-level settings of the routed ECO stage
# ============================================================================

# Read by that stage alone, so that they start no earlier stage again. The
# final stage reads the routed ECO's database where a level has this file.

# Routed ECO with new cells (the stage after the threshold swaps). Input
# pins over the slew target at SS on the extracted wires get a buffer of
# the slew cell: the flow's extraction read the one pin that sign-off found
# over its 320 ps limit within 0.1 ps (339.6 ps), and the target leaves
# 40 ps for the wires that the ECO reroutes. Hold is repaired up to the
# margin at all three corners, keeping the setup margin. On the first
# routed top the flow's extraction and sign-off read the same worst hold
# (-15.5 ps at FF). Trials of this stage on that top: with a margin of
# 5 ps, 227 delay cells, routed clean in one pass, +3.4 ps at FF once
# extracted; with 8 ps and the port cells, 528 cells, and the router left
# 90 violations in the receive queues east of the accumulator. Paths from
# input ports are taken up to the port target, and paths from the
# partitions' outputs up to the block target (see the stage).
#
# The slew target is 300 ps. With 280 ps, the rebuild at commit 70b259c
# buffered two nets at 289.7 and 282.4 ps (u_tile1/cfg_wdata[26] and a
# broadcast repeater's input, each a wire of about 200 um round the
# accumulator). Both buffers were legalized into the strips beside the
# accumulator, where every track already carries a long wire, and the
# router left 197 violations, 100 of them on those two nets and their
# halves. A net that gets no buffer keeps its wires unless a hold cell
# touches it, so the 40 ps allowance for rerouted wires is not needed
# there; 20 ps are kept under the 320 ps limit.
set eco_slew_target       300.0
set eco_slew_cell         BUFx4f_ASAP7_75t_L
set eco_hold_margin       5
set eco_hold_setup_margin 10
set eco_port_hold_target  15
set eco_block_hold_target 10

# Hold that the routed extraction reads under this target (ps) at any corner
# after the stage's routing is taken up by the launching register's slower
# flavour (see the routing session, flow/eco_detail_route.tcl)
set eco_routed_hold_target 2.0
