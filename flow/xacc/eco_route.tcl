# ============================================================================
# eco_route.tcl : accumulator settings of the routed ECO stage
# ============================================================================

# Read by that stage alone, so that they start no earlier stage again. The
# final stage reads the routed ECO's database where a level has this file.

# The rebuild at commit 70b259c left two misses at sign-off that the
# threshold swaps could not reach, both under one branch net of the free
# tree (clkbuf_2_2_0_net9555_regs, 62.6 fF to 13 leaf buffers over
# 91 x 81 um, whose leaf buffers take about 92 ps at SS on its 61.6 ps
# slew):
#
# - hold at FF on 25 scan-in pins of bank 2's record header, up to
#   -12.9 ps in the flow's extraction and at sign-off alike. Each is fed
#   straight from its scan predecessor's output, so there is no cell to
#   swap: they get delay cells.
# - port skew: four port registers (the record ready copies of banks 1
#   and 3, the reset register and port 3's update ready) clocked 64 to
#   68.35 ps after the mean at SS against the 47.05 ps limit. Port
#   registers move to a nearby leaf of the free tree whose registers
#   arrive near the mean, with delay cells on their input paths bypassed
#   where the earlier clock allows (see the stage).
#
# Slew: the threshold swaps leave no input pin over 280 ps here; the
# target is the top's, 20 ps under the 320 ps limit.
set eco_slew_target       300.0
set eco_slew_cell         BUFx4f_ASAP7_75t_L

# Hold is repaired up to the margin at all three corners, keeping the setup
# margin, as at the top. Paths from input ports are taken up to the port
# target with delay cells at their endpoints; the swaps before this stage
# worked on them up to 25 ps. The accumulator holds no blocks, so the
# top's block target has no use here.
set eco_hold_margin       5
set eco_hold_setup_margin 10
set eco_port_hold_target  15

# Port registers' clock leaves, in ps and um: registers over the target at
# SS move to a leaf within the reach whose registers' mean lies within the
# goal of the clock's mean, with fewer loads than the fanout figure. The
# target leaves 12 ps under the 47.05 ps limit for the routed leaves and
# for sign-off's own choice of mean.
set eco_port_skew_target  35.0
set eco_port_skew_goal    20.0
set eco_port_skew_reach   60.0
set eco_port_skew_fanout  32
