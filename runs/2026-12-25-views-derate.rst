..
   ============================================================================
   2026-12-25-views-derate.rst : derates in the partitions' views
   ============================================================================

==================================================
Run record: derates in the partitions' views
==================================================

1 What was run
==============

The build folder of the rebuild at commit 70b259c (run record "Every
level rebuilt from an empty build folder"), with the top's routed ECO of
commit f05c5e4 (run record "Routed ECO in a session of its own"), was
copied three times:

* for a trial of repeaters on the accumulator's tree wires, run from its
  tree stage and stopped in global route (section 3.1);
* for a trial of the routed ECO stage on the accumulator with one tree
  buffer taken out (section 3.3);
* for the build of record: the partitions' views written again with the
  change of section 2.1 (``make xeng-gds``), then, after the fix of
  section 2.2, the top rebuilt from its floorplan on them (``make
  xeng-gds`` at commit af60ef8), followed by sign-off and the project's
  own checks (sections 4 and 5).

The tile's tree stage ran again in the first copy, since the stage script
had changed, and gave a database identical byte for byte to the signed-off
one; ``signoff run signoff/xtile.toml -j 4 --record`` on that copy gave
the same verdict and figures as before (SIGNOFF PASS, 28 passed). The tile
and the accumulator were not built again in the build of record.

Analyses were run by hand in sessions of their own (``openroad``) on the
signed-off accumulator's final database and the flow's extraction of it,
with the level's SDC, at SS and FF.

2 Findings and fixes
====================

2.1 The views left out the derates
----------------------------------

``make flat-timing`` on the rebuild read hold on the broadcast into tile 1
at -10.2 ps at FF (``u_broadcast.bc_data[213]`` to
``u_tile1/u_receive.in_data[85]``), where the top's sign-off on the
tiles' views read +2.9 ps at worst. On that flat path the capture clock
takes 220.5 ps inside the tile and the data 67.5 ps, both with the SDC's
5% derate (late on the clock, early on the data). The tile's fast view
gave the pin (``bc_data[85]``) a hold check of 142.7 ps on a falling
input; the same check computed from the flat path without the derates
is 143.4 ps, and with them 157.5 ps.

A tile session that wrote the timing model once with the level's derates
and once after setting them to 1.0 wrote the same hold check at that pin
(147.6 ps; this session kept the clock port's driving cell, which the
views take off). ``write_timing_model`` leaves the derates out. The top
derates a view's arcs as it derates any cell, but a setup or hold check
is a value, not a delay, so every input check of a view lacked the
derate on the partition's own clock and data delays.

The view stage (``flow/views.tcl``) now reads, for each data input and
each edge, the worst hold and setup slack from the pin with the input
delay at 0, once with the level's derates and once without them, and adds
the difference to the view's check. The clock port is left out; a check
that has no path, a table that is not a scalar, or a difference that
would lower a check stops the stage. What the checks gained, scan enable
left out (it takes up to 99.8 ps of setup, at SS on the accumulator):

=========  ======  ==================  ==================
Level      Corner  Hold (ps)           Setup (ps)
                   min / median / max  min / median / max
=========  ======  ==================  ==================
xtile      SS      21.5 / 23.3 / 26.1  21.3 / 23.0 / 25.9
xtile      TT      15.8 / 17.0 / 18.8  15.7 / 16.8 / 18.7
xtile      FF      12.6 / 13.5 / 14.8  12.5 / 13.3 / 14.6
xacc       SS      22.6 / 26.1 / 35.1  16.2 / 25.7 / 35.0
xacc       TT      16.5 / 19.2 / 25.9  12.5 / 18.8 / 25.7
xacc       FF      13.1 / 15.3 / 20.7  10.4 / 15.0 / 20.6
=========  ======  ==================  ==================

At the tile's ``bc_data[85]`` the falling hold check at FF went from
142.7 to 156.7 ps, the flat path's figure within 1 ps.

2.2 The top's stages did not hash the views
-------------------------------------------

With the new views, ``make xeng-gds`` wrote the six views, ran the top's
floorplan again and wrote the GDS, and ran no other stage of the top. The
floorplan stage was the only one of the top that hashed the views, and
its database came out byte for byte as before, since the views' timing
does not change a floorplan; every later stamp therefore matched. Each
stage of the top from the scan swap on now hashes the views as well
(``flow/flow.mk``, commit af60ef8), and ``make xeng-gds`` then ran the
top from its scan swap to its GDS.

3 The accumulator's two open items
==================================

Both items lie on the free tree (the registers behind the tree builder's
chain of nine delay buffers, ``delaybuf_85_clk`` to ``delaybuf_93_clk``):
the four port registers up to 68.35 ps after the port registers' mean
arrival at SS (71.9 ps on the flow's extraction), and the scan-in pins of
bank 2's record header, whose clock comes at the far end of the branch
net ``clknet_2_2_0_net9555_regs``.

3.1 Repeaters on the tree's wires (trial, stopped)
--------------------------------------------------

On the flow's extraction of the signed-off accumulator that branch net
is one BUFx12 driving 13 leaf buffers over a half perimeter of 172 um,
with 191 ps of slew and 61 ps of wire delay at its last load; two more
branch nets of the free tree span 154 and 150 um (103 and 112 ps of
slew). The tree stage was run with ``cts_max_wire_length`` 60 um and
BUFx12 repeaters, as at the top. It added 45 repeaters on 31 nets. On
the tree stage's own estimate:

==================================  ===========  ===========
Figure at the tree stage (SS)       Signed-off   Repeaters
==================================  ===========  ===========
Clock latency (ps)                  407.2 to     432.7 to
                                    481.4        528.2
Clock spread (ps)                   74.2         95.4
Latest port register from the       +41.6        +50.3
port registers' mean (ps)
Hold at FF after repair (ps)        -45.3        -46.9
==================================  ===========  ===========

On the path to ``g_bank[3].u_bank.u_record.ready_copy`` the leaf buffer
went from 91.2 to 31.4 ps, but the two repeaters ahead of it took 41.8
and 33.9 ps, and a repeater at the root added 26.5 ps to every register.
The late leaves came no earlier against the mean, so the trial was
stopped in global route and the setting was not kept.

3.2 Where the free tree's lateness comes from
---------------------------------------------

Against the tree stage's estimate, the extracted routed accumulator put
each port register on average where the estimate did (mean drift 0.0 ps,
standard deviation 7.9 ps over 1,062 port registers), but the free tree's
record registers drifted late by 23.5 to 41.2 ps: the four that sign-off
names from +30.7 to +41.6 ps on the estimate to +69.4 to +72.3 ps
extracted. The flow's own figures show the gated branches coming early
once the wires are known: the earliest clock arrival at SS was 407.2 ps at
the tree stage, 370.3 ps at global route and 332.0 ps on the extraction,
while the latest fell only from 481.4 to 462.0 ps. The free tree's port
registers also spread among themselves: on the extraction the record
registers' valid flags stand at +10.9 to +30.1 ps and their ready copies
at +27.9 to +72.3 ps, so that a shift of the whole free tree earlier
meets the 47.05 ps limit at both ends only between about 25 and 58 ps.

A session on the signed-off database took the chain's last buffers out of
the tree one at a time (their wires left as they were) and read the
flow's extraction at SS and FF:

=============  ===========  ==========  ========  ========  ========
Buffers taken  Latest port  Port regs   Setup SS  Hold FF   Hold SS
out            register     over 47.05  (ps)      (ps)      (ps)
               (ps)         ps
=============  ===========  ==========  ========  ========  ========
none           +71.9        4           +13.4     -12.9     +12.4
1              +49.4        1           +2.6      -5.6      -3.4
2              -33.6        0           -18.4     -15.8     -24.4
3              -55.0        5           -39.2     -28.4     -45.2
=============  ===========  ==========  ========  ========  ========

One buffer (about 22 ps) is not enough for the port registers, and two
cost more setup than the accumulator has: the paths from the gated
branches into the free tree lose setup with every ps of the shift.

3.3 Routed ECO with one tree buffer out (trial)
-----------------------------------------------

The routed ECO stage (``make xacc-eco-route``, 8 threads) ran on the
signed-off accumulator's threshold-swap ECO database with a step that
takes listed tree buffers out of the tree (their loads move to the
buffer's input net) and these settings in ``flow/xacc/eco_route.tcl``
(both on the branch ``xacc-tree``, commit 53bd27c, not on the main line):

::

    set eco_slew_target       300.0
    set eco_slew_cell         BUFx4f_ASAP7_75t_L
    set eco_hold_margin       5
    set eco_hold_setup_margin 10
    set eco_port_hold_target  0
    set eco_clock_bypass      {delaybuf_93_clk}

The shift figures of section 3.2 measure from the port registers' own
mean. Sign-off measures from the mean of all sinks (386.1 ps at SS on the
flow's extraction, where the port registers' mean is 382.5 ps): the
flow's extraction then reads the signed-off accumulator at +68.3 ps (sign-off:
68.35 ps), and with the buffer out at +45.9 ps, 1.2 ps under the limit.

The edit session took the buffer out, and hold repair put in 7 delay
cells (hold at FF from -12.9 ps to +5.0 ps before routing): 64 cells added
or resized, 1 removed, 128 nets' wires removed. The stage then made its
three routing tries (``reports/5_4_eco_route.router1.txt`` to
``router3.txt`` in the trial's build folder):

=======  ===================================  ===================================
Try      Router passes                        End
=======  ===================================  ===================================
1        pass 0: 843 violations at 40%        DRT-1231 on the scan enable pins of
                                              two bank 7 record registers
2        pass 0: 2,177; pass 1: 2,048         DRT-1231 at 20% of pass 2, on the
                                              scan enable pins of record
                                              registers of banks 1 and 2
3        pass 0: 2,199; pass 1: 2,050         stopped by hand at 10% of pass 2
=======  ===================================  ===================================

The signed-off route stage of the same accumulator read 27,537, 5,215,
4,122, 203, 20 and 0 violations after its passes 0 to 5 (22, 28, 24, 16, 3
and 0 minutes at 14 threads). Of the 2,177 violations after pass 0 of
try 2, 702 were M1 and 1,327 M2 metal spacing. Pass 0 took 35 minutes and
4 hours 18 minutes of processor time at 8 threads, and its track
assignment took 263,347 vertical wires: the router works over the whole
accumulator, not only the 128 nets, and the stage's routing takes about
as long as the route stage's.

So no try reached the pass at which the route stage's count fell from
4,122 to 203: two were ended by DRT-1231 (a pin without an access point),
each time on scan enable pins of record registers that no edit touched
and each time on other pins, and the third was stopped. Whether the
stage's routing would close on the accumulator is therefore not known;
the earlier trials, stopped after their second pass at about 2,000
violations, do not show it either. No database came of this trial, and
the step and the settings stay off the main line.


4 Sign-off
==========

``signoff run signoff/xeng.toml -j 7 --record`` on the top rebuilt on
the derated views (``make xeng-gds`` at commit af60ef8):
**SIGNOFF OPEN xeng, 28 passed; open: levels** (not applicable: frozen,
antenna, rebuilt, faults, record), in 41 minutes:

* setup +20.3 ps at SS (``vis_ready`` into ``u_output.output_data[99]``);
  hold +3.4 ps at FF, +6.0 ps at TT and +8.4 ps at SS;
* port skew 31.2 ps at SS (at most 47.05), clock slew 50.8 ps at TT (at
  most 60);
* static drop 1.13% (7.9 mV) with 182.9 mW; DRC and LVS pass; mutants
  100%, control logic 90% (the two survivors as before);
* levels: the tile's run passes on the same GDS; the accumulator's says
  OPEN, so the top stays open.

A first run on the same top failed ``levels`` on both partitions ("no
run of its own has judged this GDS"): ``make`` had written the partitions'
GDS again, since the worktree's checkout left ``flow/gds.sh`` newer than
the streams, and a stream carries the date that it was written. The
partitions' signed-off GDS files were put back (their final databases and
DEFs are identical byte for byte to the signed-off ones), the GDS rule now
stamps its inputs by content (commit 0e5227c), and the top's GDS was
written again from them before the run above.

The top's stages on the derated views, against the build before:

=========================================  ==========  ==========
Stage figure                               Derated     Before
                                           views
=========================================  ==========  ==========
Tree, balance buffers                      165         231
Threshold-swap ECO, setup at SS / hold     +25.4 /     +17.5 /
at FF on the flow's extraction (ps)        -15.4       -4.6
Routed ECO: hold cells at partition        70 / 5      11 / 4
inputs / at input ports
Routed ECO, DRC; hold at FF / SS           0; +3.4 /   0; +2.9 /
after it (ps)                              +8.4        +10.2
Cells at the top                           22,490      21,995
=========================================  ==========  ==========

5 The project's own checks
==========================

On the build of record (tile and accumulator as signed off, the top
rebuilt on the derated views):

* ``make flat-timing``: FAIL on the accumulator's item alone. Across the
  partitions every mode and corner passes: hold +2.8 ps at FF and +13.6 ps
  at SS in func (before: -10.2 and -3.1 ps), setup +32.2 ps at SS. The
  only failing endpoints are the accumulator's 25 scan-in pins at -12.9 ps
  at FF (before: 193 endpoints). Setup at SS is +13.3 ps at worst.
* ``make clock-insertion``: FAIL. clk at SS reaches its 36,730 sinks at
  638.8 to 873.6 ps (skew 234.8 ps; before 646 to 908 ps and 261.4 ps), at
  FF 398.8 to 540.3 ps (141.5 ps); rclk passes (19.4 and 7.6 ps).
* ``make design-targets``: FAIL on utilization as before (xtile 63.7%,
  xacc 57.3%); SLVT share passes (top 3.6%, slice 6.4%); the top's
  channels are 11.9 to 12.0 um.
* ``make scan-shift``: PASS on the tile (4,087 flops), the accumulator (2 chains,
  30,934 bits) and the top (8 chains, 73,564 bits, partitions included),
  on their final netlists.

6 CI
====

``make ci`` passed 12 of 12 in a clean clone with an empty HOME at commit
134fe99, in 12 minutes.

7 Not run
=========

* The accumulator was not built again; its sign-off of record is the one
  of the run record "Every level rebuilt from an empty build folder"
  (SIGNOFF OPEN, two items). Neither partition's sign-off was run again
  in the build of record: the top's levels item read their reports of
  that rebuild, on the same GDS files.
* ``make signoff`` as one command.
