..
   ============================================================================
   2026-12-25-eco-session.rst : routed ECO routed in a session of its own
   ============================================================================

=================================================
Run record: routed ECO in a session of its own
=================================================

1 What was run
==============

The build folder of the rebuild at commit 70b259c (run record "Every
level rebuilt from an empty build folder") was kept. Its tile and
accumulator were not built again, and the top's stages up to the
threshold-swap ECO were kept as they were. Only the top's routed ECO
stage (``5_4_eco_route``) and what follows it were run again, after the
changes of section 2:

* trials of the stage, started by hand on the kept ECO database
  (``FLOW_LEVEL=xeng openroad -no_init -exit -threads 8
  flow/eco_route.tcl``), one for each change;
* a trial of the stage on the accumulator (``make xacc-eco-route``, 6
  threads), stopped unfinished (section 3.2);
* ``make xeng-gds`` at commit f05c5e4 (the flow of 5cd7663 with the
  accumulator's settings of section 3.2 taken out), which ran only the
  top's routed ECO, final and GDS stages again (8, 4 and 1 threads),
  followed by
  ``signoff run signoff/xeng.toml -j 12 --record``;
* ``signoff run signoff/xacc.toml -j 6 --record`` again on the unchanged
  accumulator, with its port-skew pending reason corrected (section 2.4);
* the project's own checks on the whole rebuild (section 5).

2 Findings and fixes
====================

2.1 Slew buffers in the full strips
-----------------------------------

The stage buffered every input pin over its slew target of 280 ps at SS on
the extracted wires. In the rebuild two pins stood over it:
``u_tile1/cfg_wdata[26]`` at 289.7 ps and a broadcast repeater's input
(``wire11461/A``) at 282.4 ps, each at the end of a wire of about 200 um
that runs round the accumulator through the strip beside it. The buffers
went halfway between driver and load, inside the accumulator's outline,
and the legaliser put them into the west and east strips, where every
track already carries a long wire. Of the 197 violations that the router
left, 100 lay on those two nets and their halves: shorts every 4 um along
M3 at x = 6.66 um with ``net3518``, and along M2 at y = 171.56 um with
``u_broadcast.stage_data[115]``.

The top's slew target is now 300 ps, 20 ps under the 320 ps limit. A net
that gets no buffer keeps its wires unless a hold cell touches it, so the
40 ps that the old target left for rerouted wires is not needed there. In
the stage's next trial no pin stood over the target and no slew buffer
was added.

2.2 DRT-1231 does not depend on the session
-------------------------------------------

Without the slew buffers the router stopped again at 70% of its first
pass with DRT-1231 on the same pin, the scan enable of
``g_receive[2].u_queue.g_entry[0].entry[73]`` (net ``net1077``, driven by
``load_slew1077`` beside it). No cell within 2 um of it had changed: the
instances and masters around it are the same in the route stage's
database and in the edited one. Rerouting every signal and clock net on
the guides in the same session then ended with 93 violations (52 shorts,
24 end-of-line keep-outs), against 197 in the rebuild with the slew
buffers; its last six passes all ended at 93.

The stage now saves the edited database unrouted and routes it in a
session of its own (``flow/eco_detail_route.tcl``), which reads every
pin afresh. The router stopped there too, on the same pin and at the
same point, so the session was not the cause. On DRT-1231 the edit
session now takes the wires off the nets of the pins that the router
names, saves the database again and runs the routing session again, up
to three times in all. In the trial that second routing session ended
with 0 violations.

2.3 A stage reads its script while it runs
------------------------------------------

A trial stopped with "can't read slack" at a line that the script did not
have when the trial started: ``openroad`` reads its main script while it
runs, so a script rewritten in place under a running stage runs on with
the new text from the old offset. Flow scripts are since then replaced by
renaming a new file over the old, which leaves a running stage with the
file that it opened.

2.4 The accumulator's late port registers
-----------------------------------------

The earlier record named the four port registers over the skew limit as
bank 3's record ready copies. In the flow's session of the accumulator's
trial (section 3.2) the four over 47.05 ps at SS are the record ready
copies of banks 1 and 3 (65.6 and 68.3 ps after the mean), the reset
register ``reset_n`` (65.2 ps) and port 3's ``up_ready`` (65.0 ps), all on
leaves of the free tree; three more lie between 35 and 37.2 ps. The
pending reason in ``signoff/pending`` now says so, and the accumulator was
signed off again with it (section 4).

3 Runs
======

3.1 The top
-----------

The stage's trials and the make run read the same threshold-swap ECO
database; the make run gave the trials' figures to the last digit.

=========================================  ==============  ==============
Figure                                     Rebuild at      This record
                                           70b259c
=========================================  ==============  ==============
Slew buffers (pins over the target)        2 (280 ps)      0 (300 ps)
Cells added: hold repair, port, block      172             166
                                           (with 2 slew)
Nets rerouted                              341             332
Routing sessions                           2, in the       2, each its
                                           edit session    own
Violations left                            197             0
Hold at FF / TT / SS, extracted after      --              +2.9 / +6.9 /
routing (ps)                                               +10.3
Setup at SS, extracted (ps)                --              +17.5
Input pins over 300 ps at SS after         --              0
routing
=========================================  ==============  ==============

Before the stage, on the same extraction, hold read -4.6 ps at FF and
+2.8 ps at TT. The first routing session stopped at 70% of its first
pass with DRT-1231 on ``net1077`` (section 2.2); with that net's wires
taken off, the second ended with 0 violations after 15.5 minutes. The
stage took 27 minutes in all at 8 threads, the final stage and the GDS
5 minutes more. The picture in the README (``make
doc/images/xeng_route.png``) is of this database.

3.2 The accumulator's routed ECO, stopped
-----------------------------------------

The stage ran on the accumulator's threshold-swap ECO database with these
settings (flow/xacc/eco_route.tcl at commit 5cd7663, since removed):

::

    set eco_slew_target       300.0
    set eco_slew_cell         BUFx4f_ASAP7_75t_L
    set eco_hold_margin       5
    set eco_hold_setup_margin 10
    set eco_port_hold_target  15
    set eco_port_skew_target  35.0
    set eco_port_skew_goal    20.0
    set eco_port_skew_reach   60.0
    set eco_port_skew_fanout  32

The edits, read on the extraction of the threshold-swap ECO's database:

* Port registers: 1,062 (sign-off's count), 7 over 35 ps from the mean at
  SS. Three moved to ``clknet_leaf_48_net9555_regs`` 37 to 42 um away and
  four got a leaf buffer of their own on the branch net above their leaf;
  all then read -6.5 to +8.7 ps from the mean, a figure that leaves out
  the wires of the new connections. Six delay cells on their input paths
  were bypassed and removed.
* A first trial of the move counted the clock gates of the port queues
  as port registers and moved one (``g_port[1].u_queue.u_port_gate``),
  which took hold to -99.6 ps; that trial was stopped, and sinks are now
  taken as sign-off takes them, clock gates left out.
* Hold: 77 delay cells from the hold repair (from -12.9 ps at FF, the 25
  scan-in pins of bank 2's record header among them) and 114 at the
  endpoints of input paths under the 15 ps port target: 195 cells added,
  6 removed, 399 nets rerouted.

The routing session stopped at 40% of its first pass with DRT-1231 on the
scan enable pins of two bank 7 record registers; the second session left
2,664 violations after its first pass (50 minutes) and 2,067 after its
second (40 minutes), and was stopped there. The accumulator's 5_4
database was not made, its final stage still reads the threshold-swap
ECO, and its two sign-off items stay open.

A second trial, run by hand at 14 threads with the port target at 0 ps
(so without the 114 port cells, which sign-off does not need: the
accumulator's port hold passes), made the same moves and bypasses and
the same 77 hold cells: 81 cells added, 6 removed, 171 nets rerouted.
Its routing session met no DRT-1231, but its first pass still ended
with 2,370 violations after 27 minutes, and it was stopped there. The
port cells are therefore not the cause. Among the rerouted nets are the
three branch nets of the free tree that the four new leaf buffers hang
on (each spans about 90 x 80 um) and the old and new leaf nets; whether
their rerouting causes the violations was not looked at.

4 Sign-off
==========

* xeng, a trial on the stage's trial database (``--out`` of its own, not
  recorded): **SIGNOFF OPEN, 29 passed, open: levels**.
* xeng from ``make xeng-gds``: ``signoff run signoff/xeng.toml -j 12
  --record``: **SIGNOFF OPEN xeng, 28 passed; open: levels** (not
  applicable: frozen, antenna, rebuilt, faults, record), in 28
  minutes. Every other item passes, DRC and LVS included: setup +32.1 ps
  at SS, hold +2.9 ps at FF and +6.9 ps at TT, port skew 32.9 ps at SS
  (at most 47.05), clock slew 41.2 ps, static drop 1.13% with 183.0 mW,
  utilization 80.5%, 21,995 cells, mutants 100% and 90% in control
  logic. ``levels`` reads the tile's run as PASS and the accumulator's as
  OPEN ("listed at the block's level"). This is the recorded run in
  ``runs/signoff.csv``.
* xacc: ``signoff run signoff/xacc.toml -j 6 --record`` on the unchanged
  build, with the corrected pending reason: **SIGNOFF OPEN xacc, 26
  passed; open: slack, clocks**, the same figures as before (setup
  +13.35 ps, hold -12.9 ps at FF, port skew 68.35 ps at SS).
* xtile: not run again; its recorded SIGNOFF PASS (run record "Every
  level rebuilt from an empty build folder", section 3.1) stands on the
  same build.

5 Own checks
============

On the whole rebuild (tile and accumulator of the rebuild at 70b259c,
top of this record), run one after another beside the top's sign-off:

* ``make design-targets``: **FAIL** on utilization, as before: xtile
  63.7% against 54%, xacc 57.3% against 46%. SLVT share passes: xtile
  6.2%, xacc 7.7%, top 3.8%, slice 6.4% (at most 28%). The six channels
  between the partitions measure 11.94 to 12.00 um (at most 12).
* ``make clock-insertion``: **FAIL**. clk at SS reaches its 36,730 sinks
  at 646.1 to 907.5 ps (mean 754.8, skew 261.4 ps); at FF 404.0 to
  565.3 ps (skew 161.3 ps). rclk passes (163.7 to 176.2 ps at SS). By
  level at SS:

  ==========  ==============  ======  =========================
  Level       Clock port      Sinks   Sinks' latency (ps)
              latency (ps)            min / mean / max
  ==========  ==============  ======  =========================
  top         --              4,887   705.8 / 755.1 / 837.5
  u_acc       297.0           15,475  646.1 / 704.4 / 783.1
  u_tile0     465.0           4,092   807.5 / 840.8 / 870.5
  u_tile1     501.9           4,092   844.4 / 877.8 / 907.5
  u_tile2     334.6           4,092   681.6 / 715.0 / 744.6
  u_tile3     397.4           4,092   743.2 / 776.5 / 806.2
  ==========  ==============  ======  =========================

  The top brings the clock to the partitions 100 to 200 ps sooner than in
  the build of 63f03c9 (496 to 555 ps), but 205 ps apart, so the flat
  skew grew from 150.5 to 261.4 ps. Each partition is balanced to its
  own view's mean arrival; the tiles' views differ from one another only
  in their place on the die.
* ``make flat-timing``: **FAIL** on hold. Function mode at SS: setup
  +4.7 ps, hold -3.1 ps (1 endpoint, into tile 3). At FF: setup
  +162.1 ps, hold -12.9 ps with 193 endpoints under 0 ps (-795.1 ps in
  all): the accumulator's 25 scan-in pins of its open item (-4.7 ps at
  worst on its own crossings) and the broadcast registers into tiles 1
  and 0 (``u_broadcast.bc_data[213]`` into ``u_tile1/u_receive.in_data[85]``
  at -10.2 ps; tile 0 down to -9.4 ps). The top's sign-off, on the tiles'
  views, reads +2.9 ps at worst. Shift mode at SS: setup +4,613 ps, hold
  +27.1 ps. The cause of the 13 ps between flat and view-based hold on
  the broadcast paths was not looked for.
* ``make scan-shift SCAN_LEVELS=xeng``: **PASS**, 8 chains, 73,564 bits,
  partitions included. The partitions' own scan shift, reset-x and update
  latency passed on the rebuild before (run record "Every level rebuilt
  from an empty build folder", section 5) and were not run again.
* ``make ci`` passed 12 of 12 in a clean clone with an empty HOME at
  3deef8d, in 10.5 minutes.


6 Open
======

* The accumulator's two sign-off items, and with them the top's
  ``levels`` item. Next: repeaters on the accumulator's tree wires
  (``cts_max_wire_length``, as the top sets) and a rebuild from its tree
  stage, since the routed ECO of section 3.2 did not route in either
  trial. The top must then be built again on the new views.
* Flat hold across the partitions: -10.2 ps at FF on the broadcast into
  tiles 0 and 1, where the top's sign-off on the tiles' views reads
  +2.9 ps (section 5).
* Clock insertion and skew, the partitions' utilization, the rate probe
  and the two surviving mutants stand as before.
* The single ``make signoff`` command was not run.
