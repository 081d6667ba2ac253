..
   ============================================================================
   2026-12-26-fixed-priority.rst : bank arbiters by fixed port priority
   ============================================================================

=========================================================
Run record: bank arbiters by fixed port priority
=========================================================

1 What was run
==============

The accumulator's bank arbiters were changed from round robin with a
restart to fixed port priority (section 2). Testbench runs were built with
Verilator from the RTL before and after the change, the reference model's
rate model and the Murphi update-protocol model were changed to the same
rule and run, and the accumulator was laid out again from synthesis by
``make xacc-views xacc-gds`` at the thread counts that ``flow/flow.mk``
pins, through global routing (section 3). The top was laid out once on
provisional views, outside the build folder (section 4).

2 The arbiter and its testbench part
====================================

2.1 Finding
-----------

Each bank's round-robin pointer started again from port 0 in a cycle
without a grant while the accumulator held no update. The order of a
table's grants still depended on the pointers that earlier traffic left:
from some pointer states the four tiles, which send their updates in
step, settle into an order of grants in which they fall behind one
another, and the input then runs at 2.297 or 2.410 cycles per vector
until the next disturbance.

In this bench the five stretches of ``vis_ready`` low of section 2.3
alone, with ``in_valid`` held high throughout, ran at 2.000 after every
stretch on the RTL of commit 125e47d, as did 72 random schedules of
twelve stretches. On the fixed sequence a probe in a copy of the RTL
found the accumulator never empty in mid-stream, so the restart never
set the pointers back, and the pointers that the stretches left gave the
fast order.

A copy of the new ``rate_stalls`` part (section 2.3) with a random gap of
``in_valid`` low after each of its five stretches of ``vis_ready`` low, on
the RTL of commit 125e47d, measured 8 of 49 gap schedules with a stretch
at 2.253 to 2.410 cycles per vector. In three of them the accumulator was
never empty in mid-stream, so the slow order followed from the pointers
alone, not from the restart. The same 49 schedules on the fixed-priority
RTL measured no stretch over 2.001 (those windows held the gaps).

2.2 Change
----------

Each bank grants the lowest-numbered port that offers it an entry
(``rtl/xacc_arbiter.sv``); the pointer and the restart input are gone
(``rtl/xacc_crossbar.sv``, ``rtl/xacc.sv``). A port that loses waits only
while a lower-numbered port offers the same bank; the tiles take the
input in step, so a tile whose updates wait stops the input and the other
ports run out of entries (microarchitecture, section 4.2).

The rate model of the reference model (``model/xeng_rate.py``) and the
Murphi update-protocol model (``murphi/update_protocol.m``) take the
lowest-numbered port the same way. ``python3 model/xeng_model.py check``
passes; among its figures the head-of-queue ablation of the design review
(finding 18) now reads 2.250 cycles per vector on the workload table and
2.251 on the slot-major one. ``make model-faults`` passes: each of the
model's nine self-checks fails on its bad input. ``make model-murphi``
(rumur 2025.02.02)
found no error: bank pipeline 372,304 states, update protocol 9,167,352
states.

2.3 Testbench
-------------

The ``changes`` run has a sixth part, ``rate_stalls`` (testbench notes,
section 4.2): the 136-pool table of the ``rate_history`` part, five
stretches of ``vis_ready`` low and one gap of ``in_valid`` of 84 cycles
after the second stretch. The bench's rate of record
(``RATE_OF_RECORD``) is now 2.002 cycles per vector, the worst figure of
section 2.4.

==================  =========================================  ==================
Measured frames     RTL of commit 125e47d                      Fixed priority
==================  =========================================  ==================
after stretch 1     2,048 cycles a frame (2.000)               2.000
after stretch 2     2,352 cycles a frame (2.297), BENCH FAIL   2.000
after stretch 3     2,352 cycles a frame (2.297)               2.000
after stretches     2.000                                      2.000
4 and 5
==================  =========================================  ==================

With ``+stall_seed=1`` to ``16`` (twelve random stretches, each followed
by a random gap), the round-robin RTL failed 7 of 16 schedules (windows at
2.006 to 2.391 cycles per vector); the fixed-priority RTL read 2.000 in
all 100 measured windows. Each window begins at the second frame start
after ``vis_ready`` and ``in_valid`` are high again: from the first, the
queues' refill after a gap showed single frames at 1.983 to 2.003.

The twelve sign-off runs pass on the new RTL:
``signoff run signoff/xacc.toml -j 3 --only lock,design,bench`` gave
SIGNOFF PARTIAL with lock, design and bench passed; the runs took 59 s in
all beside the accumulator's layout and other simulations.

2.4 Rate probe
--------------

``make rate-probe``'s tables (merge 4) on the fixed-priority RTL read
2.001, 2.000 and 2.000 cycles per vector at offsets 4, 6 and 16, where
the round-robin RTL read 2.016, 2.001 and 2.078; offset 4 still fails the
probe's 2.000. The ``rate_probe`` run at merges 2, 3 and 4 and offsets 0
to 19 (``+test=rate_probe +probe_merge=M +probe_offset=N``, 60 tables;
merge 1 finds no placement) read 2.000 on 27 tables, 2.001 on 24 and
2.002 on 9. ``rate_history`` reads 2.000 after the flush and after the
core reset.

3 The accumulator laid out again
================================

3.1 Clock tree stage
--------------------

The first run stopped in the clock tree stage. After the tree, 11,806
endpoints missed hold at FF on the placement's wires, down to -91.2 ps at
``g_bank[7].u_bank.u_ram.u_macro/wd_in[2]``. The stage's hold repair
reached its cap of 20% of the instances after 9,388 buffers, with
-61.7 ps left, and OpenROAD ended the stage with RSZ-0060 (maximum buffer
count reached). The accumulator's cap is now 40%
(``flow/xacc/settings.tcl``), and the stages from the floorplan on ran
again: the repair then added 12,418 buffers and stopped with RSZ-0064
(unable to repair all hold checks within margin) at -61.7 ps, the same
endpoint.

====================  ==============
After the clock tree  Run of record
====================  ==============
Setup at SS           +5.5 ps
Hold at FF            -61.7 ps
Clock latency at SS   431 to 508 ps
Cells                 55,394
Utilization           56.5%
====================  ==============

3.2 Global route and the stop
-----------------------------

The global route stage's repairs added 80 buffers for setup and 131 hold
buffers, and stopped with RSZ-0064 on hold (unable to repair all hold
checks within margin) at +6.1 ps at FF. Global routing had no overflow.

========================  ==============  ==============
Accumulator               Global route    Previous RTL
========================  ==============  ==============
Setup at SS               +3.2 ps         -27.4 ps
Hold at FF                +6.1 ps         +6.8 ps
Clock latency at SS       432 to 520 ps   359 to 480 ps
Cells                     60,178          59,653
Utilization               57.5%           57.6%
========================  ==============  ==============

The previous RTL's column is that of ``runs/2026-12-26-slice-rtl.rst``,
section 2.5. The stage was saved at 02:59; detailed routing, which took 2
hours at 14 threads on the previous RTL, was stopped as it started,
since it could not end before this record's runs had to stop. The
stages from it on, the accumulator's views and its sign-off have not
run.

A routing session of the routed ECO stage of the previous RTL's
accumulator (the database left by ``runs/2026-12-26-slice-signoff.rst``,
section 2.4, where two sessions had stopped with DRT-1231) was run again
outside the build folder at 8 threads beside the clock tree stage. Its
first pass ended after 49 minutes without DRT-1231, with 2,317
violations (metal spacing 775 on M1 and 1,404 on M2); it was stopped in
its second pass.

4 The top on provisional views (trial)
======================================

The slice's views (``make xeng-views``) had never run on the slice. While
the accumulator was laid out again, the top was laid out once in a build
folder of its own, outside ``build/``, on the tile's signed-off views and
on accumulator views that ``flow/views.tcl`` wrote from the accumulator's
final database of the RTL before the arbiter mend (the database of
``runs/2026-12-26-slice-signoff.rst``, section 2.4, whose hold at FF read
-4.3 ps). ``make`` ran the top with ``-o`` on the eight partition views,
from synthesis through ``xeng-final`` and then ``make -j3 xeng-views``.
That top is not the deliverable: the accumulator's views change with its
new layout, and every stage of the top hashes them.

=================  ==========  ==========  ==========  ==========  ==========
Top (trial)        Clock tree  Global      Route       ECO         Routed ECO
                               route
=================  ==========  ==========  ==========  ==========  ==========
Setup at SS        -44.1 ps    -43.1 ps    -43.1 ps    -27.6 ps    -28.0 ps
Hold at FF         +7.3 ps     +7.1 ps     +6.8 ps     -12.4 ps    +4.9 ps
Cells              20,768      21,950      21,950      21,950      22,148
=================  ==========  ==========  ==========  ==========  ==========

Global routing had no overflow and detailed routing ended with 0
violations. The routed ECO stage added 5 port hold cells and 32 block
hold cells, rerouted 395 nets in one routing session and ended with 0
violations. The stages from synthesis to the final database took 82
minutes beside the accumulator's clock tree and global route.

The worst setup path at SS runs from ``in_data[109]`` into
``u_broadcast.g_skid[1].entry[109]``, through ten cells (about 415 ps)
of which nine are hold cells that the hold repair put on the input path;
its capture register is clocked 105 ps earlier than the reference
register of the input budgets (667.6 against 772.6 ps at SS). On the
final database with its extracted parasitics, the hold check of
``in_data[109]`` at FF (into ``g_skid[0]``) had +90.5 ps of slack, so
most of that delay was not needed for hold on the final parasitics.
Which stage added each cell was not traced. This path is the first thing
to read when the top is laid out on the accumulator's new views.

``make xeng-views`` then wrote ``xeng.lef`` and ``xeng_slow.lib``,
``xeng_fast.lib`` and ``xeng_typical.lib``, each session ending without
error. Each model declares ``clk`` and ``rclk`` as clocks, with 387 pins
or arcs related to ``clk`` and 129 to ``rclk``; the derate step added the
slack difference to 746 input checks (55.8, 32.6 and 40.9 ps at most at
SS, FF and TT). The models were read only as text; no check at the chip
level was run on them.

5 Not run
=========

* The accumulator's detailed routing, ECO stages, final stage, views, GDS
  and sign-off on the fixed-priority RTL.
* The top's layout on the accumulator's new views, its sign-off, and
  ``make xeng-views`` on that top.
* ``make flat-timing``, ``make clock-insertion``, ``make design-targets``,
  ``make update-latency`` and the accumulator's and top's scan shift.
* ``make signoff`` as one command.

6 CI
====

``make ci`` in a clean clone with an empty HOME (``.ci/run``) passed 12
of 12 at commit 4489583, in 20 minutes beside the accumulator's clock tree
stage, and again at commit d673b4f, in 20 minutes beside its global route
stage. The bench item read the twelve runs at 51 to 56 s in all
(``changes`` 21 s at 4489583); at the top the mutation item passed with
the two control survivors of record (``rtl/xeng_registers.sv`` line 244
and ``rtl/xtile_results.sv`` line 143).
