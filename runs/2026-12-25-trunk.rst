..
   ============================================================================
   2026-12-25-trunk.rst : BUFx24 repeaters on the top's clock trunk
   ============================================================================

========================================================
Run record: BUFx24 repeaters on the top's clock trunk
========================================================

1 What was run
==============

The build folder of record of the run record "The accumulator's free
branch in SLVT" was copied. The partitions were not built again: their
databases, GDS, views and sign-off are those of record.

* The top's clock paths were read on that build with the flat analysis of
  ``make clock-insertion`` (``report_checks -format full_clock_expanded``
  from the latest and the earliest sink, slow corner, in a session of
  its own).
* Trials of the top's tree: the tree stage (``flow/cts.tcl``, 4 threads)
  ran on copies of the top's detail-placed database of record with the
  trunk settings changed, and a session read the clock arrival at each
  partition's clock pin and at the top's registers on the placement
  estimate at SS, both corners loaded.
* With the settings of section 2.2, ``make xeng-gds`` rebuilt the top
  from its floorplan (stages at 4 threads, detailed routing and the ECO
  stages at 8). The routed ECO stage then ran again with the step of
  section 2.4, and sign-off and the project's own checks ran on the
  result (sections 3 and 4).
* In a clean clone of the commit of record (cfca1aa) with an empty build
  folder, ``make xtile-gds xtile-views xacc-gds xacc-views xeng-gds``
  rebuilt every level at the pinned thread counts, and its results were
  compared with the build of record (section 5).

2 Findings and changes
======================

2.1 Where the insertion delay goes
----------------------------------

On the build of record the clock reached its sinks at 641.1 to 875.5 ps
at SS. The latest sink, a result register of tile 1, had:

* 470 ps from the corner to tile 1's clock pin, 446 um away: the port
  buffer, four repeaters, the tree's root, a second level of the tree,
  four repeaters, a leaf, two repeaters and a split buffer, 15 cells of
  about 30 ps each. The repeaters were the tree's BUFx12 every 60 um at
  most (``cts_max_wire_length``).
* 405 ps inside the tile: its port buffer, three levels of the register
  tree, a delay buffer, the result group's clock gate (64 ps, with 124 ps
  of output slew on the wire to its tree's root) and three levels under
  the gate.

The accumulator's pin came at 291.9 ps and the southern tiles' at 329.5
and 383.0 ps. The accumulator's sinks take 349 to 448 ps from its pin and
the tiles' 342 to 405 ps, against the budget of 310 ps for a partition's
tree (specification, section 3.2). The top's own registers (700.3 to
826.4 ps) come after the tree builder's delay buffers, which balance
them to the partitions' insertion delays.

2.2 Trunk repeaters
-------------------

Trials on the same placement, with the repeater cell and the longest
wire between tree cells changed; arrival at SS on the placement estimate
(ps), and hold at FF after the tree stage's repair:

=============  =========  =======  =======  =======  =======  =====  ========  =======
Repeaters      Repeaters  Tile 1   Tile 0   Tile 3   Tile 2   Acc.   Top regs  Hold FF
               added      pin      pin      pin      pin      pin    latest
=============  =========  =======  =======  =======  =======  =====  ========  =======
BUFx12, 60 um  47         510.7    475.9    404.0    345.6    306.6  849.9     -24.0
(of record)
BUFx24, 80 um  19         418.8    424.7    321.0    309.9    265.6  804.1     -22.5
BUFx24, 100    10         395.6    390.5    321.0    309.7    265.3  768.4     -40.2
um
BUFx24, 150    1          351.3    346.3    302.1    290.7    246.2  756.5     -53.7
um
=============  =========  =======  =======  =======  =======  =====  ========  =======

The first row repeats the tree stage of record figure for figure. With
150 um, leaf buffers read up to 153 ps of input slew at SS (up to 132 ps
with 100 um, 103 ps of record). The top's settings now take BUFx24
repeaters every 100 um at most (``flow/xeng/settings.tcl``).

2.3 A balance of the partitions' clock pins
-------------------------------------------

One more trial at the tree stage, with the 100 um setting and a copy of
the tree script, put BUFx12 buffers in front of the accumulator's pin
(5) and the southern tiles' pins (4 and 3) after the tree was built, so
that each partition's mean sink arrival (its pin plus the mean latency
inside it, 406.5 ps in the accumulator and 375.8 ps in a tile, from the
flat analysis of section 2.1) met tile 1's. On the placement estimate,
the partitions' sinks then spanned 733.2 to 832.2 ps (614.5 to 801.0 ps
without the buffers), while the top's registers stayed at 669.6 to
768.4 ps, where the tree builder had balanced them before the buffers
went in: the skew went from 186.5 to 162.6 ps and the latest arrival
from 801.0 to 832.2 ps. It was not carried further.

2.4 Hold left by the ECO's routing
----------------------------------

The first build with those settings went through the flow with no error:
global route +25.3 ps of setup at SS, +6.5 ps of hold at FF, no overflow;
detailed route 0 violations; the routed ECO added its cells and routed
them in sessions to 0 violations. Its final stage read setup +2.6 ps at
SS and hold -0.2 ps at SS, +3.0 ps at FF. Sign-off (the same command as
in section 3) failed one item: ``hold/func/SS`` and ``hold/shift/SS`` at
-0.18 ps, from ``g_receive[2].u_queue.g_entry[0].entry[86]`` into the
scan input of ``g_receive[6].u_queue.g_entry[2].entry[90]``, with two
delay cells on the path already and the two queues' leaves 125 ps apart
at SS (574 and 699 ps). The run was stopped in its DRC item when the
stage below replaced the GDS.

The routed ECO's delay cells are sized on the edit session's estimate of
the new wires. Its routing session (``flow/eco_detail_route.tcl``) now
ends with a step on the routed extraction: each endpoint under 2 ps of
hold at any corner gives the register that launches its worst path the
next slower threshold flavour, where the endpoint gains and every pin of
the register keeps its setup slack (at its value before or at 10 ps,
whichever is less). The flavours share footprint and pins, so the wires
stay. On the same database, before the stage ran again, three swaps to
``SDFHx1_ASAP7_75t_R`` took the three endpoints from -0.18, +0.85 and
+1.78 ps to +13.58, +13.03 and +11.89 ps, and left the worst setup at
+2.6 ps. The stage then ran again and made the same three swaps: hold
+2.9 ps at SS, +3.0 ps at FF and +2.1 ps at TT on the flow's extraction.

3 Sign-off
==========

``signoff run signoff/xeng.toml -j 7 --record`` on the top of section
2.4: **SIGNOFF PASS xeng, 29 passed** (not applicable: frozen, antenna,
rebuilt, faults, record), in 34 minutes:

* setup +36.3 ps at SS (``vis_ready`` into
  ``u_output.output_data[42]``); hold +3.0 ps at FF, +2.1 ps at TT,
  +2.9 ps at SS, on scan-in pins of the receive queues;
* port skew 34.3 ps at SS, 28.8 ps at TT, 25.0 ps at FF (at most
  47.05 ps; ``u_broadcast.bc_data[0]`` the earliest); clock slew
  51.1 ps;
* static drop 1.13% (7.9 mV) with 182.7 mW; DRC and LVS pass; mutants
  100%, control logic 90% (the two survivors of the README);
* levels: both partitions' runs of record pass on the same GDS files.

The flow's final stage read setup +2.6 ps at SS on the same path. It
counted the input delay from a clock arrival of 701.0 ps, sign-off from
667.3 ps; the 33.7 ps between them is the whole difference. Both take the
register nearest the mean clock arrival, as the SDC asks, but the flow's
final and routed ECO sessions read the SDC before the extracted
parasitics, so that they choose the register before the wires count.
In a session that asked again once the final SPEF was read (slow and fast
corners), the means were those of sign-off (628.4 ps at SS) and the
register chosen was ``g_receive[2].u_queue.g_entry[2].entry[85]``, whose
late arrival at SS is 668.7 ps (sign-off's reference 667.3 ps); the
stage's register, ``g_receive[6].u_queue.g_entry[0].entry[26]``, reads
701.0 ps there, 31 ps over the mean at SS and 5 ps over it at FF. The
flow's port-path figures therefore differ from sign-off's, either way
(+28.1 against +22.9 ps on the top of record). Reading the SDC again
after the SPEF should bring them together; it has not been tried.

4 The project's own checks
==========================

On the same build (the partitions' files are those of record):

* ``make clock-insertion``: FAIL. clk at SS reaches its 36,730 sinks at
  594.7 to 757.2 ps (skew 162.5 ps), at FF 376.0 to 484.0 ps
  (108.1 ps); rclk passes (172.4 ps, 19.3 ps at SS). The partitions'
  clock pins at SS: accumulator 245.7 ps, tile 2 283.5 ps, tile 3
  294.7 ps, tile 0 348.6 ps, tile 1 350.9 ps (291.9 to 470.1 ps of
  record); the top's registers 608.6 to 747.2 ps.
* ``make flat-timing``: PASS. Setup +28.1 ps at SS, hold +2.0 ps at FF
  and +2.9 ps at SS in func; across the partitions setup +62.3 ps at SS,
  hold +2.8 ps at FF; shift mode passes.
* ``make design-targets``: FAIL on utilization as before (xtile 63.7%,
  xacc 57.3%); SLVT share passes (top 4.0%, slice 6.4%); the top's
  channels are 11.9 to 12.0 um.
* ``make scan-shift SCAN_LEVELS=xeng``: PASS, 8 chains, 73,564 bits.

The partitions' scan shift and update latency and the reset check were
not run again: their netlists and the RTL are those of record.

5 Clean rebuild of the commit of record
=======================================

In a clean clone of commit cfca1aa, with an empty build folder, ``make
-j3 xtile-gds xtile-views xacc-gds xacc-views xeng-gds`` rebuilt every
level from synthesis at the thread counts that ``flow/flow.mk`` pins,
beside the runs above and at a lower scheduling priority. Its results
were compared with the build of record: the SHA-256 of each level's
final database, DEF and netlist, of every stage database and of the
views; the GDS record by record with the date fields of its BGNLIB and
BGNSTR records set to zero; the SPEF after its ``*DATE`` line.

* Tile: the synthesized netlist, every stage database, the final DEF and
  netlist, the three timing views and the LEF equal those of record byte
  for byte; the GDS and the SPEF differ only in their dates.
* Accumulator: the same, detailed routing at 14 threads included; the
  build of record also holds an unrouted database of an earlier ECO trial
  that the flow no longer makes.
* Top: the same: every stage database, the routed ECO's included, the
  final DEF and netlist byte for byte, and the GDS and SPEF but for their
  dates.

The rebuild took 252 minutes beside the other runs. The GDS comparison
was a short script run by hand, not kept in the repository; it reported
a difference on a copy of the tile's GDS with one bit changed. So
``make`` rebuilt the build of record of commit cfca1aa from committed
files alone. Sign-off was not run on the rebuild, whose files are those
that sign-off passed but for the dates; the partitions of this record
are those files.

6 Not run
=========

* ``make signoff`` as one command on this build; its steps for the top
  ran one by one.
* Routing of the 80 um and 150 um trunk settings; they were judged at the
  tree stage.
* Changes to the partitions' trees, and a balance of the partitions'
  clock pins at the top that the top's tree builder sees (section 2.3
  tried buffers after the tree only).
