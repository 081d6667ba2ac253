..
   ============================================================================
   2026-12-24-top-tree.rst : the top's tree balance, margins and grid
   ============================================================================

=======================================================
Run record: the top's tree balance, margins and grid
=======================================================

1 What was run
==============

The top was built twice from its floorplan with ``make -o`` on the
partitions' final files (those of ``runs/2026-12-24-eco-top.rst``), at 4
threads a stage and 8 for detailed routing and the ECO. The first build
ran to GDS and is the one kept and signed off. The second added two
settings at global route and was stopped there (section 2.5). Clock
arrivals were read in OpenROAD sessions of their own on sign-off's
per-corner SPEF of the earlier run and on the flow's extraction of the
first build. The recorded sign-off ran with ``-j 12``.

2 Findings and fixes
====================

2.1 Spread of the top's tree
----------------------------

On the earlier run's layout, sign-off's SS parasitics put the top's
registers between 728 and 880 ps of late clock arrival. The free
branch alone spread 133 ps: its leaves nearest the root came at 728 to
745 ps and those behind the long wire up to the north channel at 850 to
861 ps. The output queue's second stage came at 757 ps, and the register
block's gates at 843 to 850 ps. The early leaves set three of the four
open items: the hold misses from the output queue's data registers into
pointer registers on the free branch (105 ps of skew at FF), the port
register 57 ps before the mean, and the reference register of the port
budgets. The flow chose ``u_broadcast.bc_data[325]`` (772 ps) and
sign-off a receive-queue register (798 ps), so ``vis_ready`` lost 26 ps
of its budget between the two.

The tree stage now balances leaves where a level sets
``cts_balance_tolerance``: each leaf net whose registers come on average
more than that before the clock's mean arrival at SS gets a chain of
BUFx12 ahead of its registers, one for every 22 ps. The top sets 12 ps.
The wire repeaters that ``repair_clock_nets`` adds also take the tree's
own BUFx12 (LVT) in place of SLVT buffers of mixed sizes. In the first
build, 142 leaves took 412 buffers, and the spread that the stage
measured before the balance was 247 ps (placement estimate). All 56 wire
repeaters were swapped.

====================================  ==========  ==========
Top registers, clk, flow extraction   Earlier     First build
====================================  ==========  ==========
SS, lowest to highest (ps)            686.5-828.5 834.9-947.8
SS, spread (ps)                       142.0       112.9
SS, 5% to 95% (ps)                    63.3        63.9
FF, spread (ps)                       89.7        77.0
====================================  ==========  ==========

The figures are midway between early and late arrival, as the port
budgets count them. The balance shortened the tails and left the middle
as it was. The balance was estimated with the tree's placement-stage
wires, while routing moved some leaves by 20 ps or more, and the mean
arrival rose by 125 ps at SS. Both cost hold (section 2.4).

2.2 Setup margin
----------------

The top's setup margin at the tree and at global route went from 10 to
25 ps. The flow chooses the port reference register with both corners
loaded and sign-off with one, so the two can differ by more than 10 ps.

2.3 Grid and slew
-----------------

M8 and M9 straps now stand every 10 um instead of 20. In the earlier run
the accumulator's current ran along M8 straps of 4.3 mA each towards its
middle (2.10% of drop at VDD). The slew margin of electrical repair went
from 20% to 40% after two broadcast nets that cross the channels read 330
and 363 ps against the 320 ps limit.

2.4 First build
---------------

======================  ========  ======  ========  =====  =====
Stage                   WNS (ps)  TNS     Hold FF   Over-  DRC
                                          (ps)      flow
======================  ========  ======  ========  =====  =====
clock tree              +26.7     0       +7.8      --     --
global route            +11.3     0       +6.8      0      --
detailed route          +11.7     0       +6.7      0      0
ECO (extracted)         +17.5     0       -15.5     --     --
======================  ========  ======  ========  =====  =====

After detailed routing, the flow's extraction read hold at FF 22 ps worse
than the global-route estimate, on 97 endpoints. Of those, 96 are scan-in
pins: 87 in the receive queues (``g_receive[7]`` into ``g_receive[6]``
worst) and the rest in the output queue. The remaining endpoint is a
data pin of ``u_registers.table_rdata``. Leaf
``g_receive[6].u_queue.g_entry[0]`` took two balance buffers for a
34 ps shortfall at the tree. After routing, a long tree wire on its
path (``wire4258``, 59 ps at FF) made it the late one. The ECO made 80
hold swaps and 6 slew swaps, and then had no slower flavour left on
those paths.

2.5 Second build, stopped
-------------------------

The second build added a hold margin of 30 ps to the repair after global
route and a bound of 80 um on signal wires. Electrical repair found 775
long wires and put 1,045 buffers on 819 nets. Setup repair took the top
from -158.2 to +24.1 ps. Hold repair found 5,741 endpoints under the
margin and added 1,161 buffers in about 40 minutes, on one core. The
incremental global route after them had not ended 40 minutes later, so
the run was stopped and both settings were taken out again. In the same
build, the stages from floorplan to detailed placement gave other figures
than the first build's, although their inputs differed only in settings
that they do not read: setup after repair read +87.3 ps against +68.7 ps,
and +8.8 against +8.7 ps after global placement. The cause was not
looked for.

3 Sign-off
==========

``signoff run signoff/xeng.toml -j 12 --record`` on the first build:

* slack: setup passes (+24.5 ps at SS, where the earlier run read
  -15.4 ps on 36 endpoints). Hold misses by 15.5 ps at FF on 97 endpoints
  and by 2.8 ps at TT on 4, where it read -14.2 ps on 13 and -2.0 ps on 2;
* clocks: port-register skew passes (57.2 ps on 1 of 369 before);
* electrical: signal slew of 339.6 ps at SS on
  ``u_broadcast.bc_data[314]/D``, where it read 362.9 ps. The net runs
  from the west strip to both channels, 118 um to this register with no
  repeater;
* ir: 1.13% at VDD and 1.04% at VSS with 185 mW, where it read 2.10%
  with 183 mW.

SIGNOFF OPEN: 27 items pass, among them DRC, LVS, equivalence, gate-level
simulation, mutants (18 of 20 control mutants caught, the same two
survivors), clocks and ir. Slack and electrical are open and in
``signoff/pending``.

4 Own checks on the final files
===============================

* ``make clock-insertion`` failed: clk at SS 857.5 to 1,007.4 ps, skew
  149.8 ps (earlier 728.2 to 891.7 and 163.5 ps), at FF 533.2 to
  647.6 ps, skew 114.4 ps (447.7 to 573.3 and 125.6 ps), against 595 and
  100 ps. rclk passes.
* ``make flat-timing`` failed on hold: in func mode setup passes (+21.7 ps
  at SS, earlier -36.8 ps) and hold misses by 15.5 ps at FF on 103
  endpoints, -6.0 ps across the partitions' boundaries. In shift mode hold
  misses by 2.7 ps at FF on one endpoint (earlier +7.7 ps).
* ``scripts/scan_shift.sh xeng`` passed: 8 chains, 73,564 bits.

5 Not run
=========

``make signoff`` from a clean checkout. ``make design-targets`` was not
run again on the new top. Its utilization figures are those of the
partitions, which did not change. The partitions were not rebuilt.
