..
   ============================================================================
   design_review.rst : faults found in the plan and their fixes
   ============================================================================

===============================
X-engine slice: design review
===============================

1 Scope
=======

The plan was reviewed by engineers who had no part in it and were given
only the requirements and the plan. They worked concrete cases through it
(area and pin counts against the floorplan, budgets across boundaries and
corners, the clock and power plans, and the design's own hazards) and
reported only faults that they could show with a failing case. A second
review of the plan, with the same rules, found the cases in rows 14 to 17. Row 18 was found later by the
reference model's rate model and given the same treatment.

2 Findings
==========

Each finding is listed below with its failing case, its severity, the fix
that the specification now holds, and the test or run that covers it. Test
names are runs of the top-level testbench (``+test=NAME``) unless another
tool is named.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - No fixed map of bins to banks carries every table. 136 baselines
       with m = 4 at pool bases 0, 2, 4 and so on put 128 updates of a
       block into bank 0, so the input runs at 8 cycles per vector.
     - high
     - The specification states the bank rule (at most 20 updates per bank
       and block; the rate model found stalls at 28, because four tiles in
       step bunch their updates). The reference model packs tables to it, and
       UPDATE_STALLS counts the cost of a table that breaks it. The
       requirement's class of tables is listed as a known limitation, not
       eased.
     - ``bank_conflict``; reference model ``check``
   * - 2
     - Every baseline rolls over on channel 0 with m = 4 and D = 1: 136
       first updates meet a queue that takes 64 per block, and two-entry
       record buffers stall the input for 21 to 29 cycles each time.
     - high
     - Record slots are reserved at the grant, the record buffers hold 12,
       and accumulates from other ports are still granted.
     - ``rollover``; reference model ``check``
   * - 3
     - An in-order result buffer takes 66 cycles per block when 17 updates
       of one pass go to one bank and 17 of the next to another.
     - high
     - The result buffer issues out of order between banks and in order
       within a bank.
     - ``workload``; reference model ``check``
   * - 4
     - A record buffer that only stops granting when full takes four
       grants at edges 1, 3, 5 and 7 into two entries, and loses records.
     - medium
     - Reservation at the grant (finding 2).
     - Murphi update protocol model; ``backpressure``
   * - 5
     - A grant gap of 3 puts a write at grant + 5 and the next read at the
       same edge on a single-port bank.
     - medium
     - A bank refuses a grant one or three cycles after its previous one;
       reads fall at grant + 2 and writes at grant + 5.
     - Murphi bank pipeline model; assertion in the bank; update latency
       script
   * - 6
     - A registered ready with one port register carries one word per two
       cycles, and a late ``bc_ready`` loses vectors in the broadcast
       stages.
     - medium
     - Skid buffers at registered-ready receivers, and ``bc_ready`` counts
       the vectors in flight.
     - ``backpressure``
   * - 7
     - Disabling and enabling the block discards the last period.
     - medium
     - The no-return rule holds only after a reset or flush, and a flush
       returns every open period.
     - ``flush``
   * - 8
     - A core reset during a register handshake clears the acknowledge
       within 3 cycles, which the ``rclk`` synchronizer catches about a
       third of the time, so a write is repeated or lost at random.
     - medium
     - The ``clk``-side handshake state belongs to the register-port
       reset.
     - ``core_reset``, ``port_reset``
   * - 9
     - Applied to ``scan_en``, the rule that every partition port is
       registered stops a shift partway.
     - medium
     - ``clk`` and ``scan_en`` are exempt, and ``scan_en`` is held by case
       analysis in each mode.
     - scan shift simulation
   * - 10
     - At 54% the tile outline of 110 x 40 um leaves 0.096 um2 a cell,
       below the 0.126 um2 of comparable blocks.
     - high
     - One cell area for every partition, and outlines redrawn from the
       first synthesis.
     - floorplan check on the placed design
   * - 11
     - 46 mW of macros and about 55 mW of logic give 2.1 W/mm2 and about
       3.5% drop with one feed point every 50 um.
     - medium
     - Rows of feed points along each M9 strap; the grid's design density
       is stated.
     - ``signoff`` ir at each level
   * - 12
     - The locked cell counts are twice the estimates, so synthesis may
       reach three times an estimate unnoticed.
     - medium
     - None in the limits, which are ceilings. The cell count at first
       synthesis and ``LANES`` are reported against the estimates.
     - first synthesis count per level
   * - 13
     - A 250 ps trunk and 345 ps partition trees give 625 ps of insertion
       with the late derate, over the 595 ps limit.
     - medium
     - Partition trees are budgeted at 310 ps derated.
     - insertion and skew script
   * - 14
     - With ready registered at both ends, a two-entry receiver takes a
       third word that the sender sent on its stale copy of ready, and
       loses it; two entries also carry only 32 updates in 64 cycles.
     - high
     - Every update and record receiver has 4 entries and raises ready
       only while 3 are free.
     - ``backpressure``; assertion in every receiver
   * - 15
     - A flush in mid-frame returns bins that the current period has not
       reached as if they held it, and in the first period after reset
       returns unwritten SRAM contents.
     - high
     - Unreached bins return the previous period, or nothing without one;
       the first period after a flush returns nothing.
     - ``flush``
   * - 16
     - With 250 ps of trunk and 310 ps of partition tree, the visibility
       output misses its 470 ps output delay.
     - --
     - None needed. Port budgets count from the mean clock arrival at the
       port registers, which the chip's clock spine delivers to both
       neighbours alike, so insertion delay does not consume them. The
       binding limit is the spread of the port registers about their
       mean.
     - ``signoff`` timing and clocks at the top
   * - 17
     - A register access during a core reset is acknowledged while the
       register behind it is held in reset, or hangs when the reply it
       waits for is cleared.
     - high
     - An access starts only when the core has been out of reset for 4
       cycles, and an access that a core reset interrupts is repeated
       after it.
     - ``core_reset``
   * - 18
     - Found by the rate model: with each bank taking only the head of each
       port queue, a busy bank at one head blocks the updates behind it for
       other banks, and four tiles in step lose about a ninth of the rate
       (2.250 cycles per vector on a realistic legal table, 2.251 on a
       slot-major one, in the model's check).
     - high
     - Update queues of 8 entries that offer the oldest entry for each bank,
       not only the head.
     - ``workload``, ``rollover``; reference model ``check``
