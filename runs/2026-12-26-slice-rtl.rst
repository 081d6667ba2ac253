..
   ============================================================================
   2026-12-26-slice-rtl.rst : four RTL mends, laid out from an empty build
   ============================================================================

=================================================================
Run record: four RTL mends, laid out from an empty build folder
=================================================================

1 What was run
==============

The build folder began empty, so every level was built again from
synthesis by ``make`` on the RTL with the four mends of section 2.1, at
the thread counts that ``flow/flow.mk`` pins (4 a stage, 8 for detailed
routing and the ECO stages, 14 for the accumulator's detailed routing).
Testbench runs were written for the four faults and run with Verilator on
the RTL before and after the mends.

* Tile: ``make xtile-views xtile-gds`` from synthesis, then its ECO stage
  again after the flow change of section 2.3, and a routed ECO stage
  (section 2.4). ``signoff run signoff/xtile.toml -j 5 --record`` and
  ``make scan-shift SCAN_LEVELS=xtile`` ran on the result.
* Accumulator: ``make xacc-views xacc-gds`` from synthesis. At the time of
  this record it had reached detailed routing (section 2.5).
* Top: synthesized only.
* ``make rate-probe`` on the new RTL, and ``make ci`` in a clean clone.

2 Findings and changes
======================

2.1 RTL mends and their testbench runs
--------------------------------------

Each part below of the new ``changes`` run fails on the RTL of commit
240efca and passes on the RTL with the mends (Verilator, each part run
alone with ``+test=NAME``). They were first four runs of their own, and
sign-off's design check then failed ``bench/runs: 15 runs (at most 12)``,
so they became the parts of one run, each ended by a flush and a core
reset.

==================  ====================================  ==========================================
Part                Before the mend                       After the mend
==================  ====================================  ==========================================
``rate_history``    2,352 cycles a frame after a flush    2,048 cycles a frame after the flush and
                    (2.297 cycles per vector), 2,048      after a core reset
                    after a core reset
``pool_change``     first updates in B's new bins return  no record from the new bins' first period
                    the bins' contents with PERIOD 2
``cadence_change``  PERIOD 4 (10 frames) and 5 (11        PERIOD 3 in updates and flush records
                    frames) where 3 is expected
``queue_full``      QUEUE 0x007F007F with the input       QUEUE 0x00800080
                    stalled, 152 records held
==================  ====================================  ==========================================

The mends:

* Each bank arbiter's round-robin pointer starts again from port 0 in a
  cycle without a grant while the accumulator reads idle
  (``rtl/xacc_arbiter.sv``).
* A table write reads the word that it replaces, and when EN, MERGE or
  BASE differ the slot returns to state none in the cycle after the write
  (``rtl/xtile_table.sv``, ``rtl/xtile_slots.sv``).
* The spare code of the period state marks the first base period of a
  later period, with the closed period's last phase L kept in the phase
  field, and PERIOD = count - L - 1 in updates and in the flush walk
  (``rtl/xtile_slots.sv``, ``rtl/xtile_results.sv``).
* The output queue's registered room counts the grant actually made
  (``rtl/xeng_output_queue.sv``).

The tile-rotation check of the ``bank_conflict`` run set the banks' last
grants with a lead block before a flush, which the arbiter restart now
clears; it failed on the new RTL (1,048 against 1,016 cycles). With a
history-free arbiter some port is favoured first, so tables that contend
at a bank can no longer time alike under rotation. The check now gives
each tile two banks of its own. A copy of one port's queue that offers
only its oldest entry fails it (UPDATE_STALLS rises of 576, 640, 640 and
544 against 480 for every rotation on the good RTL).

``make rate-probe`` reads 2.016, 2.001 and 2.078 cycles per vector on its
three tables, as before the mends.

2.2 Icarus and the period state
-------------------------------

The first ``make ci`` of the new RTL failed its four-state reset check:
Icarus refused the enumerated ternary in ``xtile_slots.sv`` ("This
assignment requires an explicit cast"). The assignment now casts to the
state type. Synthesized in a clean clone, the cast RTL gave the tile's
netlist byte for byte, so the layout stands.

2.3 Setup on a tile input at sign-off
-------------------------------------

The tile's first sign-off failed ``setup/func/SS`` at -7.5 ps on
``bc_data[118]`` into ``u_receive.in_data[118]``, a path with five hold
cells from the broadcast inputs' hold repair and 47.9 ps of hold left at
FF. The flow's ECO stage had read +18.4 ps of setup at SS. The port
budgets count from the register nearest the mean clock arrival, which the
SDC picks as it is read, and the flow's ECO, routed ECO and final
sessions read the SDC before the extracted parasitics. They now read it
again after ``read_spef``. The accumulator's setup swaps moved unchanged
into the common ECO as a procedure, which the tile now calls too (15 ps
on input paths, 5 ps elsewhere). The ECO stage then found 11 input
endpoints under 15 ps and 5 others under 5 ps, made 13 swaps and read
setup +15.6 ps at SS, hold +5.2 ps at FF.

2.4 Slew on a long tile net
---------------------------

The second sign-off passed slack and failed ``slew`` at FF: 16 pins of
``net1708`` (a BUFx10 driving 122 lane gates) at up to 322.0 ps against
320 ps. The ECO's slew swap had given the driver SLVT. The slew is the
wire's: the flow's extraction read 322, 324 and 328 ps at the worst pin
with the driver in SLVT, LVT and RVT. The tile now has settings for the
routed ECO stage (``flow/xtile/eco_route.tcl``), which put one
``BUFx4f_ASAP7_75t_L`` in front of the net's 47 loads over 300 ps, added
no hold cell and routed to 0 violations. Its routed extraction reads no
pin over the target.

2.5 The accumulator
-------------------

========================  ==============  ==============
Accumulator               Clock tree      Global route
========================  ==============  ==============
Setup at SS               +0.1 ps         -27.4 ps
Hold at FF                -66.2 ps        +6.8 ps
Clock latency at SS       363 to 476 ps   359 to 480 ps
Cells                     55,975          59,653
Utilization               56.8%           57.6%
========================  ==============  ==============

Global routing had no overflow. Detailed routing at 14 threads, beside
the tile's runs, testbench builds and a CI run, read 27,578
violations after its first pass (28,036 in the build of record) and took
77 minutes for it.

2.6 The slice's views
---------------------

``flow/views.tcl`` now writes a view of a level with more than one clock,
and ``make xeng-views`` writes the slice's abstract and a model a corner
from the functional mode. On the tile's final database the new script
and the previous one wrote the same LEF and three models, byte for byte.
A two-clock block of about 400 cells, run as level ``xeng`` through the
same rules, gave ``reg_*`` checks and clock-to-output arcs on ``rclk``,
``in_*`` and ``vis_ready`` on ``clk``, and each clock port's tree paths at
its own clock's mean arrival. The slice itself has no final database yet.

3 Sign-off
==========

``signoff run signoff/xtile.toml -j 5 --record`` on the tile of section
2.4: **SIGNOFF PASS xtile, 28 passed** (not applicable: frozen, antenna,
rebuilt, levels, faults, record), in 38 minutes at ``-j 5`` beside the
accumulator's routing:

* setup +16.4 ps at SS, hold +5.2 ps at FF;
* port skew 24.6 ps at SS, 15.6 ps at TT, 12.0 ps at FF (at most
  47.05 ps); signal slew at FF at most 276.1 ps;
* static drop 0.40% (2.8 mV) with 26.2 mW; DRC and LVS pass;
* mutants 28 of 30 caught, control logic 16 of 20 (one proved
  equivalent). The survivors of the control draw: the receive buffer's
  ``half_full`` reset (``rtl/xtile_receive.sv`` line 180), the reset loop
  of the slots' phases (``rtl/xtile_slots.sv`` line 174), ``load_walk``
  stuck at 1 (line 307) and ``walk_period_state``'s select inverted (line
  300). No test was added for them.

The two sign-offs before it, on the tiles of sections 2.3 and 2.4, were
stopped once their failing item was known.

4 The project's own checks
==========================

* ``make scan-shift SCAN_LEVELS=xtile``: PASS, 1 chain, 8,180 bits, on
  the tile's final netlist.
* ``make ci`` in a clean clone of commit dbec27c with an empty HOME: 12
  passed, 0 failed, in 45 minutes beside the accumulator's routing. Its
  bench item read the twelve runs at 64 s in all (``changes`` 23 s), over
  the 40 s that sign-off advises. At the top the mutation item caught 30 of
  30 and 18 of 20 control mutants, with the two survivors of record.
* The twelve bench runs, built with Verilator from the RTL of this record,
  each print BENCH PASS; ``changes`` built from the RTL of commit 240efca
  prints BENCH FAIL, its first error "rate_after_flush of 2.297 cycles per
  vector is above 2.078".

5 Not run
=========

* The accumulator beyond the stage named in section 2.5, its views and
  sign-off.
* The top's layout, its views, its sign-off and the slice's views.
* ``make flat-timing``, ``make clock-insertion``, ``make design-targets``,
  ``make update-latency`` and the accumulator's and top's scan shift.
* ``make signoff`` as one command.
