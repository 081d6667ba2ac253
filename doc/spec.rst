..
   ============================================================================
   spec.rst : specification, floorplan and clocking of the slice
   ============================================================================

=================================
X-engine slice: specification
=================================

1 Design
========

The X-engine slice is one of 16 frequency-slice correlators of a radio-array
correlator ASIC. It correlates 16 single-polarization antennas over a
32-channel slice in ASAP7 at 1.0625 GHz (941 ps). Four identical
cross-multiply tiles (``xtile``) form the 136 baselines, one accumulator
partition (``xacc``) holds 2,048 complex accumulators in eight SRAM banks
behind a crossbar, and the top level (``xeng``) broadcasts the input, merges
dump records into a 128-entry output queue and holds the register port. The
tiles and the accumulator are hardened partitions. There are 22 SRAMs.

The specification consists of this document and three more, each cited by
title:

* *X-engine slice: interface* gives ports, registers and all behaviour seen
  at the boundary, fully enough to verify from.
* *X-engine slice: microarchitecture* gives the partitions, their ports, the
  credit rule on partition links and the pipelines.
* *X-engine slice: design review* lists the faults found in the plan and
  the fix for each.

Integration notes for the chip are in *X-engine slice: integration notes*.

2 Sizes
=======

``LANES`` sets the lanes per tile (planned 17, accepted 12 to 34). A block of
32 vectors takes ceil(34 / LANES) passes of 32 cycles, so 17 lanes give 64
cycles per block, exactly the rated input of one vector every two cycles.
Fewer lanes miss the rate.

The cell counts at the first synthesis of each level are compared below with
the estimates of the requirements and the ceilings of the sign-off limits
(1.5 times the planned cells). They come from the flow's synthesis at the
slow corner (``make <level>-synth``).

=========  ========  ===============  ===============  ====================
Level      Estimate  First synthesis  Sign-off plan    Ceiling (1.5 x plan)
=========  ========  ===============  ===============  ====================
xtile      19,000    22,197           38,000           57,000
xacc       22,000    35,990           44,000           66,000
xeng       12,000    11,112           24,000           36,000
=========  ========  ===============  ===============  ====================

The tiles are 17% over the estimate, mainly in the lanes. The accumulator is
64% over, and about half of it is the record buffers. With the 8-entry
update queues and 12-entry record buffers that the rate model requires
(section 8), the accumulator synthesizes to 38,065 cells, so the slice as a
whole is about 138,000 cells against the requirement's 110,000. This is
listed as a known limitation in section 9.

3 Clocks and resets
===================

3.1 Clocks
----------

The slice has two clocks, listed below with their modes.

=========  ============  ============  =====================================
Clock      Functional    Scan shift    Source
=========  ============  ============  =====================================
``clk``    941 ps        10 ns         chip clock spine, southwest corner
``rclk``   8 ns          10 ns         register bus, asynchronous to clk
=========  ============  ============  =====================================

Setup is timed at SS (0.63 V, 100 C) and hold at FF, with 5% derates early
and late on cells and nets, 10% on the SRAMs, which have only a typical
view, 28 ps of setup uncertainty and 8 ps of hold uncertainty.

3.2 Clock distribution
----------------------

The clock spine taps the slice at its southwest corner, far from most of the
tiles and banks. A top-level trunk runs from the corner along the south
channel and the west strip to balanced taps at each partition's clock pin.
The insertion delay from the corner to any flip-flop or macro clock pin must
be at most 595 ps with the late derate, and the skew at most 100 ps. The
budget is split as follows.

==========================  ===========  ====================================
Segment                     Budget       Reason
==========================  ===========  ====================================
top trunk to partition pin  250 ps       about 300 um from the corner to the
                                         farthest tile
partition tree              310 ps       derated, so that the sum is 560 ps
margin                      35 ps        skew between trunk taps
==========================  ===========  ====================================

Each partition's tree is built of BUFx12 cells on M4 and above, with the
SRAM clock pins taken off before the tree and given a buffer each after it,
on the parent net of the nearest leaf buffer. The top's trunk takes BUFx24
repeaters every 100 um at most. In the flat analysis of the routed slice
at SS (run record "BUFx24 repeaters on the top's clock trunk"):

==========================  ===============  ================================
Segment                     Measured (ps)    Path
==========================  ===============  ================================
corner to partition pin     246 to 351       accumulator first, tile 1
                                             (446 um away) last
tile tree                   342 to 405       port buffer, three tree levels,
                                             a delay buffer, a clock gate,
                                             three levels under the gate
accumulator tree            349 to 448       as in the tile; the ungated
                                             registers sit behind a chain
                                             of eleven buffers
all sinks                   595 to 757       skew 163 ps
==========================  ===============  ================================

Both partition trees are over the 310 ps budget. Tile 1's clock pin lies
446 um from the corner in x and y, not the 300 um that the budget assumed,
and the partitions' clock pins are not balanced to one another: the accumulator's comes 105 ps
before the northern tiles'. The top's tree builder balances the top's
registers to the partitions' insertion delays with delay buffers. Neither
target is met. Meeting them needs partition trees within the budget, with
the clock gates nearer the root and fewer levels, and partition pins that
the top balances to one another. The partition trees have not been
changed. Buffers ahead of the earlier partitions' pins, tried after the
top's tree was built, took 24 ps off the skew on the placement estimate
but added 31 ps to the latest arrival, since the top's registers, balanced
before the buffers went in, stayed where they were.

The global router closes a layer that lies between a macro's blocked layers
and the top of its own range. With M7 as the top's highest layer, M7 over
the accumulator was closed, and every net between the north and south
channels went round through the west strip or the queue region, the clock
trunks among them. The top's global route therefore reaches M8 with no
capacity on it, which leaves M7 open over the accumulator; detailed routing
stops at M7. On the same partition views this took the top's clock latency
at SS from up to 1,164 ps to up to 816 ps after global routing (run record
"Sign-off of the partitions").

Port budgets count from the mean clock arrival at the port registers, which
the chip's clock spine delivers alike to the slice and to its neighbours.
The insertion delay therefore does not consume the 380 ps input delay or the
470 ps output delay. What binds at the ports is the spread of the port
registers about their mean, which sign-off holds to 5% of the period
(47 ps).

3.3 Resets
----------

Each reset is synchronized in its own domain and used synchronously,
because the kit's scan flip-flops have no asynchronous reset. The core reset
reaches each partition through a register stage in the top and is
registered again at the partition's port. The ``clk``-side state of the
register handshake belongs to the register-port reset.

3.4 Crossings
-------------

Only the register port crosses between the clocks. A request flag goes from
``rclk`` to ``clk`` and an acknowledge flag back, each through a two-stage
synchronizer, and the address, write data and read data cross as held
data qualified by those flags. Each crossing keeps a bound of one
destination period in the constraints (``set_max_delay
-ignore_clock_latency`` with no hold check).

4 Floorplan
===========

4.1 Outline
-----------

The outline is a 4:3 rectangle of 318.0 x 238.5 um. It was redrawn from the
first synthesis with each partition at its utilization target (tiles 54%,
accumulator 46%, counting cells and macros over the core), and it is fixed
at RTL freeze. The flow's slice settings recompute each partition's height
from its synthesized area. The partitions as placed by the top-level
floorplan are listed below, from the south.

==============  ==================  ===========  ==============================
Instance        Origin x, y (um)    Orientation  Size (um)
==============  ==================  ===========  ==============================
``u_tile2``     8.064, 0.384        MX           143.0 x 50.2, pins north
``u_tile3``     163.008, 0.384      MX           143.0 x 50.2, pins north
``u_acc``       8.064, 62.208       R0           260.0 x 108.5
``u_tile0``     8.064, 182.592      R0           143.0 x 50.2, pins south
``u_tile1``     163.008, 182.592    R0           143.0 x 50.2, pins south
queue files     299.646, 81.2 and   R0           8.36 x 33.6 each, pins west
                118.8
==============  ==================  ===========  ==============================

The west strip (x 0 to 8) holds the input pins at mid height and the input
and broadcast registers. The queue region east of the accumulator holds the
scheduler and the queue. The register port sits between tiles 2 and 3
(x 151 to 163) with its pins on the south edge. The channels between
partitions are 12 um at most. Partition origins lie on a 0.192 um grid, so
that partition pins land on the top's tracks.

The routed partitions are denser than their targets, because hold repair,
clock trees and timing repair add cells that synthesis does not count. The
areas measured on the ECO-stage databases of the run record "Every level
rebuilt from synthesis" are listed below, with the core each partition
needs at its utilization target.

=============  ==========  ==========  ========  ============  ============
Partition      Cells       SRAMs       Core      Utilization   Core at
               (um2)       (um2)       (um2)     routed        target (um2)
=============  ==========  ==========  ========  ============  ============
``xtile``      3,770.8     555.9       6,768.4   64.4%         8,012 (54%)
``xacc``       10,072.5    5,617.9     27,285.1  57.9%         34,110 (46%)
=============  ==========  ==========  ========  ============  ============

The proposed outline for RTL freeze keeps the arrangement above, with the
tiles' and the accumulator's edge margins, the 8 um west strip, the queue
region east of the accumulator and 12 um channels, and grows the die to a
4:3 rectangle in which every partition reaches its target. It was sized
from the larger areas of the run record "Hold cells, ECO and the top's
first route" (8,081 and 34,570 um2 of core at target), which both
partitions are now under. That gives a die of 346.8 x 260.1 um (0.090
mm2, against 0.076 mm2 now), tiles of 157.4 x 54.0 um and an accumulator
of 288.7 x 122.5 um. The top's own share was not sized from a final
database, since the top is not signed off.

4.2 Partitions
--------------

In the accumulator the eight banks stand in one row across its middle, four
each side of a 24 um crossbar, the western four mirrored so that every pin
edge faces the crossbar. Each bank's pipeline sits in the gap on its pin
side. The update ports of tiles 0 and 1 are on the north edge and those of
tiles 2 and 3 on the south edge, each under its tile's update pins. The
record ports face the queue region on the east edge, in bank order from the
south. The farthest bank is about 110 um from the crossbar, which the
crossbar output register and the bank input register cover in two cycles.

In a tile the two block-buffer register files stand side by side and the
table beside them. The signal pins are on the edge that faces the
accumulator. Pins are placed on tracks clear of the power straps.

Every SRAM has a 2 um keep-out. Routing layers are M1 to M5 in the tiles,
M1 to M6 in the accumulator and M1 to M7 at the top, with M8 and M9 for
power.

5 Power grid
============

The grid is designed for 2.1 W/mm2: 46 mW of SRAMs at the requirement's
estimates (3 mW a bank, 2 mW a block-buffer file, 2 mW a queue file, 0.5 mW
a table) and about 55 mW of logic over the first plan's 0.057 mm2. The 3%
static drop is shared as 2% for the top and 1% inside each partition,
because the drops add. The partitions carry M5 straps (tiles) or M5 and M6
straps (accumulator) over rows and SRAMs. The top grid is on M8 and M9, fed
at rows of points along each M9 strap under the chip's bumps.

6 Test
======

Every flip-flop is a scan flip-flop. The flow swaps each flip-flop for the
kit's scan flip-flop after the floorplan and stitches the chains by location
after global placement. The scan flip-flop has only an inverted output, so
the chains invert. Clock gates are ICG cells whose test enable is
``scan_en``. ``scan_en`` is held at 0 in functional mode and at 1 in shift
mode by case analysis, and it is the only partition port besides ``clk``
that is not registered. The tester changes ``scan_en`` only while the test
clock is held, at least one shift period (10 ns) after the last edge and
before the next, so the enable has no full-speed timing. The scan ports of
the tiles' chains sit beside the tiles, because the scan links are timed at
full speed in functional mode as well. Chain 0 is on the north edge between
tiles 0 and 1, chain 2 on the south edge between tiles 2 and 3, and chains
1 and 3 on the east edge in the channels of tiles 1 and 3. Chains 4 to 6
and ``scan_en`` enter on the west edge above the corner, and chain 7 lies
with the register port. The chains are listed below.

=======  ===========  ========  ========================================
Chain    Clock        Level     Flip-flops
=======  ===========  ========  ========================================
0 to 3   ``clk``      tile t    all of tile t
4, 5     ``clk``      xacc      half of the accumulator each
6        ``clk``      xeng      the top's ``clk`` domain
7        ``rclk``     xeng      the top's ``rclk`` domain
=======  ===========  ========  ========================================

7 Verification
==============

The Python reference model maps vectors, tables and commands to records
(interface sections 4 and 5), checks the baseline cover, and holds a
cycle-level rate model of the data path with the stated buffer sizes. Two
Murphi models check the update and record protocol (ownership of record
slots, loss, duplication, order and deadlock) and the bank pipeline (the
gap rule, the single bypass, the single SRAM port).

The self-checking top-level testbench is written from the interface
document. Its runs are listed below.

==================  ========================================================
Run                 Purpose
==================  ========================================================
``workload``        sustained stream of all baselines; prints
                    ``FIGURE cycles_per_vector`` over frames 1 to 4
``rollover``        every baseline dumps on channel 0
``backpressure``    random valid and ready, long ``vis_ready`` stalls, a
                    flush requested while the input is held, and first
                    updates that wait for a record slot in bank 7
``bank_conflict``   a table that breaks the bank rule; one crowded table
                    loaded under three bank mappings, and under four tile
                    rotations, must give the same input timing and
                    ``UPDATE_STALLS`` each time
``flush``           flushes in the first and in later periods, in mid-frame
                    and after a frame's last block; slots disabled while
                    their periods are open return nothing
``core_reset``      core reset alone in mid-traffic and during an access
``port_reset``      register-port reset alone in mid-access
``registers``       register map, refused writes, tables of all tiles
``cadence``         merges 0 to 4 with cadences 1 to 4, BASE_FRAMES 1 and 2
``pause``           ENABLE cleared and set in mid-frame
``sof_error``       misplaced ``in_sof``
``changes``         a table run after another table and a flush, BASE or
                    MERGE changed between frames, CADENCE changed between
                    frames, a slot moved while the flush walk reaches it,
                    the output queue filled one record at a time with
                    ``vis_ready`` low, and a table run through stretches
                    of ``vis_ready`` low
==================  ========================================================

The project's own checks cover what sign-off does not measure. They are
listed below, each with the target that it reports. Every one of them fails
on a missing input, and each was seen to fail on a bad input.

=========================  ===================================================
Check                      Target
=========================  ===================================================
``make check-reset-x``     no control output unknown after reset (Icarus,
                           four-state)
``make scan-shift``        every chain of every level shifts a pattern from
                           ``scan_in`` to ``scan_out`` in its length (netlist
                           simulation with the kit's cell functions)
``make update-latency``    at most 6 cycles from the accumulator's update port
                           register to the bank write, per bank, on the RTL
                           and on the accumulator's netlist
``make flat-timing``       setup and hold in both modes at SS and FF over the
                           top's and the partitions' netlists with their
                           extracted parasitics
``make clock-insertion``   insertion delay at most 595 ps and skew at most
                           100 ps to every flip-flop and SRAM clock pin
``make design-targets``    SLVT share, utilization, channel widths
``make <level>-check-``    floorplan and scan settings of a placed level
``floorplan``
``make model-check``       the reference model's self-checks
=========================  ===================================================

The bench's ``bank_conflict`` check rests on a property rather than a
stated figure. The order in which a tile issues its updates shows at the
ports only as timing, and the specification fixes no timing for it, but
nothing in the bank rule names a bank, so a table moved whole to other banks
must run exactly as before, and so must tile tables rotated between the
tiles. Some RTL changes that sign-off's mutant checks draw cannot be seen
at any port. In the tile they are the prepare sequencer's start and age
rules, which matter only when a result group waits while another is
prepared (the pass timing never allows it), a block-buffer read enable held
high (it changes only reads whose samples are marked invalid), a lost reset
of buffer half 0's full flag (it clears by the second reset edge), and walk
registers that reload the values they hold. Elsewhere one only makes a
table access acknowledge later, which the interface leaves open, one
rewrites a queue pair's age relation with the value it would take anyway,
and one removes a reset from a crossbar valid that the cleared queues hold
low until the reset ends. Two more flip PERIOD bits 9 and 14, which a
record reaches only after 1.05 M and 33.5 M cycles, beyond the bench's
runs. The testbench notes give the reasoning for each.

The rated input is not held exactly on every table that keeps the bank
rule. A probe outside the bench fills every slot (cadence 1) and gives the
banks 20 baselines each in slot-major order, starting a given number of
places into bank 0. On the RTL, over frames 1 to 4, merges 2, 3 and 4 at
offsets 0 to 19 (60 tables; merge 1 finds no placement) took 2.000 cycles
per vector on 27 tables, 2.001 on 24 and 2.002 on 9, where the reference
model's rate model gives 2.000. These tables are the testbench's
``rate_probe`` run, which is not one of sign-off's runs, because those must
pass with no mutant on. ``make rate-probe`` runs it at merge 4 and offsets
4, 6 and 16 outside CI: it fails at offset 4 (2.001) and passes at 6 and 16
(2.000). The shortfall is open.

8 Rates and buffer sizes
========================

The rate model of the reference model sets the sizes below. Its figures come
from ``python3 model/xeng_model.py check``.

=============================  ======  ====================================
Buffer                         Size    Reason
=============================  ======  ====================================
tile result buffer             2 x 17  two passes; peak 27 in the model
update receive queue           8       four words in flight, and room to
                                       pass a busy bank
record buffer per bank         12      rollover burst of about 17 records
                                       a bank while the scheduler takes one
                                       a cycle from eight banks
record receive queue           4       four words in flight
output queue                   128     ``vis_ready`` stalls
=============================  ======  ====================================

With these sizes and at most 20 updates per bank and block, every table
that the model's search produced runs at 2.000 cycles per vector, the
rollover table included.

9 Known limitations
===================

* The requirement asks for the full rate for any table whose dumps average
  at most one record a cycle. No fixed map of bins to banks can carry every
  such table, so the rate is kept only for tables that keep the bank rule
  of interface section 5.3. Other tables give correct records more slowly.
* The scheduler writes one record a cycle, which equals the output rate, so
  the output queue fills only while ``vis_ready`` is low. A rollover burst
  waits in the record buffers instead.
* The slice is about 138,000 cells against the requirement's 110,000
  (section 2).
