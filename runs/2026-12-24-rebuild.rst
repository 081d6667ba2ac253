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

2.4 Hold swaps on the clock tree
--------------------------------

The ECO stage's hold swaps took every driver on a timing path's pins, and
those pins run from the endpoint back through the launching register to
the clock source. Tree buffers were swapped to a slower threshold, which
gains the endpoint hold and takes it from every register on the branch.
On the accumulator the endpoints under 0 ps grew from 119 to over 500 in
one round, and on the top (on the views below) from 35 to over 500 in four
rounds, ending at -72.5 ps at SS and -24.1 ps at FF. The list now stops at
the launching register, macro or input port; the rounds then held at 107
(accumulator) and 35 (top) endpoints, most of them scan-enable paths that
sign-off's modes hold constant. The same stage had also stopped once with
a segmentation fault, because the input-port search freed the paths of
the search before it; each search is now read out at once.

2.5 The accumulator
-------------------

========================  ==============  ==============  ==============
Accumulator               Clock tree      Global route    ECO (routed,
                                                          extracted)
========================  ==============  ==============  ==============
Setup at SS               +2.5 ps         -23.6 ps        -28.5 ps
Hold at FF                -72.9 ps        -41.3 ps        -35.6 ps
Clock latency at SS       393 to 512 ps   369 to 505 ps   329 to 488 ps
Cells                     --              --              60,905
Utilization               56.9%           57.9%           57.9%
========================  ==============  ==============  ==============

Detailed routing took 8 iterations to 0 violations (28,036 after the
first) in 102 minutes at 14 threads, with a peak of 27 GB. The flow's
hold figures include the scan-enable paths, which the flow leaves free and
sign-off holds constant. ``signoff run signoff/xacc.toml -j 6 --record``
passed 26 items and left slack and clocks open:

* setup -22.9 ps at SS on 72 endpoints, the update ports' inputs into the
  queues. The worst, ``up1_data[24]`` into ``g_port[1].u_queue.candidate[49]``,
  has a hold cell at the input pin driving the 10 fF wire to the register
  (137 ps, 235 ps of slew);
* hold -10.6 ps at FF on 87 endpoints, bank pipeline registers into the
  SRAM address pins;
* port-register skew 73.7 ps at SS on 9 of 1,062 port registers (19 in
  the previous build), the latest bank 7's ``ready_copy``.

Clock slew, DRC, LVS, equivalence, gate-level simulation and IR (0.31% at
VDD, 0.24% at VSS) pass. The previous build of the accumulator read +6.2
ps of setup at sign-off, so the tree changes of this run cost setup on
the input paths, where hold repair now places its cells at the pins.

2.6 The top on views of the accumulator's global route
------------------------------------------------------

While the accumulator routed, the top was built on timing views written
from the accumulator's global-route database (placement parasitics, the
same abstract), with detailed routing and the ECO at 4 threads. Its
global route read +11.4 ps setup at SS and +9.9 ps hold at FF with no
overflow, with the M7 straps at 5.4 um, and its route ended with 0
violations. Its ECO, with the data-path fix, ended at -0.7 ps setup at SS
and -17.5 ps hold at FF (flow extraction). ``signoff run
signoff/xeng.toml -j 6`` without ``--record`` on it, with the
accumulator's final views and GDS, passed the static drop (0.84% at VDD,
0.70% at VSS, against 2.85% and 6.1% in the previous top run), LVS,
equivalence, crossings, electrical (slew included), placement, routing,
the deck's DRC and the rest that the stale pending rows name, met setup
(+21.4 ps at SS), and failed hold on the
receive queues from the accumulator's record ports (-32.2 ps at FF, 593
endpoints) and port-register skew (51.2 ps at SS on 118 of 369), both
from views whose clock arrival was not the routed accumulator's. Scan
shift on its netlist passed on all 8 chains (73,564 bits), after models
of the clock gate's L and SL flavours were added (repair had swapped one
clock gate to SL).

2.7 The top on the final views
------------------------------

The top was then built from its floorplan on the accumulator's final
views. Its tree read -174.5 ps setup at SS and -264.4 ps hold at SS,
where the trial's had read +14.4 and +10.1 ps. The broadcast stage's
clock gate ``u_broadcast.u_stage_gate.u_icg`` was placed at (151, 59) um,
mid-die, and the relocation moved the root buffer of its 130-register tree
to (5, 95) um, beside the registers in the west strip, so the ICGx2 drove
180 um of wire: 285 ps of slew and 121 ps at its output, 144 ps in the
root buffer. Relocation must keep a tree's root beside the gate that
drives it, or bring the gate along.

With the root buffer behind a clock gate left beside the gate (top only),
the top was built again from its floorplan on the final views. Its tree
read -14.4 ps setup at SS and -76.3 ps hold at FF before global route
(against -174.5 and -188.6 ps), and its global route +8.0 ps hold at FF,
+14.4 ps at SS and no overflow, with setup -47.8 ps at SS on the scan
output ``scan_out[2]`` (12 endpoints under the margin before repair,
-119.6 ps in all after). Clock latency at SS spans 147 to 824 ps. Its
detailed route was not started.

3 Results
=========

=========================  ===================  ===================  ===================
Level                      Setup at SS          Hold at FF           Run
=========================  ===================  ===================  ===================
xtile                      +32.4 ps             +4.5 ps              sign-off, recorded
xacc                       -22.9 ps             -10.6 ps             sign-off, recorded
xeng, accumulator's        +21.4 ps             -32.2 ps             sign-off, not
global-route views                                                   recorded
xeng, final views          -47.8 ps (flow)      +8.0 ps (flow)       global route
=========================  ===================  ===================  ===================

Scan shift passes on the tile's and the accumulator's final netlists and
on the top's netlist of its build on the accumulator's global-route views
(8 chains, 73,564 bits); ``make scan-shift-fault`` still catches a skipped
flop. ``make update-latency`` passes (6 cycles) on the RTL and on the
accumulator's final netlist, and ``make check-reset-x`` passes. ``make
ci`` in a clean clone with an empty HOME passed 12 of 12 at commits
ac0424f and 534e804.

4 Not run
=========

The top's detailed route, ECO, GDS and a recorded sign-off run on the
final views; flat timing, clock insertion and the design-targets check
(which read the top's final files); ``make signoff`` from a clean
checkout. The accumulator's database of its tree stage was
removed by a stopped make; its later stages and views are those of this
run.
