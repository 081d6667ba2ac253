..
   ============================================================================
   2026-12-24-eco-route.rst : the top's routed ECO with new cells
   ============================================================================

==================================================
Run record: the top's routed ECO with new cells
==================================================

1 What was run
==============

The top was built again from its floorplan at the settings of the tree
balance run (``runs/2026-12-24-top-tree.rst``), with ``make -o`` on the
partitions' final files, at 4 threads a stage and 8 for detailed routing
and the two ECO stages. A new stage, ``5_4_eco_route``, then ran on that
build's threshold-swap ECO, followed by the final stage and the GDS.
Four trials of the new stage ran first, in a scratch folder, on a copy of
the first build's ECO database. The stage then ran a second time, with
delay cells on paths from the partitions' outputs (section 2.6); that
build's final files are the ones kept, and sections 3 and 4 give both.
The recorded sign-offs ran with ``-j 12``.

2 Findings and fixes
====================

2.1 The rebuild repeats
-----------------------

At unchanged settings, every stage from floorplan to the threshold-swap
ECO gave the first build's figures (detailed placement +68.1 ps, tree
+26.7 ps and hold +7.8 ps at FF, global route +11.3 and +6.8 ps, route
+11.7 and +6.7 ps with 0 DRC, ECO -15.5 ps), and the ECO's database
was the same file byte for byte (md5). The different placement figures
of the stopped second build (``runs/2026-12-24-top-tree.rst``, section
2.5) are still not explained.

2.2 What the swaps could not reach
----------------------------------

On the flow's extraction of the ECO's database, hold read -15.5 ps at FF
and -2.8 ps at TT, as sign-off had read them. All 400 endpoints under
8 ps at FF had at least 112 ps of setup slack. Of 217 endpoints under
5 ps, 156 were scan-in pins of ``g_receive[6]``, fed straight from the
output of the previous flop, with no cell between to swap. Shift-mode flat
timing put the cause on the clock: ``g_receive[6]``'s branch passes
``max_length4259``, which drives 28.7 fF of routed tree wire to
``wire4258``, 58.9 ps at FF (report of ``make flat-timing``,
``shift_fast``).

Five input pins stood over 280 ps of slew at SS: the broadcast register
``u_broadcast.bc_data[314]`` (339.6 ps, its driver already a BUFx16f
SLVT at the west strip, 60 um across and 66 um down to the register),
and four tile pins of the register port's write bus, 130 um up from the
south channel to tiles 1 and 3 (up to 358.6 ps on
``u_tile1/cfg_wdata[25]``; the tiles' views carry no slew limit, so
sign-off does not judge them). ``repair_design`` on the extracted wires
found the one net over the Liberty limit and added nothing.

2.3 The stage
-------------

``flow/eco_route.tcl`` (settings in ``flow/xeng/eco_route.tcl``) reads the
ECO's database at SS, FF and TT with the flow's extraction of it, and
then:

* puts a BUFx4f in front of the loads over the slew target (280 ps at
  SS), halfway between the net's driver and their centre;
* repairs hold to a margin of 5 ps at all three corners with HB1xp67
  (``repair_timing -hold``, 10 ps of setup kept);
* puts one more HB1xp67 in front of each endpoint of a path from an input
  port that stays under 15 ps, where its setup slack has room for it;
* legalizes the new cells with every other cell locked, removes the wires
  of every net on a new cell, and routes them again by incremental global
  and detailed routing;
* re-extracts and reports.

If the detailed router stops with DRT-1231 (a pin with no access point),
the stage removes the wires of that pin's net and runs the router again,
up to four times.

2.4 Trials on the first build's database
----------------------------------------

=====  ==============================  =====  ========  =====  ===========  =====  ======  ======  =====
Trial  Settings                        New    Nets      Router DRC at end   Hold at FF      Hold   Pins
                                       cells  rerouted  runs                (ps)            at TT  over
                                                                                            (ps)   280 ps
=====  ==============================  =====  ========  =====  ===========  ==============  =====  ======
1      margin 5, electrical repair     238    476       1      0            +3.4            +9.7   5
2      margin 8, buffers, port cells   528    1,056     1      stopped      --              --     --
                                                               (DRT-1231)
3      as 2, with the retry            528    1,056     2      90           +3.9            +13.5  0
4      margin 5, buffers, no port      262    524       1      0            +0.5            +10.1  0
       cells
=====  ==============================  =====  ========  =====  ===========  ==============  =====  ======

In trial 1, 227 of the 238 new or resized cells were hold cells; the
other 11 were not identified. Trial 2 stopped in the router's third pass with DRT-1231 on
``g_receive[1].u_queue.g_entry[0].entry[44]/SI``, whose net the ECO had
not touched. With the retry (trial 3) the second router run completed, but
90 violations (shorts, spacing and end-of-line keep-outs on M2 and M3) were
left among the receive queues east of the accumulator, where most of the
528 cells stood. A margin of 5 ps was kept. Trial 4 ran beside the build
as a fallback without the port cells.

2.5 The build
-------------

In the build, the stage added 4 slew buffers, 258 hold cells and 55 port
cells (38 on the broadcast skid registers, 16 on the register port's
field registers, one on ``u_tile2/scan_in``): 317 cells, 634 nets
rerouted. The router finished in one run with 0 violations, and
``check_antennas`` found none.

=========================================  ==========  ==========
Flow's extraction                          ECO         Routed ECO
=========================================  ==========  ==========
Setup at SS (ps)                           +17.5       +17.5
Hold at FF (ps)                            -15.5       +0.5
Hold at TT (ps)                            -2.8        +9.9
Hold at SS (ps)                            +4.1        +12.6
Input pins over 280 ps at SS               5           0
Cells without fill                         22,266      22,583
=========================================  ==========  ==========

The worst hold path after the stage runs from ``g_receive[2]`` into
``g_receive[6].u_queue.g_entry[0].entry[39]`` (+0.54 ps, final stage's
report). The margin of 5 ps came out as +0.5 ps once routed: the
estimate of the new wires was 4.5 ps short.

2.6 Second run of the stage: paths from the partitions
-------------------------------------------------------

Flat timing on the first run's final files (section 4) missed hold by
0.7 ps at FF on ``u_tile1/u_table.cfg_rdata[0]`` into
``u_registers.table_rdata[28]``, which the hold repair had left at
+5.0 ps on the tile's view: a view gives one clock arrival for all of a
partition's registers. The stage now also puts delay cells on paths
through the partitions' outputs up to 10 ps. On the same ECO database it
added 14 such cells, all on ``u_registers.table_rdata`` data pins, beside
the same 4 slew buffers, 258 hold cells and 55 port cells (331 cells, 662
nets rerouted). The router again finished in one run with 0 violations
and no antenna violation. On the flow's extraction: setup +17.5 ps at SS,
hold +0.5 ps at FF, +9.9 ps at TT, +12.6 ps at SS, no input pin over
280 ps; 22,597 cells without fill, 3,366.9 um2.

3 Sign-off
==========

``signoff run signoff/xeng.toml --only timing -j 12`` on the first run's final
files first read setup +27.4 ps at SS and hold +0.54 ps, and failed only on
the two rows of ``signoff/pending`` that no longer had a failure under
them. The rows were removed, and
``signoff run signoff/xeng.toml -j 12 --record`` then gave:

* slack: setup +27.4 ps at SS (+24.5 ps before), hold +0.54 ps (-15.5 ps
  at FF on 97 endpoints before); 22,430 endpoints timed;
* electrical: passes (the slew pin read 339.6 ps before);
* ir: 1.13% at VDD with 184.7 mW;
* drc, lvs, equiv, gatesim, mutants (the same two survivors, 97 and 98),
  clocks, crossings, levels and the rest pass.

**SIGNOFF PASS xeng: 29 passed**; not applicable: frozen, antenna (the kit
has no antenna rules), rebuilt, faults, record. The run took 28 minutes,
the DRC deck most of it.

The first run of the stage used the flow of commit d590e9e.

On the second run's final files, ``signoff run signoff/xeng.toml -j 12
--record`` (with ``signoff/pending`` empty) gave **SIGNOFF PASS xeng: 29
passed**, the same items not applicable: setup +27.1 ps at SS, hold
+0.53 ps, IR 1.13% with 184.7 mW, DRC and LVS pass, the same two surviving
mutants. This is the recorded run in ``runs/signoff.csv``.

4 Own checks on the final files
===============================

On the first run's files:

* ``scripts/scan_shift.sh xeng`` passed: 8 chains, 73,564 bits, with the
  new delay cells on the scan-in paths.
* ``make flat-timing`` failed on one endpoint: in func mode at FF, hold
  misses by 0.7 ps from ``u_tile1/u_table.cfg_rdata[0]`` into
  ``u_registers.table_rdata[28]`` (the top read this endpoint at about
  +5 ps on the tile's view in the ECO's repair). Everything else passes:
  setup +21.7 ps at SS, shift-mode hold passes (-2.7 ps before), func
  hold at SS +1.9 ps.
* ``make clock-insertion`` failed as before: clk at SS 857.5 to
  1,008.1 ps, skew 150.6 ps; at FF 533.2 to 647.6 ps, skew 114.4 ps,
  against 595 and 100 ps. rclk passes.
* ``make design-targets`` failed as before on the partitions'
  utilization (xtile 63.9%, xacc 57.5% against 54% and 46%). The top's
  SLVT share is 3.5% and its channels pass.

On the second run's files:

* ``make flat-timing`` passed: worst setup +21.7 ps (func, SS), worst hold
  +0.2 ps (func, FF, inside the accumulator); across the partitions'
  boundaries +3.8 ps at FF in func mode and +4.9 ps in shift mode.
* ``scripts/scan_shift.sh xeng`` passed: 8 chains, 73,564 bits.
* ``make clock-insertion`` failed: clk at SS 857.8 to 1,008.4 ps, skew
  150.5 ps; at FF 533.4 to 647.8 ps, skew 114.4 ps. rclk passes.
* ``make design-targets`` failed on the partitions' utilization only, as
  above; the top's SLVT share is 3.5%, the slice's 6.2%.

5 Not run
=========

``make signoff`` from a clean checkout. The partitions were not rebuilt.
