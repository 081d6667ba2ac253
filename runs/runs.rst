..
   ============================================================================
   runs.rst : table of flow runs
   ============================================================================

=========================
X-engine slice: flow runs
=========================

Each row below is one run of the flow at 4 threads. Slack is the worst
setup slack at SS with the placement's wire estimate and ideal clocks; hold
is not analysed before the clock tree. Overflow is the global router's
estimate at detailed placement. No run has reached routing, so there is no
DRC count yet.

==========  =====  ==============  ===========  ========  ======  ========  =====  =========  ===========  ======================
Date        Level  Stage reached   RTL          WNS (ps)  TNS     Hold      Over-  DRC        Cell area    Record
                                                                            flow              (um2)
==========  =====  ==============  ===========  ========  ======  ========  =====  =========  ===========  ======================
2026-12-22  xacc   detailed place  first        +6.0      0       --        0      --         6,428        2026-12-22-partitions
2026-12-22  xtile  detailed place  first        +24.2     0       --        0      --         3,398        2026-12-22-partitions
2026-12-22  xacc   detailed place  arbitration  +6.6      0       --        0      --         7,631        2026-12-22-partitions
                                   in progress
2026-12-22  xacc   detailed place  out-of-order +3.6      0       --        0      --         --           2026-12-22-partitions
                                   arbitration
2026-12-22  xeng   global place    64-bit       -1,729    -1.27e6  --       --     --         2,506        2026-12-22-partitions
                                   update word
==========  =====  ==============  ===========  ========  ======  ========  =====  =========  ===========  ======================
