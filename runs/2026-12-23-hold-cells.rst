..
   ============================================================================
   2026-12-23-hold-cells.rst : hold cells, ECO swaps, top's first route
   ============================================================================

=====================================================
Run record: hold cells, ECO and the top's first route
=====================================================

1 What was run
==============

The accumulator's ECO, final, view and GDS stages were run again on its
second route with extraction in a session of its own (``make xacc-views
xacc-gds``, at 8 threads), and then a second time with the lower
clock-slew threshold, by their scripts directly at 4 threads, because the
hold-cell change below had come in between. The tile was built again from
its floorplan with ``make xtile-views xtile-gds``, and its ECO stage again
after the hold swaps were added. Each partition went through ``signoff run
signoff/LEVEL.toml --record``, and ``scripts/scan_shift.sh`` ran on each
final netlist. The top was built through global routing on those views and
its detailed route started, then built again from its floorplan on views
with the change of section 2.5. Stages ran at 4 threads, detailed routing and
the ECO at 8.

2 Findings and fixes
====================

2.1 Router patches
------------------

With extraction moved to a session of its own, both partitions pass
sign-off's routing, deck and LVS checks. The tile had failed them by the
thousand (V1.M2.EN.2 8,442, M3.S.6 849) and the accumulator's routing check
showed Min_Area M2 16,229 on the same database before the change.

2.2 Hold cells
--------------

The tile's broadcast inputs missed setup at sign-off by 29.2 ps at SS::

  bc_data[118] -> u_receive.in_data[118]
    input external delay      611.7   1011.0
    hold2482/Y  HB4xp67       113.9   1127.6
    input2014/Y BUFx2          31.7   1159.3
    hold4738/Y  HB4xp67       108.0   1267.4
    slack                             -29.2

One HB4xp67 left the path +55.8 ps of hold at FF on the flow's own
extraction with both cells in, so the second one was not needed at sign-off.
Hold repair inserts one cell type throughout and took the largest of the
four delay cells. Its 40 ps at FF came in one step, and it costs 106 ps at
SS. On the scan inputs, which hold 1,674 of the tile's 2,082 hold cells,
most kept 35 to 55 ps of hold slack at the fast corner, in a one-corner
session on the flow's extraction (1,720 scan-input pins behind a hold cell):

===========  =========  =========  =========  =========  ==========
Hold slack   15-30 ps   30-45 ps   45-60 ps   60-75 ps   over 75 ps
at FF
===========  =========  =========  =========  =========  ==========
Scan inputs  210        581        854        74         1
===========  =========  =========  =========  =========  ==========

Hold repair now uses HB1xp67 alone (20 ps at FF, 36 ps at SS, four sites
against seven). The tile built again with it:

==========================  ===============  ===============
xtile                       HB4xp67          HB1xp67
==========================  ===============  ===============
Hold cells                  2,082            4,063
Setup after tree (SS)       -8.1 ps          +29.4 ps
Setup after global route    -9.1 ps          +17.0 ps
Route                       0 violations     0 violations,
                                             20 min
Utilization, no fill        64.5%            64.9%
Setup at sign-off (SS)      -29.2 ps         +19.9 ps
Hold at sign-off (FF)       +6.3 ps          +2.2 ps
==========================  ===============  ===============

2.3 Hold and slew by swaps
--------------------------

The first sign-off run of the new tile read -0.9 ps of hold at FF on one
lane register (``sample_im[7]`` to ``sum_im[7]``). The ECO stage now
repairs hold by swapping cells along the path towards RVT, keeping a swap
only if it gains hold and leaves setup above 10 ps at the endpoint and
overall. It made 5 swaps, and sign-off then read +2.2 ps hold and +19.9 ps
setup.

Sign-off reads slew on its own extraction. The flow's extraction of the
same database agreed to 0.1 ps at the pins that failed, but the thresholds
had been set at SS against TT limits, and clock slew reads only about 7%
lower at TT than at SS on wire-bound leaf nets. Clock drivers are now
swapped above 58 ps at SS (was 68), signal drivers above 280 ps (was 300).
The accumulator's five worst clock pins went from 62.1 to 60.8 ps at TT,
still over 60. The tile's two signal pins at 322.5 ps are loads of a
26-load net whose driver is already an SLVT BUFx6f, so no swap remains.

2.4 The top on the final views
------------------------------

The top was built on the partitions' final views. After global route it
read -74.7 ps setup at SS and +8.1 ps hold at FF, with no overflow, and
28,390 cells against 18,465 in the previous build on the HB4xp67 hold
cell. Hold repair inserted 14,090 HB1xp67 after the tree and 831 more after
global route, 14,918 in all, and about 11,000 of them stand in the queue
region east of the accumulator (x 260 to 300 um, y 60 to 170 um). They sit
on the record paths from the accumulator to the top's receive queues::

  u_acc/clk                                160.5 ps  (FF)
  u_acc/rec4_data[74]   clock to output     291.2    451.7
  3 x HB1xp67                                        503.3
  g_receive[4].u_queue.port_data[74]/CLK             497.4
  slack                                              +8.9

The top's tree builder balances the top's registers to a partition's
largest clock-tree path in its view (393 ps in the tile, 476 ps in the
accumulator at SS), not to the mean arrival that the port budgets count
from. The receive queues therefore capture about 100 ps after the
accumulator launches, and every record bit needs hold cells. The fix is in
the views or the top's tree, not in the repair.

The worst setup path is ``in_valid`` into the enables of the input skid
buffer's clock gates. The enable is ``in_valid & in_ready`` with no
register between, and a clock gate's clock pin is early on its branch, so
the 380 ps input budget leaves too little::

  input external delay  380.0  1184.0   (mean arrival 804.0)
  wire1112, AND3x1, BUFx3      1345.6
  u_broadcast.g_skid[1].u_gate.u_icg/CLK   1367.7 - 941
  library setup time (ENA)   68.8
  slack                     -74.7

An enable that does not depend on ``in_valid`` (the write slot with
``in_ready``, both registered) writes an unused slot when no vector comes,
which the skid count ignores. That change was not made in this run.

Detailed routing converged slowly, with every remaining violation in the
queue region (end-of-line keep-out, shorts and spacing on M2 to M4):

==========  =======  =======  =======  =======  =======  =======
Iteration   0        1        3        6        9        11
==========  =======  =======  =======  =======  =======  =======
Violations  16,432   8,895    4,632    3,118    2,185    1,619
==========  =======  =======  =======  =======  =======  =======

The route was stopped after iteration 12 (1,581 violations, 5 to 9 minutes
an iteration at 8 threads), because it was no longer converging. The top
needs fewer hold cells in that region before it is routed again, which
section 2.5 gives.

2.5 Clock-tree paths at the mean
--------------------------------

At global route the top's registers sat late against the partitions' mean
arrival by the difference between a block's latest register and its mean:

==========================  =========  ==========  =========  =======
Clock arrival at SS         Block pin  Block mean  Top's      Late by
                                                   registers
==========================  =========  ==========  =========  =======
``u_acc``, receive queues   244.8 ps   379 ps      766.5 ps   143 ps
``u_tile0``, broadcast      313.4 ps   384 ps      739.4 ps   42 ps
==========================  =========  ==========  =========  =======

The views now give both clock-tree paths as the block's mean register
arrival at the view's corner. The top was built again from its floorplan on
those views, with the partitions' databases unchanged:

============================  ==============  ==============
xeng, global route            latest          mean arrival
                              register as     as clock-tree
                              clock-tree      path
                              path
============================  ==============  ==============
Hold cells                    14,918          7,671
Cells                         28,390          21,164
Setup WNS at SS               -74.7 ps        -40.9 ps
Hold WNS at FF                +8.1 ps         +8.8 ps
Clock latency at SS           148 to 847 ps   147 to 782 ps
============================  ==============  ==============

Detailed routing of this build reached 0 violations in 7 iterations and
22 minutes at 8 threads (7,029, 1,422, 1,035, 20, 2, 2, 0), where the first
build had stopped converging. The routed top reads -40.8 ps setup at SS
and +8.0 ps hold at FF on the router's estimate.

The worst setup paths are now inputs into clock-gate enables: ``in_valid``
into the skid buffer's gates (-40.9 and -22.2 ps) and ``vis_ready`` into
the output queue's gates (-34.4 and -1.5 ps). Each enable is an input port
combined with registered state, and a gate's clock pin sits early on its
branch. Registering the enables, or gating on registered state alone, is
an RTL change that this run did not make.

3 Results
=========

The table gives sign-off's items that failed in the last full run of each
partition. Every other item passed.

==========  ===========================================================
Level       Failed or open items (last run)
==========  ===========================================================
xtile       electrical: slew 322.5 ps at SS (limit 320) at two pins
xacc        slack: hold -17.0 ps at FF on one endpoint (``rec7_ready``
            into bank 7's ``ready_copy``); clocks: port skew 75.7 ps at
            SS (limit 47.05) on 19 of 1,062 port registers, clock slew
            60.8 ps at TT at 5 pins
==========  ===========================================================

===============================  ==============  ==============
Sign-off figure                  xtile           xacc
===============================  ==============  ==============
Setup slack (SS)                 +19.9 ps        +6.2 ps
Hold slack (FF)                  +2.2 ps         -17.0 ps
Cell area                        3,807.8 um2     10,284.3 um2
Power                            26.3 mW         55.5 mW
Wire length                      150,018 um      471,262 um
===============================  ==============  ==============

Scan shift passes on both final netlists: the tile's chain of 4,087
flip-flops and the accumulator's two of 7,733 and 7,734, every bit of a
pattern shifted through in the chain's length.

The accumulator's hold miss and port skew have one cause. Its free branch
is delayed to meet the clock-gate branches, and the leaves of banks 6 and
7, at the far end, arrive up to 76 ps after the mean at SS. A capture that
late needs a delay cell on ``rec7_ready``, which the routed database can't
take. The fix is in the tree and needs the accumulator rebuilt from its
clock-tree stage.

4 Not run
=========

The top's ECO stage did not finish. Its hold-swap loop ran for over an
hour on the first try, and after the change that reads the worst setup
only for kept swaps it was stopped again after 14 minutes, so the top has
no final database, GDS or sign-off run, and flat timing,
clock insertion, the design-targets check and scan shift at the top were
not run. ``make rate-probe`` was run and fails as listed in the
specification, section 7. The CI run (``make ci`` in a clean clone with an
empty HOME) passed 12 of 12 at commit 7a8381c, in about 16 minutes.

The accumulator was not rebuilt with the new hold cell. Its database was
made by the previous hold setting, so ``make`` rebuilds it from the tree. A
``make`` of the top started that rebuild. Its tree and global route
finished (+0.3 ps setup, +5.9 ps hold at FF, 60,573 cells, clock latency
355 to 489 ps at SS) and its detailed route was stopped after 19 minutes,
so that the top could use the routed accumulator. The top was then run
with ``make -o`` on the accumulator's views, GDS and final database.
