# ============================================================================
# slice.tcl : slice outline shared by the levels
# ============================================================================

# The 4:3 die holds, from the south: tiles 2 and 3, a channel, the
# accumulator beside the queue region, a channel, tiles 0 and 1. Widths
# follow from synthesis with each partition at its utilization: a 143 um
# tile (3,635 um2) is 50.0 um high at 54%, a 260 um accumulator
# (13,249 um2) 113.9 um at 46%, and 2 x 50.0 + 113.9 + 2 x 12 = 237.9 um
# fits under 238.5.
set slice_width   318.0
set slice_height  238.5

set strip_width   8.0
set channel_width 12.0
set queue_width   38.0

set tile_width [expr {($slice_width - $strip_width - 2 * $channel_width) / 2}]
set acc_width  [expr {$slice_width - $strip_width - $channel_width - $queue_width}]

# Both tiles of a row and the accumulator start at the strip, so a tile's
# pins lie over the accumulator's at the same x, one tile pitch apart.
set tile_pitch [expr {$tile_width + $channel_width}]

# Update pins of a tile and of the accumulator, as fractions of a tile's
# width from its west edge
set update_pin_start 0.04
set update_pin_end   0.33
