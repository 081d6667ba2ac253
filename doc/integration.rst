..
   ============================================================================
   integration.rst : notes for placing the slice on the chip
   ============================================================================

==================================
X-engine slice: integration notes
==================================

1 Placement on the chip
=======================

The slice is a 318.0 x 238.5 um block. Its input link enters on the west
edge from the corner-turn buffer, its visibility output leaves on the east
edge toward the packetizer, and its register port is on the south edge. The
chip's clock spine must tap ``clk`` at the southwest corner.

2 Timing at the boundary
========================

The budgets below hold at the slice's ports. Each counts from the mean clock
arrival at the slice's port registers, so the spine must deliver ``clk`` to
the corner-turn buffer, the slice and the packetizer with matched latency.

=============================  ========================================
Ports                          Budget outside the slice
=============================  ========================================
``in_*`` (and ``in_ready``)    380 ps
``vis_*`` (and ``vis_ready``)  470 ps
``reg_*``                      45% of the ``rclk`` period each way
``scan_*``                     half of the period each way
=============================  ========================================

``rclk`` is asynchronous to ``clk``. ``scan_en`` is not registered and must
be held low in functional operation. In test it changes only while the test
clock is held, at least one shift period (10 ns) after the last edge and
before the next, because the constraints give it no full-speed timing.

3 Power
=======

VDD and VSS are on M8 and M9 straps, which the chip's bumps feed. The slice
is designed for 2.1 W/mm2 and is allowed 2% of static drop at its top
level, on top of the 1% inside each partition.

4 Hand-off views
================

``make`` builds each view from the committed sources, for each of the three
levels (``xtile``, ``xacc`` and the slice ``xeng``), from the level's
routed final database. The following table lists them.

============  ==========================================  =====================
View          Made by                                     File
============  ==========================================  =====================
Netlist       the final stage (``make <level>-final``)    ``build/<level>/``
                                                          ``6_final.v``
SPEF          extraction in the final stage               ``build/<level>/``
                                                          ``6_final.spef``
GDS           ``flow/gds.sh`` from the final DEF          ``build/<level>/``
              (``make <level>-gds``)                      ``6_final.gds``
LEF, Liberty  an abstract and one timing model a corner,  ``build/<level>/``
              each corner in a session of its own         ``views/``
              (``make <level>-views``)
Slice LEF,    from the functional mode, with ``clk`` and  ``build/xeng/views/``
Liberty       ``rclk`` as clocks and the register port's  ``xeng.lef``,
              pins on ``rclk`` (``make xeng-views``)      ``xeng_<corner>.lib``
SDC           ``constraints/<level>.sdc``                 in the repository
============  ==========================================  =====================

The SDC gives the mode named by the environment variable ``SIGNOFF_MODE``
(``func`` or ``shift``). Without it, the file gives the flow's own mode,
which is not for timing the slice.

The partitions' timing views are written from an SDC without a driving
cell on the clock port, because ``write_timing_model`` would count that
cell into every arc of the model.

5 Scan
======

The slice has eight chains, listed in the specification's section 6. The
chains invert, because the kit's scan flip-flop has only an inverted output.
Chain 7 shifts on ``rclk``.
