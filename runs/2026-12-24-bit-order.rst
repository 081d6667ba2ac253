..
   ============================================================================
   2026-12-24-bit-order.rst : every level rebuilt with buses in bit order
   ============================================================================

===============================================================
Run record: every level rebuilt from an empty build folder
===============================================================

1 What was run
==============

The build folder was replaced by an empty one on a clean checkout of
commit 63f03c9, and ``make -j2 signoff`` was started. Synthesis of all
three levels gave the signed-off builds' netlists byte for byte (md5), but
the tile's floorplan did not: its pins stood elsewhere (section 2.1). That
run was stopped in the partitions' tree stages.

After the fix of section 2.1 (commit 70b259c), every level was built again
in the same folder from its floorplan, with the synthesis of the first
attempt, by ``make xtile-gds xtile-views`` and ``make xacc-gds
xacc-views`` side by side, then ``make xeng-gds``: 4 threads a stage, 8
for detailed routing and the ECO stages, 14 for the accumulator's
detailed routing. These are the targets that ``make signoff`` builds.
``signoff run signoff/LEVEL.toml --record`` then ran on the tile
(``-j 4``) and the accumulator (``-j 6``, and ``-j 4`` a second time) as
soon as each was built. The top's build stopped in its routed ECO stage
(section 3.3) and was not signed off. The project's own checks that need
only the partitions ran on them (section 5).

2 Findings and fixes
====================

2.1 Pin order followed the heap
-------------------------------

``bus_ports`` (``flow/common.tcl``) sorted the port objects that
``get_ports`` returns with ``lsort -dictionary``. Those objects are
handles whose text is a memory address, so a bus came out in the order of
its ports in memory, not in bit order. Along the tile's south edge the
signed-off build has ``bc_data[123]``, ``[124]``, ``[62]``, ``[63]``,
``[93]`` and so on; the clean checkout's floorplan put ``bc_data[31]``,
``[32]``, ``[24]``, ``[25]``, ``[79]`` at the same places. The addresses
depend on what the process has allocated before, which differed between
the two build folders, so the floorplan and every stage after it
differed: the tile's global placement read 21,965 cells against 21,992.
The top's floorplan sorted its two queue register files the same way.

``sort_by_name`` now orders objects by their names in dictionary order
(``data[2]`` before ``data[10]``), and both places use it. The tile's
floorplan then puts ``up_data[0]`` to ``up_data[17]`` in order along its
south edge.

This is a likely cause of the different placement figures of the stopped
second build of the top (``runs/2026-12-24-top-tree.rst``, section 2.5);
that build's databases were not kept, so it was not confirmed there.

2.2 Floorplan check
-------------------

``scripts/check_floorplan.tcl`` now fails when the pins of a bus, on any
edge and layer that it uses, do not move one way along the edge when
taken by index. On the signed-off tile's floorplan it fails (5 bus
groups out of bit order, such as ``bc_data`` on the south edge, M5); on
the rebuild's floorplans it passes (5 buses in the tile, 14 in the
accumulator, 7 at the top).

2.3 Clock latency by level
--------------------------

``scripts/clock_insertion.tcl`` now also lists each partition's sinks and
the latency at the cells behind each partition's clock port. On the
signed-off build of 63f03c9 at SS:

==========  ==============  ======  =========================
Level       Clock port      Sinks   Sinks' latency (ps)
            latency (ps)            min / mean / max
==========  ==============  ======  =========================
top         --              4,887   887.1 / 929.6 / 1,008.4
u_acc       512.6           15,475  857.8 / 924.7 / 984.8
u_tile0     534.2           4,092   897.1 / 920.2 / 948.3
u_tile1     496.3           4,092   859.1 / 882.2 / 910.3
u_tile2     555.4           4,092   922.6 / 945.8 / 974.0
u_tile3     535.8           4,092   901.5 / 924.6 / 952.8
==========  ==============  ======  =========================

The top takes about 500 ps to bring the clock to the partitions' ports,
twice the 250 ps that the specification (section 3.2, Clock distribution)
budgets for the trunk, and the partitions add 345 to 470 ps against its
310 ps. The top's own registers are balanced to the
partitions' sinks, so they come as late.

3 The rebuild
=============

3.1 The tile
------------

Synthesis gave the signed-off netlist (22,300 cells). The figures of the
flow's stage reports, rebuild against the signed-off build of 63f03c9:

=========================================  ==========  ==========
Stage figure                               Rebuild     Signed-off
=========================================  ==========  ==========
Global place, setup at SS (ps)             -62.8 (a)   --
Detailed place, setup at SS (ps)           +27.8       +21.6
Tree, setup at SS (ps)                     +43.6       +26.4
Global route, setup at SS / hold at FF     +21.9 /     +23.6 /
(ps)                                       +10.0       +9.8
Route, DRC                                 0           0
Threshold-swap ECO, setup at SS / hold     +13.9 /     +35.0 /
at FF on the flow's extraction (ps)        +3.9        +4.5
Cells at global route                      26,058      26,283
Clock latency at SS after the ECO (ps)     327.7 to    346.6 to
                                           386.1       395.7
=========================================  ==========  ==========

(a) the first attempt's figure, with pins in handle order.

The tile went from floorplan to views in 26 minutes.
``signoff run signoff/xtile.toml -j 4 --record``: **SIGNOFF PASS xtile,
28 passed** (not applicable: frozen, antenna, rebuilt, levels, faults,
record), in 20 minutes. Setup +12.5 ps at SS (``bc_data[84]`` into its
input register), hold +3.9 ps, port skew 30.9 ps at SS against 47.05 ps,
clock slew 33.6 ps at TT, static drop 0.40% with 26.2 mW, DRC and LVS
pass, mutants 28 of 30 and 17 of 20 in control logic. Wire length fell
from 148,066 to 145,614 um.

3.2 The accumulator
-------------------

=========================================  ==========  ==========
Stage figure                               Rebuild     Signed-off
=========================================  ==========  ==========
Global place, setup at SS (ps)             -151.6      -335.7
Detailed place, setup at SS (ps)           +10.8       +6.1
Tree, hold at FF (ps)                      -45.3       -72.9
Tree, clock spread at SS (ps)              74.2        119.0
Global route, setup at SS / hold at FF     -4.9 /      -23.6 /
(ps)                                       +8.2        -41.3
Route, setup at SS / hold at FF (ps)       -6.6 /      -15.8 /
                                           +2.3        -45.1
Route, DRC                                 0           0
Final stage, setup at SS / hold at FF      +13.4 /     -10.1 /
(ps)                                       -12.9       -32.1
Cells at global route                      60,162      60,905
=========================================  ==========  ==========

The final stage's figures come from one session with both corners
loaded; sign-off reads each corner alone and read the signed-off build
at +7.1 and +0.19 ps. Detailed routing took 90 minutes at 14 threads,
and the accumulator went from floorplan to views in 3 hours 17 minutes.

``signoff run signoff/xacc.toml -j 6 --record``: **SIGNOFF FAIL xacc, 26
passed, failed slack and clocks.**

* hold/func/FF and hold/shift/FF: -12.9 ps from
  ``g_bank[2].u_bank.in_meta[16]`` into the scan input of
  ``g_bank[2].u_bank.u_record.header_pointer[2]``; 25 of 31,798
  endpoints miss, by 102.8 ps in all. The path already holds six HB1xp67.
  Its capture clock arrives at 320.9 ps at FF against 202.4 ps at the
  launching register: the capture register hangs on
  ``clkbuf_leaf_44_net9555_regs``, which takes 92.6 ps, at the far end of
  ``clknet_2_2_0_net9555_regs``. That branch net of the free tree (the
  ungated registers behind the chain of delay buffers) carries 62.6 fF to
  13 leaf buffers spread over 91 x 81 um.
* port_skew/func at SS, TT and FF: 68.35 ps at SS against 47.05 ps, 4 of
  1,062 port registers over, all ``g_bank[3].u_bank.u_record.ready_copy``
  on ``clkbuf_leaf_46_net9555_regs`` off the same branch net (454.5 ps
  against a mean of 386.1 ps).

Setup passes at +13.35 ps at SS; DRC, LVS, IR, gate simulation and the rest
pass. The two items stand in ``signoff/pending`` with these reasons. The
tree stage gives a tree's wires repeaters only where the level sets
``cts_max_wire_length``, which the top sets (60 um) and the accumulator
does not; setting it there, and rebuilding from the tree stage, is the
next step and was not run.

3.3 The top
-----------

Synthesis gave the signed-off netlist. The top started on the
partitions' new views and went from floorplan to global route in 11
minutes (the signed-off build took 45 minutes in global route alone):

=========================================  ==========  ==========
Stage figure                               Rebuild     Signed-off
=========================================  ==========  ==========
Detailed place, setup at SS (ps)           +70.9       +68.1
Tree, spread before the leaf balance       154.0       247.0
at SS (ps)
Tree, balance buffers                      231         412
Global route, setup at SS / hold at FF     +25.0 /     +11.3 /
(ps)                                       +8.2        +6.8
Route, setup at SS / hold at FF (ps),      +24.9 /     +11.7 /
DRC                                        +8.1, 0     +6.7, 0
Threshold-swap ECO, setup at SS / hold     +17.5 /     +17.5 /
at FF on the flow's extraction (ps)        -4.6        -15.5
Cells at global route                      21,829      22,266
Clock latency at SS after the ECO, the     152.4 to    166.2 to
partitions' clock pins included (ps)       787.9       947.8
=========================================  ==========  ==========

The routed ECO stage added 2 slew buffers, 155 hold cells, 4 port cells
and 11 cells on paths from the partitions' outputs (172 cells, 341 nets
rerouted). Its first router run stopped in the first pass with DRT-1231
on the scan-enable pin of ``g_receive[2].u_queue.g_entry[0].entry[73]``,
a pin whose cell the stage had not moved. As written then, the stage
took the wires off that pin's net (the scan enable, across the whole
die) and ran the router again, which ended with 197 violations (110
shorts, 60 end-of-line keep-outs, 16 spacing) spread over the die, and
the stage saved its database and went on to the final stage and the
GDS. That result was not signed off.

The stage now takes the wires off every signal and clock net after
DRT-1231 and routes them all again on the global route's guides (a
second stop ends the stage), and it fails when violations are left
(commit 164600f). Make then ran the stage again from the
threshold-swap ECO's database.

The second run of the stage stopped the same way on the same pin. All
22,750 signal and clock nets lost their wires, and the router's second
run went 7,566, 1,664, 1,295, 232, 199 and then 197 violations in every
pass to the end: the same count as the first attempt's. 59 of the 197
lie on the nets of the stage's two slew buffers (``eco_slew_net11925``
43, ``eco_slew_net11924`` 16, many along M2 in the north channel at
y = 171.1 um), 26 on ``net2706``. The stage stopped with "detailed
routing left 197 violations", and make stopped with it. The cause was
not found, and no other change was tried. One lead, read from the
stage's log and not tested: the stage puts each slew buffer halfway
between the net's driver and its loads, and both points, (233.8, 117.7)
on ``net2706`` and (47.4, 116.4) on ``net11459``, lie inside the
accumulator's outline (y from 62.6 to 170.6 um), so the legaliser had to
take them out of the block; the violations on their nets lie just north
of the accumulator's edge.

4 Sign-off
==========

* xtile: **SIGNOFF PASS, 28 passed** (section 3.1), recorded.
* xacc: **SIGNOFF FAIL, 26 passed, failed slack and clocks** (section
  3.2), recorded. With the two items written into ``signoff/pending``,
  ``signoff run signoff/xacc.toml -j 4 --record`` again: **SIGNOFF OPEN
  xacc, 26 passed, open slack and clocks**, the same figures (setup
  +13.35 ps, hold -12.9 ps, port skew 68.35 ps, IR 0.16% with 55.3 mW,
  mutants 27 of 30 and 19 of 20 in control logic). This is the recorded
  run in ``runs/signoff.csv``.
* xeng: not run on the rebuild. ``signoff run signoff/xeng.toml --only
  levels`` reads the accumulator's run as OPEN ("listed at the block's
  level"), so the top can at best be open until the accumulator passes.

5 Own checks
============

On the rebuilt partitions: ``make check-reset-x`` passed; ``make
update-latency`` passed (worst 6 cycles on the RTL and on the
accumulator's final netlist); ``make scan-shift SCAN_LEVELS="xtile
xacc"`` passed (the tile's 4,087 flops; the accumulator's 2 chains,
30,934 bits). ``make flat-timing``, ``make clock-insertion``, ``make
design-targets`` and the top's scan shift need the top's final files and
were not run. ``make ci`` passed 12 of 12 in a clean clone with an empty
HOME at 2066a9b, at 164600f and at 0f4e684.

6 Open
======

* The top on the rebuilt partitions: its routed ECO stage stops with 197
  violations (section 3.3).
* The accumulator's two sign-off items (section 3.2), with repeaters on
  its tree wires as the next step; the top follows any change to the
  accumulator's views.
* Clock insertion and skew, the partitions' utilization, the rate probe
  and the two surviving mutants stand as before.
