..
   ============================================================================
   2026-12-23-signoff.rst : partitions through sign-off, top on routed views
   ============================================================================

======================================
Run record: sign-off of the partitions
======================================

1 What was run
==============

Both partitions were built again from their floorplans with ``make
xtile-route`` and ``make xacc-route``, then the ECO, final, GDS and view
stages, at 4 threads a stage and 8 for detailed routing and the ECO. Each
was then run through ``signoff run signoff/LEVEL.toml --record``. The top
was taken through its stages on the new views. Figures below name the
stage report or sign-off run that gave them.

2 Findings and fixes
====================

2.1 Assertions before the first reset
-------------------------------------

Sign-off's gate-level runs start from random flop values and from all ones.
Every run failed at the first clock edge, on the register port's
``table_answer_one_hot``. The design's assertions are disabled while the
synchronized core reset is low, but that reset is made by flops without a
reset of their own, so it reads high with random state behind it until the
external reset has passed the synchronizer::

  synth/test=workload fail fails from seed1, seed2, seed3, ones:
    Assertion failed in xeng_tb.dut.u_registers.table_answer_one_hot

The testbench now holds the assertions off from time zero until the first
core reset has been low for eight edges. Gating them at four edges cleared
the random starts but not the all-ones start, in which a tile's
``load_reserved`` fired at 3.0 ns: the core reset reaches a tile through the
synchronizer, the top's partition reset register and the tile's own, four
edges in all. With eight, the RTL workload and ``core_reset`` runs pass from
zeros, ones and a random start, and the top's bench passes 15 of 15 runs.

2.2 M7 over the accumulator
---------------------------

After the top's tree, clock branches between the north and south channels
took 350 ps on one net. The global route of that net ran west to the strip,
up the strip and back along the north channel on M4 and M5::

  net3606  wire3609 (108.6, 60.2) -> clkbuf_0_net3604 (152.2, 172.8)
  guides   M4 x 5.7..152.8, M5 x 5.7..152.8, no M7

No net of the top had a guide over the accumulator on any layer. The
accumulator's abstract blocks M1 to M6, and the global router closes a
layer that lies between a macro's blocked layers and the top of its own
range, which M7 was. With the range extended to M8 and no capacity on M8,
229 nets crossed the accumulator on M7 and none used M8. The top's global
route stage now does this; detailed routing stops at M7.

=========================  ==============  ==============
xeng, global route,        M7 closed       M7 open over
interim views                              the accumulator
=========================  ==============  ==============
Setup WNS at SS            -276.5 ps       -31.1 ps
Hold WNS at FF             -270.6 ps       +8.2 ps
``u_acc/clk`` at SS        694 ps          316 ps
Flop clock latency, SS     699 to 1,164    664 to 800
                           ps              ps
=========================  ==============  ==============

2.3 Setup margin of the partitions
----------------------------------

The accumulator's first route read -40.1 ps at sign-off where its global
route had read about 0. Both partitions now repair to a 45 ps setup margin
after the tree and after global route. The tile reached it (+44.9 ps at
global route, against +24.9 ps before). The accumulator did not: its worst
endpoints are clock-gate enables and register inputs behind a register
tree delayed by a chain of nine BUFx12 to meet its clock-gate branches,
and it ended global route at -3.7 ps setup and -9.2 ps hold at FF on one
input port register (``rec7_ready`` to ``ready_copy``), whose clock arrives
80 ps after the port registers' mean.

2.4 Hold round in the ECO stage
-------------------------------

The ECO stage now adds delay cells where extracted hold misses remain. It
locks every placed cell, repairs hold, legalizes the new cells alone,
destroys the wires of the nets that the new cells cut and routes again.

2.5 The tile's routing hotspot
------------------------------

The tile's detailed route spends most of its time on one corner. Every
violation left after five iterations lay within x 10 to 30 um and y 0 to
20 um, between the update pins and the result buffer::

  violations after iteration 5: 136, all in x 10..30 um, y 0..20 um
  Metal Spacing 54, Lef58EolKeepOut 29, Short 28, Lef58CutSpacingTable 13

That 400 um2 holds 314 um2 of cells (79%): 418 flops of the result buffer,
34 of its clock gates with 124 BUFx12 of their trees, 287 HB4xp67 hold cells
and 32 of the tile's pins. The hold cells sit on scan shift paths between
flops behind different clock gates, whose clocks differ by tens of ps at
FF, because the chain is stitched by position alone. Stitching the chain
branch by branch would remove most of them; it has not been tried.

2.6 Routing rules lost after extraction
---------------------------------------

The tile's route ended with no violation in 17 minutes once its tree's
nets had lost their non-default rules. Its full sign-off run then found
thousands of routing-rule and deck violations, and the accumulator's
second route, checked with ``--only routing``, the same::

  xtile  rules/Min_Area/M2 8634, rules/Corner_Spacing/M3 2157
         drc rule/V1.M2.EN.2 8442, rule/M3.S.6 849
  xacc   rules/Min_Area/M2 16229, rules/Corner_Spacing/M3 3603
  note: no wire has a patch: extract_parasitics drops them, so write the
        database and the DEF before it

The ECO stage extracted parasitics in the session that then saved its
database, which dropped every min-area patch of the router. The ECO stage
now extracts in a session of its own (``flow/extract.tcl``). Neither
partition has been rebuilt with it.

2.7 The hold round of the ECO
-----------------------------

A hold round with incremental routing (new cells only, every other cell
locked, wires of the cut nets destroyed) first stopped on global-route
congestion and, with congestion allowed, left 1,173 nets unconnected in
the tile. It was taken out again. The tile's extracted hold was -1.8 ps at
FF in the flow and +6.3 ps at sign-off.

3 Figures
=========

==========================  ===============  ===============  ===============
Figure                      xtile            xacc             xeng
==========================  ===============  ===============  ===============
Setup after global route    -9.1 ps          -3.7 ps          -9.5 ps
Hold after global route     -2.3 ps          -9.2 ps          -4.0 ps
Detailed route              0 left, 17 min   0 left, 2 h 24   not run
Setup, flow extraction      -5.6 ps          +4.4 ps          --
Hold, flow extraction       -1.8 ps          -19.6 ps         --
Setup at sign-off           -29.2 ps         not run          --
Hold at sign-off            +6.3 ps          not run          --
Clock latency at SS         352 to 398 ps    n/a              146 to 920 ps
Utilization                 64.5%            58.7%            --
==========================  ===============  ===============  ===============

The tile's full run (``signoff run signoff/xtile.toml --record``, about 15
minutes at 6 jobs) passed lock, design, bench, size, exceptions,
constrained, sdc and goals. Besides the routing and deck violations above
it failed setup (31 endpoints on broadcast inputs), the tile's mutant
score (25 of 30, 83.3%), and the ``registers`` gate-level run, which
expected zero from table slots never written while sign-off fills SRAMs
at power-up. The testbench now skips those slots. Its hold, IR, power,
equivalence and crossing checks failed only on stale pending rows.

Two builds of the tile from the same netlist and stage scripts, differing
only in a setting that no placement stage reads, gave 22,002 and 22,006
cells after global placement and setup after the tree of +47.2 and
-8.1 ps, so a single build's slack is not repeatable to better than tens
of ps.

4 Not run
=========

The accumulator's second route was checked for routing rules only. Its
stages after detailed routing were run by their scripts directly, because
the global-route stage had changed after its route began. The top was
taken through global route on the routed partitions' views, but not
routed. No partition was rebuilt after the ECO stage's extraction fix.
Flat timing, clock insertion, scan shift at the top and ``make signoff``
were not run.
