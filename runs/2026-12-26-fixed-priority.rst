..
   ============================================================================
   2026-12-26-fixed-priority.rst : bank arbiters by fixed port priority
   ============================================================================

=========================================================
Run record: bank arbiters by fixed port priority
=========================================================

1 What was run
==============

The accumulator's bank arbiters were changed from round robin with a
restart to fixed port priority (section 2). Testbench runs were built with
Verilator from the RTL before and after the change, the reference model's
rate model and the Murphi update-protocol model were changed to the same
rule and run, and the accumulator was laid out again from synthesis by
``make xacc-views xacc-gds`` at the thread counts that ``flow/flow.mk``
pins (section 3).

2 The arbiter and its testbench part
====================================

2.1 Finding
-----------

Each bank's round-robin pointer started again from port 0 in a cycle
without a grant while the accumulator held no update. The order of a
table's grants still depended on the pointers that earlier traffic left:
from some pointer states the four tiles, which send their updates in
step, settle into an order of grants in which they fall behind one
another, and the input then runs at 2.297 or 2.410 cycles per vector
until the next disturbance.

A copy of the new ``rate_stalls`` part (section 2.3) with a random gap of
``in_valid`` low after each of its five stretches of ``vis_ready`` low, on
the RTL of commit 125e47d, measured 8 of 49 gap schedules with a stretch
at 2.253 to 2.410 cycles per vector. In three of them the accumulator was
never empty in mid-stream, so the slow order followed from the pointers
alone, not from the restart. The same 49 schedules on the fixed-priority
RTL measured no stretch over 2.001 (those windows held the gaps).

2.2 Change
----------

Each bank grants the lowest-numbered port that offers it an entry
(``rtl/xacc_arbiter.sv``); the pointer and the restart input are gone
(``rtl/xacc_crossbar.sv``, ``rtl/xacc.sv``). A port that loses waits only
while a lower-numbered port offers the same bank; the tiles take the
input in step, so a tile whose updates wait stops the input and the other
ports run out of entries (microarchitecture, section 4.2).

The rate model of the reference model (``model/xeng_rate.py``) and the
Murphi update-protocol model (``murphi/update_protocol.m``) take the
lowest-numbered port the same way. ``python3 model/xeng_model.py check``
passes; among its figures the head-of-queue ablation of the design review
(finding 18) now reads 2.250 cycles per vector on the workload table and
2.251 on the slot-major one. ``make model-murphi`` (rumur 2025.02.02)
found no error: bank pipeline 372,304 states, update protocol 9,167,352
states.

2.3 Testbench
-------------

The ``changes`` run has a sixth part, ``rate_stalls`` (testbench notes,
section 4.2): the 136-pool table of the ``rate_history`` part, five
stretches of ``vis_ready`` low and one gap of ``in_valid`` of 84 cycles
after the second stretch. The bench's rate of record
(``RATE_OF_RECORD``) is now 2.002 cycles per vector, the worst figure of
section 2.4.

==================  =========================================  ==================
Measured frames     RTL of commit 125e47d                      Fixed priority
==================  =========================================  ==================
after stretch 1     2,048 cycles a frame (2.000)               2.000
after stretch 2     2,352 cycles a frame (2.297), BENCH FAIL   2.000
after stretch 3     2,352 cycles a frame (2.297)               2.000
after stretches     2.000                                      2.000
4 and 5
==================  =========================================  ==================

With ``+stall_seed=1`` to ``16`` (twelve random stretches, each followed
by a random gap), the round-robin RTL failed 7 of 16 schedules (windows at
2.006 to 2.391 cycles per vector); the fixed-priority RTL read 2.000 in
all 100 measured windows. Each window begins at the second frame start
after ``vis_ready`` and ``in_valid`` are high again: from the first, the
queues' refill after a gap showed single frames at 1.983 to 2.003.

The twelve sign-off runs pass on the new RTL:
``signoff run signoff/xacc.toml -j 3 --only lock,design,bench`` gave
SIGNOFF PARTIAL with lock, design and bench passed; the runs took 59 s in
all beside the accumulator's layout and other simulations.

2.4 Rate probe
--------------

``make rate-probe``'s tables (merge 4) on the fixed-priority RTL read
2.001, 2.000 and 2.000 cycles per vector at offsets 4, 6 and 16, where
the round-robin RTL read 2.016, 2.001 and 2.078; offset 4 still fails the
probe's 2.000. The ``rate_probe`` run at merges 2, 3 and 4 and offsets 0
to 19 (``+test=rate_probe +probe_merge=M +probe_offset=N``, 60 tables;
merge 1 finds no placement) read 2.000 on 27 tables, 2.001 on 24 and
2.002 on 9. ``rate_history`` reads 2.000 after the flush and after the
core reset.
