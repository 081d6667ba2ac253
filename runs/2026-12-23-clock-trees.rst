..
   ============================================================================
   2026-12-23-clock-trees.rst : first clock trees and routes of every level
   ============================================================================

=======================================
Run record: clock trees and first route
=======================================

1 What was run
==============

Both partitions were taken from synthesis through the flow's new stages
(clock tree, global route, detailed route, fill and extraction, GDS) with
``make xtile-views xtile-gds`` and ``make xacc-views xacc-gds``, at 4
threads a stage and 8 for detailed routing. The top level was taken through
the same stages by its stage scripts run one by one, first on partition
views written from the partitions' clock-tree databases (placement
parasitics) and then on the views of the routed partitions. The figures
below name which.

2 Findings and fixes
====================

2.1 Hold buffers on the scan paths
----------------------------------

The first tile tree needed 4,317 hold buffers for 2,516 endpoints, and the
tile's cell area grew by 13%. Of the buffers' loads, 2,087 were scan inputs
and 1,785 further buffers: strings of BUFx2 on the shift path between
neighbouring flops, which must meet hold at FF in the shift mode. The
platform bars the kit's delay cells (HB1xp67 to HB4xp67) with its other
weak cells. Hold repair now frees them, and the hold margin went from 15 to
10 ps. The same tree then took 1,964 buffers.

======================  ===========  ============
xtile, after the tree   First run    Delay cells
======================  ===========  ============
Hold buffers            4,317        1,964
Cells                   27,258       24,905
Utilization             65.9%        64.2%
======================  ===========  ============

2.2 SRAM clock pins
-------------------

The tree builder gives macros a tree of their own, balanced to their
internal insertion. The flow takes the SRAM clock pins off before the tree
and hangs them on the register tree after it. Hung on the nearest leaf net,
the accumulator's bank SRAMs read a hold slack of -220 ps at FF::

  65.66  251.77 ^ clkbuf_leaf_54_clk_regs/Y (BUFx12_ASAP7_75t_L)
 154.21  405.98 ^ g_bank[2].u_bank.u_ram.u_macro/clk (fakeram_256x64)
                -219.81   slack (VIOLATED)

The nearest leaf was chosen by the macro's origin, 42 um from its clock pin,
and the pin's 25 fF and the wire to it loaded the leaf. The flow now chooses
by the pin's position and gives each SRAM clock pin a BUFx12 of its own, a
sibling of that leaf buffer. In the tile, the clock spread over registers
and SRAM pins fell from 141 ps to 62 ps at SS.

2.3 Global route overflow in the tile
-------------------------------------

The first global route of the tile ended with 23 overflows on M4 and M5,
around the block-buffer register files' pin edges, while the whole design
used 39% of the resources and M5 11%::

  M4    168637   56100   33.27%   3 /  0 / 16
  M5    150276   17190   11.44%   1 /  2 /  7
  [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 16%

M4 and above now keep a reserve of 15% instead of 25%. The next route had
no overflow, with M4 at 30% and M5 at 8%.

2.4 Clock gate enables in the accumulator
-----------------------------------------

Clock gates sit on the tree's macro branch and are clocked about 150 ps
before the registers that launch their enables. The crossbar's bank-grant
gates read -102 ps after the tree, and setup repair brought them to +3 ps.

2.5 The top's clock and scan links
----------------------------------

On the first top tree, the queue register files were clocked 1.5 ns late,
because the leaf search stopped at two long-wire buffers that the tree
builder had put between the clock port and the root. The search now walks
through any buffer. The port's BUFx4 driver took 125 ps into that long
wire, so every clock port now gets a BUFx24 beside it before the tree is
built.

Sign-off times the scan links at full speed in the functional mode, because
the partitions' views give ``scan_in`` a setup arc of its own. With all scan
ports at the southwest corner, the link to tile 1 missed by 132 ps. The
scan ports of tiles 0, 1 and 3 now sit beside those tiles.

In the flow's own mode, the enable's path into each partition's view missed
by over 1 ns: the views carry the partitions' own two-cycle enable trees,
and the register port's crossing bound gave the enable one core period. The
top's flow mode now times ``scan_en`` against the scan protocol of the
specification (section 6), and the top's setup after the tree went from
-161 ps to +4.7 ps.

2.6 The accumulator's first sign-off run
----------------------------------------

The first full run of ``signoff run signoff/xacc.toml`` (24 minutes at 6
cores, on the routed database without ECO) passed lock, design, bench,
coverage, constrained, sdc, exceptions, size and goals, and found no DRC
violation, an LVS trace that matched and 0.21% static drop. Most other
checks failed only on pending rows that no longer had a failure under them.
The real failures were::

  setup/func/SS: -0.040055 ns ... 241 of 31798 endpoints miss
  slew/func/SS: 46 pins over; worst clone9559/A 0.3555 ns (at most 0.32)
  slew/func/TT: 65.923 ps (at most 60), g_bank[7].u_bank.data_record$_DFF_P_/CLK
  synth/test=workload: ... Assertion failed in xeng_tb.dut.u_registers.table_answer_one_hot
  mutants all: 83.333 % (at least 85), 25 of 30 caught

The gate-level runs fail at the first clock edge of a simulation that
starts from random flop values: the register port's assertion is enabled
by the synchronized core reset, which has not yet been cleared at that
edge. The assertion needs a guard that waits for the reset to be seen.

2.7 ECO on the routed accumulator
---------------------------------

A first ECO stage repaired slew, setup and hold with buffers and resizing
on the extracted parasitics, destroyed the wires of the touched nets and
routed again. The router did not keep the other nets' wiring: its first
iteration read 760,000 violations at 40%, and the run was stopped (an
earlier attempt had been killed for memory at 27 GB). The ECO stage now
only swaps cells between threshold flavours, which share layout and pins.
Setup repair by such swaps alone, on the global route's estimate because
the swap move crashes in a session that has read a SPEF, gave the figures
below after extraction. It was left out of the stage, because it breaks
hold; the stage keeps the swaps of drivers of over-slew signal and clock
pins.

=====================  ===========  =====================
xacc, extracted        Routed       Setup swaps, margin
                                    45 ps
=====================  ===========  =====================
Setup WNS at SS        -40.1 ps     +25.3 ps
Setup TNS              -3,031 ps    0
Hold WNS               +1.7 ps      -20.6 ps
=====================  ===========  =====================

The routed column is sign-off's; the other is the flow's final report,
which read the routed database's hold at -0.5 ps where sign-off read
+1.7 ps.

3 Figures
=========

The flow's stage reports give the figures below (SS setup, FF hold,
placement estimate up to the tree, global-route estimate after it, and
extraction at the final stage).

==========================  ===========  ===========  ==============
Figure                      xtile        xacc         xeng
==========================  ===========  ===========  ==============
Cells after the tree        24,941       53,795       17,993
Hold buffers at the tree    2,033        354          4,564
Setup after the tree        +10.3 ps     +10.6 ps     +4.7 ps
Setup after global route    +24.9 ps     -4.4 ps      -276 ps
Hold after global route     +8.2 ps      -3.0 ps      -271 ps
Global route overflow       0            0            0
Clock latency at SS         282 to 345   328 to 422   146 to 1,101
                            ps           ps           ps
Router DRC at the end       6 left,      0            --
                            still
                            running
Setup, extracted            --           -40.1 ps     --
Utilization                 64.2%        58.2%        80.9%
==========================  ===========  ===========  ==============

The top's figures rest on partition views written from the clock-tree
databases with placement parasitics, not on routed views.

4 Not run
=========

The tile's detailed route had not finished (6 violations in its
stubborn-tile iterations after more than four hours, most of them spent
sharing the machine with two other routes). The tile's ECO, GDS, views and
sign-off run, the top's detailed route and sign-off run, the flat timing
and clock insertion scripts, the scan shift simulation of the top, and
``make signoff`` from a clean checkout were not run. The partitions'
databases were made by the flow as committed before the clock port buffer,
the clock layer setting and the ECO stage were added, which the next full
build will use.
