..
   ============================================================================
   2026-12-27-arbiter-layout.rst : the slice laid out on the arbiter mend
   ============================================================================

=============================================================
Run record: the slice laid out on the fixed-priority arbiters
=============================================================

1 What was run
==============

The accumulator's layout on the fixed-priority bank arbiters
(``runs/2026-12-26-fixed-priority.rst``, section 3) was taken from its
saved global route through detailed routing, the ECO stages, the final
stage, views and GDS by ``make -j3 xacc-views xacc-gds``, at the thread
counts that ``flow/flow.mk`` pins (section 2). The top was then laid out
from synthesis on the tile's signed-off views and the accumulator's new
views by ``make -j3 xeng-gds xeng-views`` (section 3). Each level was
signed off with ``signoff run signoff/LEVEL.toml --record`` into its own
folder under ``build/signoff``, and the project's own checks ran on the
result (section 4). The tile was not laid out again: its RTL and flow
inputs are those of its sign-off in ``runs/2026-12-26-slice-signoff.rst``.

2 The accumulator
=================

2.1 Detailed routing
--------------------

Detailed routing took 2 hours 5 minutes at 14 threads and ended with 0
violations (19,985 after the first pass, 4,076 after the second, 98 after
the fourth). On the global-route estimate that the stage reports, setup
read +3.1 ps at SS and hold +0.6 ps at FF.

2.2 The threshold-swap ECO and the routed ECO stage
---------------------------------------------------

The first run of the ECO stage read hold at FF at +1.3 ps on its
extraction. Single-corner sessions on that database and extraction (the
SDC in each of sign-off's modes, as sign-off loads one corner) read +1.25
ps at FF in the functional mode, on ``addr_in[0]`` of bank 2's SRAM, and
26 endpoints under 4 ps, with setup at +10.57 ps at SS. The path into the
SRAM pin runs from ``g_bank[2].u_bank.in_row[0]`` through two delay cells,
an ``INVx2`` and an ``OA21x2``, all RVT, so no threshold swap on it could
add hold.

The routed ECO stage (``flow/xacc/eco_route.tcl`` at commit af0d70f) found
26 endpoints under its 4 ps margin, added 7 delay cells (24 cells added
or resized) and took the wires off 48 nets. Its routing session stopped
once with DRT-1231 on the scan-enable pin of
``g_bank[5].u_bank.u_record.g_entry[0].value_stored[20]``, which no edit
had touched; the stage took the wires off that net and routed again. The
second session read 2,052 violations after its first pass (670 metal
spacing on M1 and 1,321 on M2) and 2,024 at 90% of its second pass, 50
minutes in at 14 threads. It was not converging and was stopped.

2.3 Hold and port skew by swaps
-------------------------------

The ECO stage of the accumulator has three new steps
(``flow/xacc/eco.tcl``), each a swap of threshold flavour on the routed
database, and the routed ECO stage's settings file moved to
``flow/retired``, so that the final stage reads the ECO stage's database:

* an SRAM whose worst input hold is under 4 ps gives the buffer that
  drives its clock pin alone the faster flavour: bank 2's
  ``clkbuf_sram_2`` took SLVT and its worst input hold went from +1.25 to
  +4.85 ps;
* launching registers are swapped up to 4 ps of hold, where the common
  target is 2 ps: 43 swaps;
* a port register more than 45 ps before the mean clock arrival at SS or
  FF gives its leaf buffer the next slower flavour (section 2.5).

====================================  ==============
ECO stage, run of record              Figures
====================================  ==============
Late-branch swaps                     6
Early port leaf swaps                 1
Setup swaps                           27
Port hold swaps                       245
SRAM hold swaps                       219
SRAM clock swaps                      1
Register hold swaps                   43
Common hold swaps                     3
Hold at FF / SS on the extraction     +4.0 / +18.6 ps
====================================  ==============

The final stage read +10.4 ps setup at SS and +4.0 ps hold at FF, with
60,178 cells (9,879.8 um2) and clock latency at SS of 382.0 to 493.6 ps.
The views sessions set the clock-tree paths to the mean arrival (426.4 ps
at SS, 254.9 at FF, 317.0 at TT) and added the derates to 1,088 input
checks (49.1, 30.5 and 36.6 ps at most).

2.4 Sign-off
------------

The first sign-off of this layout, before the early port step, was
``signoff run signoff/xacc.toml -j 6 --record``. Its items up to ``ir``
passed but one: clocks failed on port skew in the functional mode at SS,
48.38 ps against 47.05 ps, ``g_bank[0].u_bank.data_old[48]`` (the end of
scan chain 0, which drives ``scan_out[0]``) at 387.5 ps against a mean of
435.9 ps, 2 of 1,062 port registers over. Slack, with setup and hold at
every corner, passed. That run was stopped in its DRC and gate-level items
when the ECO stage was run again.

2.5 Early port registers
------------------------

The two registers over the limit, ``data_old[48]`` and ``data_old[58]`` of
bank 0, share one leaf of the bank's data branch. With that leaf buffer in
RVT they stood 40.0 and 39.7 ps before the mean on the flow's extraction
(48.4 and 48.1 before). The final stage's figures did not change.

2.6 Sign-off of record
----------------------

``signoff run signoff/xacc.toml -j 7 --record --out build/signoff/xacc``
on that layout: **SIGNOFF PASS xacc, 28 passed** (not applicable: frozen,
antenna, rebuilt, levels, faults, record), in 37 minutes beside the top's
layout:

* setup +12.0 ps at SS (``rec6_ready`` into bank 6's ``ready_copy``);
  hold +4.0 ps at FF (``g_bank[4].u_bank.u_record.rec_value[7]`` into the
  scan input of a bank 3 record register), +10.1 ps at TT, +18.6 ps at SS;
* port skew 41.4 ps at SS, 38.7 ps at TT and 38.5 ps at FF against
  47.05 ps (0 of 1,062 port registers over); clock-pin slew 35.6 ps at TT;
* static drop 0.45% (VSS), 55.4 mW on the workload run at TT;
* DRC, LVS, equivalence, bench (the twelve runs), gate-level simulation
  (24 items) and mutation (2 items) pass.

3 The top
=========

3.1 Delay cells on input paths
------------------------------

On the trial top of ``runs/2026-12-26-fixed-priority.rst``, section 4, the
worst setup path at SS, ``in_data[109]`` into
``u_broadcast.g_skid[1].entry[109]``, ran through ten cells that hold
repair had put in the tree stage (their names, ``hold4250`` to
``hold8782``, are the tree stage's). On the tree stage's placement
estimate, the hold of ``in_data[109]`` at FF read +17.6 ps; on the final
extraction, +90.5 ps. The placement estimate reads the long trunk wires of
the top's tree several times slower than routed (``wire3904`` 85.2 ps at
FF estimated against 20.8 ps extracted, ``wire3898`` 93.4 against 23.0),
and the capture register's clock path has more of them than the
reference register's: the estimate put the skid register 120 ps after the
reference register at FF, the extraction 71 ps.

The top now has its own ECO settings (``flow/xeng/eco.tcl``): the common
ECO's setup swaps, with input paths worked on up to the top's setup
margin of 25 ps and other endpoints up to 5 ps. On the trial's routed
database the ECO stage with this step made 39 swaps and read +18.5 ps
setup at SS, where it read -27.6 ps, with hold unchanged.

3.2 Layout
----------

``make -j3 xeng-gds xeng-views`` ran the top from synthesis on the
accumulator's views of section 2.5 and the tile's signed-off views. From
the floorplan to the GDS it took 76 minutes beside the accumulator's
sign-off and CI (a first start on the accumulator's views of section 2.3,
with the same figures up to global route, was stopped at detailed routing
when those views changed).

=================  ==========  ==========  ==========  ==========  ==========
Top                Clock tree  Global      Route       ECO         Final
                               route
=================  ==========  ==========  ==========  ==========  ==========
Setup at SS        -42.1 ps    -35.3 ps    -34.5 ps    +11.7 ps    +11.7 ps
Hold at FF         +8.7 ps     +9.6 ps     +8.8 ps     -7.9 ps     +2.5 ps
Cells              21,718      22,736      22,736      22,736      22,888
=================  ==========  ==========  ==========  ==========  ==========

The tree stage's hold repair added 5,805 buffers for 3,744 endpoints.
Global routing had no overflow and detailed routing ended with 0
violations. The ECO stage made 130 setup swaps (158 input endpoints under
25 ps and 43 others under 5 ps before them) and 15 hold swaps, and read
its figures on the extraction. The routed ECO stage added 111 hold cells
(128 endpoints under its margin), 10 port hold cells and 21 hold cells on
paths from the partitions, rerouted 303 nets in one routing session (256
violations after the first pass, 0 at the end) and made one register
swap after routing; the final stage read +11.7 ps setup at SS and +2.5 ps
hold at FF, clock latency at SS 155.1 to 861.9 ps, utilization 80.7%
without fill.

``make xeng-views`` wrote ``xeng.lef`` and the three Liberty models; the
clock-tree paths were set to the mean arrivals (clk 765.0 ps at SS, 483.5
at FF, 584.9 at TT; rclk 148.0, 87.2 and 109.0 ps) and the derate step
added the slack difference to 746 input checks (56.4, 34.9 and 42.8 ps at
most at SS, FF and TT).

3.3 Sign-off
------------

``signoff run signoff/xeng.toml -j 8 --record --out build/signoff/xeng``:
**SIGNOFF FAIL xeng, 28 passed, failed: levels** (not applicable: frozen,
antenna, rebuilt, faults, record), in 46 minutes beside the project's own
checks:

* setup +12.9 ps at SS (``vis_ready`` into ``u_output.output_data[51]``);
  hold +2.5 ps at FF (``g_receive[7].u_queue.port_data[31]`` into an
  entry of its queue), +8.4 ps at TT;
* port skew 45.0 ps at SS on clk (``u_output.record_sent``), 30.0 ps at
  TT and 23.0 ps at FF, against 47.05 ps; rclk 8.6 ps; clock-pin slew
  42.8 ps at TT;
* static drop 1.13% (VDD, at the accumulator) against 2%; 183.7 mW;
* DRC, LVS, equivalence, the bench, gate-level simulation (24 items) and
  mutation (30 of 30 caught; control 18 of 20, the two listed survivors
  ``rtl/xeng_registers.sv`` line 244 and ``rtl/xtile_results.sv`` line
  143) pass;
* ``levels`` failed on the tile: ``build/signoff/xtile/report.json says
  PASS, but changed since: rtl/xacc_arbiter.sv, rtl/xacc_crossbar.sv,
  rtl/xacc.sv``. The tile's sign-off lists the slice's whole RTL, since
  its bench runs the slice, and it was made before the arbiter mend. The
  tile's layout inputs did not change (its stage stamps hash its own RTL
  and flow files, and all read the same), so the tile's sign-off and then
  the top's were run again.

3.4 Sign-off again
------------------

``signoff run signoff/xtile.toml -j 6 --record --out build/signoff/xtile``
on the tile's unchanged layout: **SIGNOFF PASS xtile, 28 passed**, in 22
minutes, with the figures of its earlier sign-off (setup +18.5 ps at SS,
hold +2.2 ps at FF, port skew 15.5 ps at TT, static drop 0.42%, mutation
28 of 30). ``signoff run signoff/xeng.toml -j 8 --record --out
build/signoff/xeng`` was started one minute after it, on the unchanged
top: **SIGNOFF FAIL xeng, 28 passed, failed: levels**, in 51 minutes, with
the figures of section 3.3. ``levels`` now read ``xtile: no run of its own
has judged this GDS``: the tile's run empties its folder as it starts, and
the top's run read the tile's record while it was gone. The tile's
report, written 30 minutes before the top's run ended, names the GDS that
the top reads (the same SHA-256). ``signoff run signoff/xeng.toml --only
levels --out build/signoff/xeng-levels`` afterwards: levels 2 of 2
passed (SIGNOFF PARTIAL, one item run). A full run of the top, after the
tile's, is what SIGNOFF PASS xeng needs.

4 Own checks
============

On the final files of the three levels (the tile's of its sign-off):

* ``make scan-shift SCAN_LEVELS=xacc``: PASS, 2 chains, 30,870 bits.
  ``make scan-shift SCAN_LEVELS=xeng``: PASS, 8 chains, 73,524 bits, the
  partitions included.
* ``make update-latency``: PASS, 6 cycles at worst on every bank, on the
  RTL and on the accumulator's final netlist.
* ``make design-targets``: FAIL on utilization, the listed miss: xtile
  63.1% and xacc 57.1% against 54% and 46%; SLVT xtile 9.3%, xacc 7.5%,
  top 4.8%, slice 8.2% against 28%; the six channels 11.8 to 12.0 um
  against 12 um at most.
* ``make clock-insertion``: FAIL, the listed miss, now further off. clk
  at SS reaches its 36,710 sinks at 792.3 to 938.8 ps (skew 146.5 ps), at
  FF at 498.4 to 615.4 ps (117.0 ps), against 595 ps and 100 ps; rclk
  passes (166.6 to 176.5 ps at SS). The build of
  ``runs/2026-12-25-trunk.rst`` read 594.7 to 757.2 ps at SS.
* ``make flat-timing``: FAIL, setup -32.6 ps at SS in the functional
  mode, 298 endpoints under 0 ps (TNS -4,461.5 ps); across the
  partitions' edges -15.1 ps (``scan_in[4]`` into the accumulator's
  chain). Hold passes: +2.2 ps at FF (functional), +2.8 ps (shift), +13.4
  ps at SS. At FF and in the shift mode setup passes. The build of
  ``runs/2026-12-25-trunk.rst`` passed at +28.1 ps.

The flat session's worst setup path runs from ``vis_ready`` into
``u_output.output_data[51]``: the port budget counts there from the
register nearest the mean arrival of all 36,710 sinks of the flat slice,
an accumulator register at 870.1 ps at SS, where the top's sign-off
counts from the top's own sinks (the partitions' clock pins carry one
mean arrival each in their views), whose reference register stood at
825.4 ps, 44.7 ps earlier. The same input path read +12.9 ps at the
top's sign-off. Balancing the top's tree to the partitions' registers, or
shortening the partitions' own trees, would bring the two budgets
together; neither was tried.

5 Not run
=========

* ``make signoff`` as one command.
* A full sign-off run of the top that starts after the tile's has ended.
* ``make model-murphi`` and the rate probe: the RTL did not change since
  ``runs/2026-12-26-fixed-priority.rst``.
* The models that ``make xeng-views`` wrote were not read at a chip level.

6 CI
====

``make ci`` in a clean clone with an empty HOME (``.ci/run``) passed 12 of
12 at commit 9fa172c, in 19 minutes beside the top's detailed routing
and routed ECO stage (the bench items 171 to 296 s under that load; at
the top the mutation item passed with the two listed control survivors).
