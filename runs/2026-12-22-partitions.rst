..
   ============================================================================
   2026-12-22-partitions.rst : first placement of the partitions
   ============================================================================

=====================================
Run record: first partition placement
=====================================

1 What was run
==============

Both partitions were synthesized through OpenROAD-flow-scripts at the slow
corner and taken through the flow's own stages (floorplan, scan swap, power
grid, global placement with chain stitching, repair, detailed placement)
with ``make xacc-place`` and ``make xtile-place`` at 4 threads. Clock tree,
routing and sign-off were not run.

2 Findings and fixes
====================

The first global placement of the accumulator failed setup only on the
scan-enable buffer tree, by 15 ps, because the flow timed ``scan_en`` at
full speed. Shift runs at 10 ns, so the flow's own timing session now gives
``scan_en`` a two-cycle path, with the reason written above it. Sign-off's
sessions set the mode and hold ``scan_en`` by case analysis, so they never
read that exception.

The first pin placement put 136 accumulator pins and 60 tile pins under the
M5 and M6 power straps. Pins are now placed on tracks clear of the straps,
and the floorplan check fails on a pin under a strap.

The worst accumulator paths ran from the ``rst_n`` port into the reset tree
within the 35% of the period that the partition keeps. Each partition now
registers ``rst_n`` at its port.

With the platform's adder map, the 32-bit accumulate became a ripple chain
that missed by 400 to 700 ps in an estimate. The synthesis settings leave the
adder map empty and run Yosys without ABC's default script.

3 Figures
=========

The figures after detailed placement are below. The third row used
accumulator RTL whose new arbitration was still being written, and is kept
only as a size and timing indication.

============================  ============  =============  ==================
Figure                        xtile         xacc           xacc, arbitration
                                                           in progress
============================  ============  =============  ==================
cells                         21,958        36,832         50,396
die (um)                      143.0 x 50.2  260.0 x 113.9  260.0 x 113.9
utilization                   58.9%         50.3%          51.1%
SLVT share                    10.9%         4.1%           4.2%
worst setup slack             +24.2 ps      +6.0 ps        +6.6 ps
global route overflow         0             0              0
============================  ============  =============  ==================

The worst tile path is the scan chain's last flip-flop to ``scan_out``
through three wire buffers, against the 65% output budget::

    u_slots.slot_phase[27][3]$_SDFFCE_PN0P_/QN (SDFHx1_ASAP7_75t_L)   98.93
    wire2215/Y (BUFx4f_ASAP7_75t_L)                                 146.12
    output2147/Y (BUFx2_ASAP7_75t_L)                                276.75
    scan_out (out)                                                  277.17
    data required time                                              301.35
    slack (MET)                                                      24.18

The accumulator with its final arbitration (8-entry update queues offering
the oldest entry per bank, 12-entry record buffers) was placed last: 40,184
cells, 15,531 flops, utilization 51.8%, SLVT 8.3%, worst setup slack +3.6 ps
on the scan-enable buffer tree and +15.6 ps on functional paths (a port's
bank-open copy through the oldest-entry pick, the bank arbiter and the
grant back to the entry's valid bit), no overflow. The margin is thin before
the clock tree and routing. Registering each port's offer ahead of the 4:1
port select is the next lever.

The top level was placed last, on placement-stage views of both
partitions (``make xtile-views xacc-views xeng-global-place``). The first
attempt stopped in the flow's constraint check: each tile drove two bits
of its update word from tie cells (bits 2 and 1 of an antenna number that
is always 0, 1, 8 or 9), so its timing view had no arc there and eight
accumulator inputs were unconstrained at the top. The update word now
leaves those bits out, and the rerun passed the check, the floorplan check
(channels 11.84 to 11.99 um, pin edges, orientations, chains 6 and 7 with
4,883 and 84 flip-flops) and the early sign-off run. Its worst setup slack,
before any repair, is -1,729 ps on the unbuffered ``scan_en`` net; the
first functional-mode miss seen was ``scan_in[1]`` to tile 1, whose pin
lies at the far corner from the port.

4 Not checked
=============

Hold, clock insertion and skew, routing, IR drop and every sign-off check
that needs a routed database.
