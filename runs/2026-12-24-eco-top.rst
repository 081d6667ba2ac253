..
   ============================================================================
   2026-12-24-eco-top.rst : the accumulator's ECO swaps and the top's tree
   ============================================================================

==================================================================
Run record: the accumulator's ECO swaps and the top's tree and pins
==================================================================

1 What was run
==============

The build of ``runs/2026-12-24-rebuild.rst`` was the starting point: the
tile signed off, the accumulator routed with two sign-off items open, the
top at global route on the accumulator's final views. The top was built
again from its floorplan with ``make -o`` on the partitions' final files,
so that the partitions were not rebuilt for the changes in the tree and
ECO scripts (the tile's settings leave both inert), and the accumulator
was taken again from its routed database (``make -o
build/xacc/5_2_route.odb``), so that only its ECO stage and what follows
ran. Stages ran at 4 threads, detailed routing and the ECO at 8.
Analyses of the top's global route and of the accumulator's routed
database ran in OpenROAD sessions of their own (placement estimate or the
flow's extraction, both corners loaded); analyses of the accumulator's
sign-off run read that run's per-register clock latencies.

2 Findings and fixes
====================

2.1 The top: a clock gate at the end of a long tree wire
--------------------------------------------------------

At global route on the final views the top missed setup at SS on the link
inputs into the broadcast stage's first skid registers (-42.6 ps on
``in_data[78]``), behind six hold cells each. The skid registers' clock
gate ``u_broadcast.g_skid[0].u_gate.u_icg`` stands on the west edge, at
(4.5, 88.0) um; the tree builder had clustered it with tile 0's clock pin,
so its branch ran up to (96, 173) um and back down, and the repeater that
the tree builder's own wire repair had added left 135 um of wire to the
gate: 192 ps of clock slew at SS. A branch whose delay is wire rather than
cells does not scale between corners as the rest of the tree does: the
gate's registers came 138 ps before the mean arrival at SS and 115 ps
after it at FF, so hold repair at FF put six cells on each link input and
setup at SS then failed.

The tree stage now runs ``repair_clock_nets -max_wire_length`` after its
own repairs where a level sets ``cts_max_wire_length``; the top sets 60 um
(the tree builder's default for BUFx12 was about 150 um). On the top's
placed tree that inserted 55 repeaters in 32 nets and took the gate's
clock slew from 105 to 26 ps (placement estimate); in the build, 42 and
44 repeaters. The accumulator, where a run of
``runs/2026-12-24-rebuild.rst`` with 50 um raised its mean latency by
29 ps, does not set it.

2.2 The top: scan pins beside their tiles
-----------------------------------------

The worst path at the same global route was tile 2's ``scan_out`` to its
port (-47.8 ps at SS). The southern tiles are mirrored, so their scan pins
stand on their north edge at their east end; tile 2's pair was on the west
edge, 183 um of wire away. Every tile's scan pair now stands beside its
tile's pins: tiles 0 and 2 in the gap between the western and eastern
tiles (top and bottom edge), tiles 1 and 3 on the east edge in their
channels.

With both changes, on the accumulator's views of the rebuild run, the
top's global route read +10.5 ps setup at SS, +20.4 ps hold at SS and
+8.4 ps at FF, with no overflow (against -47.8, +14.4 and +8.0 ps), and
its detailed route ended with 0 violations.

2.3 The accumulator: a late free branch
---------------------------------------

Sign-off's per-register latencies of the rebuild run (SS) showed the
cause of the port-register skew: the free branch of the tree, 471 sinks
(the ungated registers and the eight SRAMs) behind a chain of ten delay
buffers, averaged 433 ps against 391 ps for the rest, and all 92 sinks
more than 47 ps after the mean (392.5 ps), the nine port registers among
them, were on it. At FF it was 264 against 238 ps.

The ECO stage now sources a level's own script, ``flow/LEVEL/eco.tcl``,
after its slew swaps and before its hold swaps. The accumulator's finds
each tree buffer whose sinks lie on average more than 30 ps after the
mean of all sinks at SS, and swaps its top buffer, the chain above it
that drives its sinks alone and the chain below it of single loads to
SLVT, from the root down, until the branch's mean is within 5 ps of the
tree's. A swap stays only if the worst setup slack does not fall below
its value before the swap or below 0. A first try that also required the
total negative slack not to grow by 1 ps stopped after six of the free
branch's twelve buffers (+23.6 ps); without it, the free branch ended at
+4.9 ps, and six smaller branches moved by 4 to 10 ps each.

2.4 The accumulator: setup by swaps
-----------------------------------

The cells of a path that misses setup take the SLVT flavour, the cell
next to the endpoint first; a swap stays only if the endpoint gains setup
and keeps its hold slack above the common ECO's hold target (15 ps on
paths from inputs, 2 ps elsewhere). Input paths are worked on up to
25 ps, since the flow read 15 input endpoints under 0 ps where sign-off
read 72, and the others up to 8 ps. In the first ECO run it made 66
swaps and left 3 input endpoints under 25 ps and none under 8 ps.

2.5 The accumulator's first ECO run at sign-off
-----------------------------------------------

``signoff run signoff/xacc.toml -j 6 --record`` on that ECO:

* setup passed at every corner (+7.1 ps at SS, ``up1_valid`` into a port
  clock gate's enable), where the rebuild run read -22.9 ps on 72
  endpoints;
* port-register skew passed at every corner, where it read 73.7 ps on 9
  of 1,062 port registers; ``clocks`` failed only on the stale pending
  row, which was removed;
* hold at FF failed by 1.6 ps on 3 endpoints (2.6 ps in all): two
  address pins of bank 0's SRAM and ``up2_data[30]`` into
  ``g_port[2].u_queue.candidate[55]`` (-0.45 ps), where the rebuild run
  read -10.6 ps on 87 endpoints.

Every other item passed.

2.6 The accumulator's hold at FF
--------------------------------

Six ECO runs were made from the routed database; the sixth is the one
kept.

* The second run held every input path to 25 ps of hold from the start
  and added hold swaps on the paths into the SRAMs' input pins (up to
  8 ps, data-path cells only). The setup swaps were then refused on 35
  input endpoints (-22.3 ps at SS in the flow), and the SRAM step made 7
  swaps and left 45 of 49 pins under 8 ps. It was stopped.
* The third run raised only the common hold swaps' targets for input
  paths (25 ps of hold, 25 ps of setup kept on the endpoint) and let the
  SRAM step swap the launching register too. It ended at -22.3 ps of
  setup at SS in the flow, on ``up1_valid`` into its port clock gate: the
  common hold swaps guard the endpoint that they work on and the level's
  worst slack against the floor set before any swap (-28.5 ps), and
  slowed an input buffer that this path shares with a hold path. It was
  stopped.
* The level's hold steps now guard every path through a swapped cell: a
  swap stays only if the worst setup slack through each of the cell's
  pins stays at its value before the swap or at the step's setup target,
  whichever is less. Paths from the inputs get a hold step of their own
  up to 25 ps (setup kept at 25 ps); the common hold swaps keep their
  targets. In the fourth run, which swapped registers before the common
  hold swaps, the session's worst setup read -1,201.4 ps after the level's
  steps, where a fresh session on its database read +9.8 ps, and the
  common hold swaps, which stop on that figure, made none. The register
  swaps now come after the common hold swaps (``level_eco_after_hold``).
* The fifth run made 18 branch swaps, 66 setup swaps, 217 port-hold
  swaps, 5 common hold swaps and 54 SRAM-pin swaps, and left 2 SRAM pins
  under 8 ps in the flow; the flow's final report read -10.1 ps setup at
  SS and -32.1 ps hold at FF, both on scan-enable paths, which the flow
  leaves free and sign-off holds constant. Its sign-off run (recorded,
  then stopped after its timing items once the sixth run was made) passed
  setup (+7.1 ps at SS) and the SRAM pins, and missed hold at FF on one
  endpoint: ``up2_data[30]`` into ``g_port[2].u_queue.candidate[55]`` at
  -0.45 ps, as in the first run. Its three cells were all RVT, so no swap
  was left on its data path; the flow read it at +1.95 ps, its port
  reference register (chosen when the SDC is read, before the extracted
  parasitics are) being another than sign-off's.

2.7 A leaf buffer for a port path
---------------------------------

In a session of sign-off's FF corner on the fifth run's database, the
SLVT flavour of that register's leaf buffer,
``clkbuf_3_1__f_g_port[2].u_queue.port_clk``, took the endpoint to
+1.20 ps and left the corner's worst hold at +0.19 ps (another endpoint,
at that figure before too); the SS corner's worst setup stayed +7.1 ps.
The level's ECO now takes, for each input endpoint under 5 ps of hold in
the flow, the leaf buffer that clocks its register, and keeps its SLVT
flavour only if the endpoint gains hold and every register on the leaf
keeps the hold of the paths that it launches and the setup of its data
pin at their values before, or at the common targets (2 and 8 ps). The
sixth run made that one swap (+1.22 to +2.88 ps in the flow). After it,
the session read -1,260.7 ps of worst setup, where the final stage's
fresh session read +9.8 ps, and the common hold swaps again made none.
The fifth run, with the same register swaps after the common hold swaps,
did not read such a figure; the cause inside the timer was not found.
The final stage and sign-off time each database afresh.

2.8 The top on the final views
------------------------------

The top was built from its floorplan on the sixth run's views, with the
tree repeaters and the scan pins of 2.1 and 2.2. Its global route read
-0.1 ps setup at SS, +16.4 ps hold at SS and +7.8 ps at FF, with no
overflow (44 tree repeaters); its detailed route ended with 0 violations,
and its final report read +10.3 ps setup at SS and -14.2 ps hold at FF.
``signoff run signoff/xeng.toml -j 8 --record`` on it passed LVS,
equivalence, gate-level simulation, crossings, placement, routing,
antenna, grid, power and the rest that the pending rows of the earlier
runs named (those rows were removed), and left four items open:

* slack: setup -15.4 ps at SS on 36 endpoints, ``vis_ready`` into the
  output registers' data pins, where one BUFx4f drives 64 loads and the
  OA211 after it takes 126 ps (the flow's worst was +10.3 ps); hold -14.2 ps at
  FF on 13 endpoints and -2.0 ps at TT on 2, scan-in pins of the output
  and receive queues' pointer registers on the tree's free branch,
  launched from data registers on gated branches. Their data paths hold
  RVT hold cells only, so the ECO's swaps had nothing left. The top's
  tree now carries SLVT wire repeaters of mixed sizes, from
  ``repair_clock_nets``, on both kinds of branch, beside its LVT BUFx12;
* clocks: port-register skew 57.2 ps at SS on 1 of 369 port registers,
  ``u_broadcast.skid_write_pointer``, 57 ps before the mean of 749.8 ps;
* electrical: signal slew 362.9 ps at SS on
  ``u_broadcast.bc_data[455]/D`` and 330.3 ps on the input of the
  repeater that drives it (limit 320 ps);
* ir: static drop 2.10% at VDD (limit 2%), 14.7 mV over the accumulator,
  with 183 mW in all; the build on the accumulator's global-route views
  read 0.84% with 127 mW.

The rows of ``signoff/pending`` that this run found passing (DRC, LVS,
levels, record and the rest) were removed and the four open items written
with their causes, and the run was repeated with ``--record``: SIGNOFF
OPEN, 25 items pass, ir, slack, clocks and electrical open, with the same
figures. Its mutation item passed, and named two surviving mutants of the
control logic: ``rtl/xeng_registers.sv`` line 244 (bit 0 of the constant
in ``table_state <= TABLE_IDLE`` inverted) and ``rtl/xtile_results.sv``
line 143 (``!prepare_active`` stuck at 1). No test was added for them in
this run; both stand as listed weaknesses of the bench.

3 Results
=========

=========================  ===================  ===================  ===================
Level                      Setup at SS          Hold at FF           Run
=========================  ===================  ===================  ===================
xtile                      +32.4 ps             +4.5 ps              sign-off, recorded
                                                                     (rebuild run)
xacc                       +7.1 ps              +0.19 ps             sign-off, recorded,
                                                                     SIGNOFF PASS
xeng                       -15.4 ps             -14.2 ps             sign-off, recorded,
                                                                     SIGNOFF OPEN
=========================  ===================  ===================  ===================

The accumulator's sign-off: 28 items pass, among them port-register skew
(37.7 ps at SS, 41.5 ps at TT, 43.7 ps at FF against 47.05 ps), clock
slew (45.6 ps at TT), IR (0.31% at VDD, 0.24% at VSS), DRC, LVS,
equivalence and gate-level simulation.

The project's own checks on the final files of all three levels:

* ``make scan-shift`` passed on the accumulator (2 chains, 30,934 bits)
  and on the top (8 chains, 73,564 bits, the partitions included);
* ``make update-latency`` passed on the RTL and on the accumulator's
  final netlist (6 cycles on every bank);
* ``make design-targets`` failed on utilization, as before: xtile 63.9%
  and xacc 57.5% against 54% and 46%; SLVT 6.0%, 7.5% and 3.9% (6.3% on
  the slice) and the six channels (11.9 to 12.0 um against 12 um) pass;
* ``make clock-insertion`` failed: clk at SS 728.2 to 891.7 ps over
  36,730 sinks, skew 163.5 ps (FF: 447.7 to 573.3 ps, 125.6 ps), against
  595 and 100 ps; rclk passes (165.6 to 176.3 ps, 10.7 ps);
* ``make flat-timing`` failed in func mode: setup -36.8 ps at SS on 92
  endpoints and hold -14.2 ps at FF on 13, across the partitions'
  boundaries +34.9 ps and +1.8 ps; shift mode passed (hold +7.7 ps at
  FF).

4 Not run
=========

``make signoff`` from a clean checkout. ``make ci`` passed 12 of 12 in a
clean clone with an empty HOME at commit b17e0c7.
The partitions' tree stage script changed (the repeater step, which their
settings leave out), so their stage stamps no longer match; their builds
were not repeated for it. The tile was not rebuilt: its ECO script
changed only by the level hook, which it does not use.
