..
   ============================================================================
   2026-12-25-free-branch.rst : the accumulator's free branch in SLVT
   ============================================================================

=================================================
Run record: the accumulator's free branch in SLVT
=================================================

1 What was run
==============

The build folder of record of the run record "Derates in the partitions'
views" was copied. In the copy, the accumulator's threshold-swap ECO stage
(``flow/eco.tcl`` with ``flow/xacc/eco.tcl``) ran again on its routed
database with the changes of section 2, and ``make xacc-gds xacc-views``
then wrote its final database, GDS and views. The top was rebuilt on
those views (``make xeng-gds``, from its floorplan, since every stage of
the top hashes the views). The tile was not built again: its database,
GDS and sign-off are those of record. Sign-off and the project's own
checks then ran on the copy (sections 3 and 4).

Analyses were run by hand in sessions of their own (``openroad``, slow,
fast and typical corners loaded, the final database with the flow's
extraction, ``6_final.spef``) before each change. On the accumulator of
record that extraction read the latest port register at +68.3 ps at SS
where sign-off read 68.35 ps, and after the first change +48.1 ps at TT
and +50.1 ps at FF, where sign-off read 48.12 and 50.12 ps.

2 Findings and changes
======================

2.1 The free branch's chain
---------------------------

Both open items of the accumulator lay on the free tree, the 527 sinks
behind the tree builder's chain of delay buffers (``delaybuf_85_clk`` to
``delaybuf_93_clk``, then ``clkbuf_regs_0_clk`` and
``clkbuf_0_net9555_regs``, all BUFx12). The ECO's late-branch step was
to move that branch earlier by giving the chain the SLVT flavour, but it
stopped after three of its eleven buffers: a swap stayed only while the
worst setup slack stayed at 0 ps or above its value before, and the
fourth swap took it from -1.1 to -1.9 ps, before the setup swaps that
follow the step.

A session on the accumulator of record gave the other eight buffers the
SLVT flavour one at a time:

=========================  ===========  ========  ========  ========
Chain buffers in SLVT      Latest port  Setup SS  Hold FF   Hold SS
                           register     (ps)      (ps)      (ps)
                           at SS (ps)
=========================  ===========  ========  ========  ========
3 (the database of         +68.3        +13.4     -12.9     +12.4
record)
9 (to ``delaybuf_93``)     +51.1        +7.9      -8.7      +1.9
10                         +48.2        +5.1      -8.0      -0.9
11 (the whole chain)       +43.9        +0.9      -6.8      -5.1
=========================  ===========  ========  ========  ========

(Latest port register: after the mean clock arrival of all sinks, the
mean that sign-off uses.) The hold misses left, 19 at FF and one at SS,
were scan-in pins whose data paths have no slower flavour left: hold
cells already RVT, or none. The RVT flavour of the 20 launching
registers took each of them to +2.4 ps or more, and their outputs kept
over 200 ps of setup at SS.

The step (commit 5b30e37) now goes on down the chain while the branch's
mean lies more than 5 ps after the whole tree's or one of its port
registers more than 42 ps after it, and a swap stays while the worst
setup stays above -30 ps. A first run with a floor of -20 ps kept the
chain's last buffer out (-22.8 ps against -18.6 ps before), with the
latest port register at +48.2 ps. A new step after the common hold
swaps gives the launching register of each hold miss left the slower
flavour (``register_hold_swaps``); its first run stopped on a variable
that its procedure did not declare, and the stage was run again.

The stage swapped the eight buffers, the setup swaps took the worst
setup back to +9.9 ps, and 30 register swaps left no endpoint under
2 ps in the session. The final stage's fresh session read setup +16.3 ps
at SS and hold +2.3 ps at FF and +5.5 ps at SS.

2.2 Port skew at every corner
-----------------------------

Sign-off on that database (``signoff run signoff/xacc.toml -j 6
--record``) read hold at FF +2.3 ps, so that its pending row failed as
having nothing under it (SIGNOFF FAIL), and port skew at SS 43.9 ps, but
at TT 48.1 ps and at FF 50.1 ps on four registers (the record ready
copies of banks 1 and 3, the reset register and port 3's update ready),
21 ps later at FF than any other port register: on two leaves of the
branch net ``clknet_2_2_0_net9555_regs``, whose wires weigh more against
the cells at FF. Sign-off judges port skew at every corner; the pending
row had named SS alone.

A session on that database gave SLVT to the buffers on those registers'
tree path, from the leaf up: both leaves took the latest to +45.5 ps at
FF, and the branch buffer above them too to +43.1 ps at FF, with the
worst setup at SS from +16.3 to -1.5 ps.

A new step after the late-branch step (commit dcbe4f6) takes each port
register more than 45 ps after the mean at SS or FF and gives SLVT to
the buffers of its tree path from its leaf up, while it stays over,
with a swap kept while the worst setup stays above -40 ps. It swapped
``clkbuf_leaf_46_net9555_regs``, ``clkbuf_2_2_0_net9555_regs`` and
``clkbuf_1_1_0_net9555_regs``; ``clkbuf_leaf_47_net9555_regs`` stayed
out (-40.5 ps). The four registers went from 50.1, 48.6, 48.6 and 48.4
ps to 43.0, 45.0, 45.0 and 44.8 ps at SS or FF. The setup swaps took the
worst setup back to +12.9 ps, 29 register swaps followed, and the final
stage read setup +24.7 ps at SS, hold +1.4 ps at FF and +5.5 ps at SS.
On the flow's extraction the latest port register then stood at
+29.4 ps at SS, +39.6 ps at TT and +45.0 ps at FF.

Every swap of both steps is between threshold flavours: the cells keep
their layout, pins and wires, so the route is that of record.

3 Sign-off
==========

3.1 Accumulator
---------------

``signoff run signoff/xacc.toml -j 6 --record`` on the accumulator of
section 2.2, with both of its rows taken out of ``signoff/pending``:
**SIGNOFF PASS xacc, 28 passed** (not applicable: frozen, antenna,
rebuilt, levels, faults, record), in 27 minutes:

* setup +18.8 ps at SS (``rst_n`` into ``reset_n``); hold +2.0 ps at FF
  (``g_bank[2].u_bank.in_meta[13]`` into the scan-in pin of bank 1's
  ``header_pointer[3]``), +3.7 ps at TT, +5.5 ps at SS;
* port skew 29.4 ps at SS, 39.6 ps at TT and 45.0 ps at FF (at most
  47.05 ps; ``reset_n`` the latest), clock slew 51.8 ps;
* static drop 0.16% (1.15 mV) with 55.4 mW; DRC and LVS pass; mutants
  90%, control logic 95%; update rate 2.000 cycles per vector.

The run on the database of section 2.1 (same command) gave **SIGNOFF
FAIL xacc, 26 passed**: failed ``slack`` (the pending hold row had
nothing under it; hold at FF +2.3 ps), open ``clocks`` (port skew 48.1 ps
at TT and 50.1 ps at FF). Its figures in ``runs/signoff.csv`` were
replaced by the run above.

3.2 Top
-------

The top was rebuilt twice from its floorplan. The first build, on the
views of section 2.1, was stopped in detailed routing when those views
were replaced; its logs were overwritten by the second. The second, on
the views of section 2.2 (``make xeng-gds``), read at the tree stage
+20.2 ps of setup at SS and -24.0 ps of hold at FF before repair, the
same figures as the build before; at global route +29.9 ps and +6.4 ps;
after the threshold-swap ECO +28.2 ps and -13.7 ps on the flow's
extraction; the routed ECO added 69 hold cells at partition inputs, 3 at
input ports and 2 slew buffers, and routed 695 nets in one session (no
DRT-1231), ending at 0 violations; the final stage read setup +28.1 ps
at SS, hold +2.7 ps at FF and +6.5 ps at SS, with 22,484 cells.

``signoff run signoff/xeng.toml -j 7 --record`` on it: **SIGNOFF PASS
xeng, 29 passed** (not applicable: frozen, antenna, rebuilt, faults,
record), in 41 minutes:

* setup +22.9 ps at SS (``vis_ready`` into ``u_output.output_data[97]``);
  hold +2.7 ps at FF, +6.2 ps at TT, +6.5 ps at SS;
* port skew 31.0 ps at SS (at most 47.05), clock slew 52.9 ps;
* static drop 1.13% (7.9 mV) with 182.9 mW; DRC and LVS pass; mutants
  100%, control logic 90%;
* levels: both partitions' runs pass on the same GDS files (the tile's
  of run record "Every level rebuilt from an empty build folder", the
  accumulator's of section 3.1).

4 The project's own checks
==========================

On the same build:

* ``make flat-timing``: PASS. Setup +19.7 ps at SS, hold +2.0 ps at FF
  and +5.5 ps at SS in func; across the partitions setup +31.7 ps at SS,
  hold +2.6 ps at FF and +13.7 ps at SS; shift mode passes.
* ``make clock-insertion``: FAIL. clk at SS reaches its 36,730 sinks at
  641.1 to 875.5 ps (skew 234.5 ps), at FF 400.4 to 541.7 ps (141.3 ps);
  rclk passes (172.5 ps, 19.4 ps at SS).
* ``make design-targets``: FAIL on utilization as before (xtile 63.7%,
  xacc 57.3%); SLVT share passes (xtile 6.2%, xacc 7.7%, top 3.6%, slice
  6.4%); the top's channels are 11.9 to 12.0 um.
* ``make scan-shift``: PASS on the tile (4,087 flops), the accumulator
  (2 chains, 30,934 bits) and the top (8 chains, 73,564 bits).
* ``make update-latency``: PASS, 6 cycles at worst on the RTL and on the
  accumulator's final netlist.

5 The make signoff command
==========================

``scripts/signoff.sh`` compared a level's last log line with exactly
``SIGNOFF PASS``, but that line goes on with the level and the counts,
so it counted every level as failed; it now takes a line that starts
with ``SIGNOFF PASS LEVEL:`` (commit abc345c). ``make signoff`` then ran
once on this build, with every stage up to date (its ``make`` step
rebuilt nothing), in 91 minutes at 8 cores a sign-off run: xtile, xacc
and xeng SIGNOFF PASS (28, 28 and 29 passed, with the same figures as
above in ``runs/signoff.csv``), check-reset-x, scan-shift,
update-latency and flat-timing PASS, design-targets and clock-insertion
FAIL as in section 4, so the command ended with ``FAIL: design-targets
clock-insertion``.

6 CI
====

``make ci`` passed 12 of 12 in a clean clone with an empty HOME at commit
9ac7aa1, in 14 minutes.

7 Not run
=========

* The tile was not built again; its sign-off ran again only within
  ``make signoff``.
* ``make targets-faults`` and the other checks' fault runs: the checks
  did not change. ``scripts/signoff.sh`` was seen to fail on the two
  checks that miss, not on a level that fails sign-off.
