..
   ============================================================================
   2026-12-24-rebuild.rst : every level rebuilt from synthesis
   ============================================================================

==============================================
Run record: every level rebuilt from synthesis
==============================================

1 What was run
==============

The build folder began empty, so every level was built again from
synthesis by ``make``: the tile with ``make xtile-views
build/xtile/6_final.gds``, the accumulator with ``make xacc-views
build/xacc/6_final.gds`` and the top with ``make -o`` on the partitions'
final files, so that the tile, whose tree settings are inert, was not
rebuilt for a change in the tree script. Stages ran at 4 threads,
detailed routing and the ECO at 8, and the accumulator's detailed routing
at 14, alone on the machine. The tile went through ``signoff run
signoff/xtile.toml -j 6 --record`` and ``make scan-shift
SCAN_LEVELS=xtile``. Trials of the accumulator's clock tree ran the tree
stage's script to the end of the tree, with a latency report in place of
the repairs (placement estimate, slow corner). ``make ci`` ran in a clean
clone with an empty HOME.

2 Findings and fixes
====================

2.1 Clean build
---------------

On an empty build folder the views' stamps, under ``build/LEVEL/views``,
had no folder, and make stopped after the tile's final stage. A stage
stamp now makes its own folder. The four-state reset check failed in CI on
the broadcast stage's two new assertions, written with the implication
operator, which Icarus does not read; they are now negated conjunctions,
as the others are. ``make ci`` then passed 12 of 12 in a clean clone.

2.2 SRAM clocks behind split buffers
------------------------------------

The accumulator's first tree with the leaf split (leaves wider than 40 um
bisected, far groups on mixed nets buffered) read 374.8 to 561.3 ps of
clock latency at SS and -114.6 ps of hold at FF after repair, with 7,662
hold cells. The latest sink was bank 0's SRAM clock: its hook-up takes
the nearest ``clkbuf`` as a sibling, and that was a split buffer, so the
SRAM hung from a leaf net a level low, 140 ps after the mean, and its
inputs missed hold by 153 ps before repair. Split buffers are no longer
taken.

2.3 How far to split
--------------------

Each split buffer puts its registers a buffer's delay (about 30 ps) after
their leaf. Trials of the tree with the SRAM fix, on the placed
accumulator (slow corner, placement estimate; port registers taken as the
ends of paths from the inputs and the starts of paths to the outputs,
271 of them, which is fewer than sign-off's 1,062):

==============================  =======  ==============  =========  ==========
Tree repairs after the tree     Latest   Port registers  Worst      Clock-pin
builder                         sink     beyond 47 ps    port reg.  slew, max
==============================  =======  ==============  =========  ==========
relocation, split at 40 um,     528.7    4               +104.0     45.1
far groups split
relocation alone                500.3    1               +76.1      53.8
relocation, split at 60 um      500.3    2               +76.0      45.1
relocation, split at 80 um,     500.3    1               +76.0      45.1
far groups left
==============================  =======  ==============  =========  ==========

The mean was 423 ps in each. Repair of the tree's long nets
(``repair_clock_nets -max_wire_length 50`` after the relocation) raised
the mean to 452 ps and the latest sink to 577 ps, and was dropped. The
accumulator now splits only leaves wider than 80 um and leaves far groups
on mixed nets alone; the top keeps 40 um and far groups.

The register at +76 ps is ``g_port[2].u_queue.arrived``, on the free
branch. That branch (479 registers) has a mean of 446 ps against 423 ps
for the whole tree, and its south-west leaves hang from one repeater that
drives seven leaf buffers up to 100 um apart, 483 to 493 ps. The tree
builder clusters the few free registers of the whole partition into one
sparse branch; the fix is in that branch's topology and was not made in
this run.
