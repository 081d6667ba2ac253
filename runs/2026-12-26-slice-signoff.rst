..
   ============================================================================
   2026-12-26-slice-signoff.rst : the slice laid out on the flush-walk mend
   ============================================================================

=============================================================
Run record: the slice laid out again on the flush-walk mend
=============================================================

1 What was run
==============

The build folder began empty, so every level was built again by ``make``
from synthesis on the RTL of commit b0a0f4c (the four mends of the run
record "Four RTL mends, laid out from an empty build folder" and the
flush walk's check of section 2.1), at the thread counts that
``flow/flow.mk`` pins (4 a stage, 8 for detailed routing and the ECO
stages, 14 for the accumulator's detailed routing).

* Tile: ``make xtile-views xtile-gds``, then ``signoff run
  signoff/xtile.toml -j 6 --record`` and ``make scan-shift
  SCAN_LEVELS=xtile``.
* Accumulator: ``make xacc-views xacc-gds``. Its ECO stage stopped on an
  assertion and its final stage read a hold miss at FF; sections 2.3 and
  2.4 give the changes, after which the stages from the ECO on ran again.
* Top: ``make xeng-synth`` only (section 5).
* ``make ci`` in a clean clone of commit b0a0f4c with an empty HOME.

2 Findings and changes
======================

2.1 The flush walk and a table write
------------------------------------

A table write that moves a slot restarts it in the cycle after the write.
When that cycle was the flush walk's check of the slot, the walk saw an
open period, read the new word and returned bins of the slot's new pool.
The walk now also requires the period state that it takes in its read
state, which is none after such a restart. The ``walk_restart`` part of
the ``changes`` run moves one of tile 0's slots a searched number of rclk
cycles after CTRL.FLUSH and sweeps the slot so that the walk's check
crosses the restart. On the RTL before the mend it failed at slot 21
(records from bin 1536, on all three tries). On this RTL it passes, and
all twelve bench runs pass (Verilator).

2.2 The tile
------------

The tile's layout repeats at the pinned thread counts: global route read
+18.6 ps of setup at SS, the same figure as a build of the same inputs
that a machine restart stopped before sign-off.

==========================  ===========  ===========  ===========
Tile                        Global       ECO          Routed ECO
                            route        stage        and final
==========================  ===========  ===========  ===========
Setup at SS                 +18.6 ps     +17.0 ps     +17.0 ps
Hold at FF                  +8.3 ps      +1.2 ps      +2.2 ps
Cells                       26,302       26,302       26,303
Utilization                 63.6%        63.6%        63.6%
==========================  ===========  ===========  ===========

The ECO stage made 7 setup swaps and 16 hold swaps. The routed ECO stage
found no pin over its 300 ps slew target, so it added no slew buffer,
and added one hold cell. Its router stopped once with DRT-1231 and the
stage's second session ended with 0 violations.

2.3 An assertion in the accumulator's ECO stage
-----------------------------------------------

The accumulator's ECO stage stopped in its last step, the leaf swaps for
input hold paths, on an assertion of the timing graph
(``stl_vector.h:1149 ... sta::TableBlock<sta::Edge>``), right after its
first swap. The step read each path end of one search after the swaps
before it had changed the timing, and such a path end points at freed
edges. It now lists the endpoints by name first, as the other hold steps
do. The stage then ran to its end with 15 leaf swaps.

2.4 Hold at FF on the accumulator
---------------------------------

The final stage's session read -4.3 ps of hold at FF on ``up3_data[0]``
into ``g_port[3].u_queue.candidate[25]`` (TNS -13.3 ps, 9 endpoints
under 0), and -3.6 ps on bank 0's write data into its SRAM. Every cell
on those paths was RVT already (``HB1xp67``, ``BUFx2``) and the capture
leaves SLVT, so no swap could mend them. The accumulator now has settings
for the routed ECO stage (``flow/xacc/eco_route.tcl``), with a hold
margin of 4 ps.

On the extraction of the ECO's database the stage found 86 endpoints under
that margin and the hold repair added 81 delay cells (-4.33 ps to
+4.04 ps), then 10 delay cells at input-port endpoints under 5 ps. It
found 24 pins over its 300 ps slew target on one net and put one
``BUFx4f`` in front of them. The 92 new cells were legalized with at most
1.9 um of displacement. The routing session of the changed nets stopped
twice with DRT-1231 (a pin without an access point) on scan-enable pins
that no edit had touched, ``g_port[3].u_queue.candidate[471]`` at 70% of
its first pass (979 violations at 30%, 1,600 at 60%) and a bank 4 record
register at 90% (2,061 violations), about 30 minutes a try at 8 threads.
Each time the stage took the wires off the named pin's net and routed
again. The third and last session was still in its first pass when this
record was written, so the accumulator has no final database of this RTL.

2.5 The bench lists of the partitions
-------------------------------------

The first sign-off of the tile named the flush walk's control mutant that
takes the walk's period state in the WALK_SLOT cycle as a survivor, where
the ``walk_restart`` part fails on it. The tile's and the accumulator's
design files listed the eleven runs that came before ``changes``, so
sign-off's bench and mutation items at those levels never ran it. Both
lists now end with ``changes``. The window of that mutant is one clock
cycle: a table write that completes in the cycle before the walk's check
of its slot. On the RTL the part passes over 28 clock periods from 0.930
to 0.957 ns and on the mutant it fails at each (Verilator, in a copy of
the RTL), and it now tries the slots around its crossing four more times
in place of two.

3 Sign-off
==========

3.1 Tile
--------

``signoff run signoff/xtile.toml -j 5 --record`` on the tile of section
2.2, with the bench list of section 2.5: **SIGNOFF PASS xtile, 28 passed**
(not applicable: frozen, antenna, rebuilt, levels, faults, record), in
about 28 minutes beside the accumulator's routed ECO stage:

* setup +18.5 ps at SS (``bc_data[115]`` into ``u_receive.in_data[115]``),
  hold +2.2 ps at FF (a scan-in pin in the result buffer);
* port skew 14.9 ps at SS, 15.5 ps at TT, 14.1 ps at FF (at most
  47.05 ps); clock slew 27.9 ps; signal slew at most 273.1 ps at FF;
* static drop 0.42% (2.95 mV) with 26.2 mW; DRC and LVS pass;
* bench 15 of 15 items, the runs 50 s in all (over the advised 40 s);
* mutants 28 of 30 caught, control logic 17 of 20 (one proved
  equivalent). The survivors are the five that the testbench notes,
  section 5, give as changes that no port test can see.

The first sign-off of the same layout, with the eleven runs, also passed
28 items with the same figures but for the mutation item, which named the
walk's mutant of section 2.5 as a sixth survivor.

4 The project's own checks
==========================

* ``make scan-shift SCAN_LEVELS=xtile``: PASS, 1 chain, 8,180 bits, on
  the tile's final netlist.
* ``make ci`` in a clean clone of commit b0a0f4c with an empty HOME: 12
  passed, 0 failed, in about 14 minutes beside the tile's and the
  accumulator's layout runs. At the top the mutation item caught 30 of 30
  and 18 of 20 control mutants, with the two survivors that the README
  lists.
* ``make ci`` in a clean clone of commit 22fa710 (the bench lists of
  section 2.5 and the ECO mend of section 2.3) with an empty HOME: 12
  passed, 0 failed, in 1,075 s beside the accumulator's routed ECO stage.
* A monitor in a copy of the bench, not kept, read at most 16 cycles
  from a table access to ``cfg_ack`` over the twelve runs (``port_reset``,
  tile 1), within the bound of 70 cycles in the microarchitecture, section
  3.7. The bench has no check of that bound.

5 Not run
=========

* The accumulator's routed ECO stage to its end, its final stage, views
  and GDS, and its sign-off.
* The top's layout, its sign-off and the slice's views (``make
  xeng-views``).
* ``make flat-timing``, ``make clock-insertion``, ``make design-targets``,
  ``make update-latency`` and the accumulator's and top's scan shift.
* ``make signoff`` as one command.
