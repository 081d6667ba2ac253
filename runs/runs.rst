..
   ============================================================================
   runs.rst : table of flow runs
   ============================================================================

=========================
X-engine slice: flow runs
=========================

Each row below is one run of the flow at 4 threads a stage (8 for detailed
routing). Slack is the worst setup slack at SS and hold the worst at FF, on
the wire estimate of the stage reached (placement, global route, or
extraction once routed). Hold is not analysed before the clock tree.
Overflow is the global router's. DRC is the detailed router's count.

==========  =====  ===============  ============  ========  =======  =====  =====  =====  =========  ======================
Date        Level  Stage reached    RTL           WNS (ps)  TNS      Hold   Over-  DRC    Cell area  Record
                                                                            flow          (um2)
==========  =====  ===============  ============  ========  =======  =====  =====  =====  =========  ======================
2026-12-22  xacc   detailed place   first         +6.0      0        --     0      --     6,428      2026-12-22-partitions
2026-12-22  xtile  detailed place   first         +24.2     0        --     0      --     3,398      2026-12-22-partitions
2026-12-22  xacc   detailed place   arbitration   +6.6      0        --     0      --     7,631      2026-12-22-partitions
                                    in progress
2026-12-22  xacc   detailed place   out-of-order  +3.6      0        --     0      --     --         2026-12-22-partitions
                                    arbitration
2026-12-22  xeng   global place     64-bit        -1,729    -1.27e6  --     --     --     2,506      2026-12-22-partitions
                                    update word
2026-12-23  xtile  global route     same          +24.9     0        +8.2   0      --     3,782      2026-12-23-clock-trees
2026-12-23  xacc   routed, GDS      same          -40.1     -3,031   +1.7   0      0      10,144     2026-12-23-clock-trees
2026-12-23  xeng   global route     same          -276      --       -271   0      --     3,637      2026-12-23-clock-trees
2026-12-23  xtile  routed, GDS      same          -29.2     --       +6.3   0      0      3,781      2026-12-23-signoff
2026-12-23  xacc   routed, GDS      same          +4.4      0        -19.6  0      0      --         2026-12-23-signoff
2026-12-23  xeng   global route     same          -9.5      --       -4.0   0      --     --         2026-12-23-signoff
2026-12-23  xacc   routed, GDS      same          +6.2      0        -17.0  0      0      10,284     2026-12-23-hold-cells
                   (ECO again)
2026-12-23  xtile  routed, GDS      same          +19.9     0        +2.2   0      0      3,808      2026-12-23-hold-cells
                   (HB1 hold)
2026-12-23  xeng   global route     same          -74.7     -175     +8.1   0      1,581  3,582      2026-12-23-hold-cells
                   (route stopped)
2026-12-23  xeng   global route     same          -40.9     -106     +8.8   0      --     3,197      2026-12-23-hold-cells
                   (mean views)
2026-12-23  xeng   detailed route   same          -40.8     --       +8.0   0      0      --         2026-12-23-hold-cells
                   (mean views)
2026-12-24  xtile  routed, GDS      same          +32.4     0        +4.5   0      0      3,771      2026-12-24-rebuild
                   (sign-off)
2026-12-24  xacc   clock tree       same          -5.5      -5.5     -115   --     --     9,796      2026-12-24-rebuild
                   (split 40 um)
2026-12-24  xacc   global route     same          -23.6     -361     -41.3  0      --     10,073     2026-12-24-rebuild
2026-12-24  xeng   global route     enables from  +11.4     0        +9.9   0      --     3,233      2026-12-24-rebuild
                   (trial views)    registers
2026-12-24  xacc   routed, GDS      same          -22.9     -483     -10.6  0      0      10,073     2026-12-24-rebuild
                   (sign-off)
2026-12-24  xeng   routed, GDS      same          +21.4     --       -32.2  0      0      3,233      2026-12-24-rebuild
                   (trial views,
                   sign-off)
2026-12-24  xeng   clock tree       same          -174.5    -8,170   -189   --     --     3,183      2026-12-24-rebuild
                   (final views)
2026-12-24  xeng   global route     same          -47.8     -120     +8.0   0      --     3,207      2026-12-24-rebuild
                   (gated roots
                   kept)
2026-12-24  xeng   global route     same          +10.5     0        +8.4   0      --     3,254      2026-12-24-eco-top
                   (tree
                   repeaters,
                   scan pins)
2026-12-24  xacc   ECO, GDS         same          +7.1      0        +0.19  0      0      10,073     2026-12-24-eco-top
                   (sign-off,
                   pass)
2026-12-24  xeng   global route     same          -0.1      -0.1     +7.8   0      --     3,157      2026-12-24-eco-top
                   (final views)
2026-12-24  xeng   routed, GDS      same          -15.4     -403     -14.2  0      0      --         2026-12-24-eco-top
                   (sign-off)
2026-12-24  xeng   routed, GDS      same          +17.5     0        -15.5  0      0      3,347      2026-12-24-top-tree
                   (tree balance,
                   sign-off)
2026-12-24  xeng   global route     same          --        --       --     --     --     --         2026-12-24-top-tree
                   (stopped)
2026-12-24  xeng   routed ECO,      same          +17.5     0        +0.5   0      0      3,366      2026-12-24-eco-route
                   GDS (sign-off,
                   pass)
2026-12-24  xeng   routed ECO,      same          +17.5     0        +0.5   0      0      3,367      2026-12-24-eco-route
                   GDS (block
                   paths,
                   sign-off,
                   pass)
2026-12-24  xtile  routed, GDS      same          +13.9     0        +3.9   0      0      3,753      2026-12-24-bit-order
                   (bit order,
                   sign-off, pass)
2026-12-24  xacc   routed, GDS      same          +13.4     0        -12.9  0      0      10,022     2026-12-24-bit-order
                   (bit order,
                   sign-off, 2
                   items open)
2026-12-24  xeng   routed ECO       same          +17.5     0        +4.8   0      197    3,325      2026-12-24-bit-order
                   (bit order,
                   retry left
                   violations)
2026-12-24  xeng   routed ECO       same          +17.5     0        --     0      197    --         2026-12-24-bit-order
                   (all nets
                   rerouted,
                   stopped)
2026-12-25  xeng   routed ECO       same          +17.5     0        +2.9   0      0      3,325      2026-12-25-eco-session
                   (own routing
                   session, trial)
2026-12-25  xacc   routed ECO       same          --        --       --     0      2,067  --         2026-12-25-eco-session
                   (trial,
                   stopped)
2026-12-25  xacc   routed ECO       same          --        --       --     0      2,370  --         2026-12-25-eco-session
                   (trial without
                   port cells,
                   stopped)
2026-12-25  xeng   routed, GDS      same          +17.5     0        +2.9   0      0      3,325      2026-12-25-eco-session
                   (sign-off open:
                   levels)
2026-12-25  xacc   clock tree       same          +2.5      0        -46.9  --     --     9,776      2026-12-25-views-derate
                   (repeaters,
                   trial, stopped
                   in global
                   route)
2026-12-25  xacc   routed ECO       same          +13.4     0        +5.0   --     2,050  --         2026-12-25-views-derate
                   (one tree
                   buffer out,
                   trial,
                   DRT-1231,
                   stopped)
2026-12-25  xeng   routed, GDS      same          +25.4     0        +3.4   0      0      3,342      2026-12-25-views-derate
                   (derated views,
                   sign-off open:
                   levels)
2026-12-25  xacc   routed, GDS      same          +16.3     0        +2.3   --     0      10,022     2026-12-25-free-branch
                   (free chain
                   in SLVT,
                   sign-off
                   fail: port
                   skew at FF)
2026-12-25  xacc   routed, GDS      same          +24.7     0        +1.4   --     0      10,022     2026-12-25-free-branch
                   (port paths
                   in SLVT,
                   SIGNOFF PASS)
2026-12-25  xeng   detailed route   same          --        --       --     --     --     --         2026-12-25-free-branch
                   (first views,
                   stopped; logs
                   not kept)
2026-12-25  xeng   routed, GDS      same          +28.1     0        +2.7   0      0      3,342      2026-12-25-free-branch
                   (SIGNOFF
                   PASS)
2026-12-25  xeng   clock tree       same          +20.2     0        -24.0  --     --     3,257      2026-12-25-trunk
                   (BUFx12 every
                   60 um, trial,
                   as of record)
2026-12-25  xeng   clock tree       same          +18.3     0        -22.5  --     --     3,242      2026-12-25-trunk
                   (BUFx24 every
                   80 um, trial)
2026-12-25  xeng   clock tree       same          +24.5     0        -40.2  --     --     3,232      2026-12-25-trunk
                   (BUFx24 every
                   100 um, trial)
2026-12-25  xeng   clock tree       same          +30.3     0        -53.7  --     --     3,255      2026-12-25-trunk
                   (BUFx24 every
                   150 um, trial)
2026-12-25  xeng   clock tree       same          +24.1     0        -40.0  --     --     3,209      2026-12-25-trunk
                   (100 um, pin
                   balance
                   buffers,
                   trial)
2026-12-25  xeng   routed, GDS      same          +2.6      0        +3.0   0      0      3,319      2026-12-25-trunk
                   (BUFx24 every
                   100 um,
                   sign-off
                   fail: hold
                   -0.18 ps at
                   SS)
2026-12-25  xeng   routed, GDS      same          +2.6      0        +3.0   0      0      3,319      2026-12-25-trunk
                   (routed hold
                   swaps,
                   SIGNOFF PASS)
2026-12-26  xtile  routed, GDS      four mends    +18.4     0        +5.2   0      0      3,790      2026-12-26-slice-rtl
                   (sign-off
                   fail: setup
                   -7.5 ps)
2026-12-26  xacc   clock tree       same          +0.1      0        -66.2  --     --     9,768      2026-12-26-slice-rtl
2026-12-26  xacc   global route     same          -27.4     -92.7    +6.8   0      --     9,987      2026-12-26-slice-rtl
2026-12-26  xtile  routed, GDS      same          +15.6     0        +5.2   0      0      3,790      2026-12-26-slice-rtl
                   (SDC read
                   again, setup
                   swaps;
                   sign-off
                   fail: slew
                   at FF)
2026-12-26  xtile  routed, GDS      same          +15.6     0        +5.2   0      0      3,790      2026-12-26-slice-rtl
                   (routed ECO,
                   slew buffer,
                   SIGNOFF
                   PASS)
2026-12-26  xtile  routed, GDS      flush walk    +17.0     0        +2.2   0      0      3,766      2026-12-26-slice-signoff
                   (SIGNOFF
                   PASS)
2026-12-26  xacc   global route     same          -27.4     -92.7    +6.8   0      --     9,987      2026-12-26-slice-signoff
2026-12-26  xacc   ECO stage        same          +8.8      0        -4.3   0      0      9,987      2026-12-26-slice-signoff
                   (assertion
                   mended)
2026-12-26  xacc   clock tree       fixed-        --        --       --     --     --     --         2026-12-26-fixed-priority
                   (stopped:        priority
                   RSZ-0060)        arbiters
2026-12-26  xacc   clock tree       same          +5.5      0        -61.7  --     --     9,593      2026-12-26-fixed-priority
                   (hold cap
                   40%)
2026-12-26  xacc   global route     same          +3.2      0        +6.1   0      --     9,880      2026-12-26-fixed-priority
2026-12-26  xeng   routed ECO       same          -28.0     -103.5   +4.9   0      0      3,319      2026-12-26-fixed-priority
                   (trial on
                   provisional
                   views)
2026-12-27  xacc   detailed route   same          +3.1      0        +0.6   0      0      9,880      2026-12-27-arbiter-layout
2026-12-27  xacc   routed ECO       same          --        --       --     0      2,024  --         2026-12-27-arbiter-layout
                   (stopped, not
                   converging)
2026-12-27  xacc   routed, GDS      same          +10.4     0        +4.0   0      0      9,880      2026-12-27-arbiter-layout
                   (SRAM clock,
                   register and
                   early port
                   swaps,
                   SIGNOFF
                   PASS)
2026-12-27  xeng   routed, GDS      same          +11.7     0        +2.5   0      0      3,373      2026-12-27-arbiter-layout
                   (setup swaps;
                   sign-off
                   fail: levels,
                   twice)
==========  =====  ===============  ============  ========  =======  =====  =====  =====  =========  ======================
