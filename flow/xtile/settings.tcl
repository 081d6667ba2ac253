# ============================================================================
# settings.tcl : cross-multiply tile settings shared by the stages
# ============================================================================

# Views
set macros {fakeregfile_64x64 fakeram7_64x28}
set blocks {}

# Routing layers
set min_layer M2
set max_layer M5

# Clock nets route on this layer and above
set clock_min_layer M4

# The result buffer's 34 clock gates stand within 20 um of each other, and
# the double spacing of their trees' root nets left the detailed router with
# violations that it never cleared. The tree's nets drop their non-default
# rule before global routing.
set clock_ndr_routed 0

# Keep-out around each SRAM, in um
set macro_halo 2.0

# Scan chain from scan_in to scan_out, with its clock
set scan_chains {0 clk}

# Flops that may not end a chain
set scan_last_avoid {}

# Repair stops short of this share of the core, cells and macros counted
set max_utilization 75

# Hold repair may add buffers up to this share of the instances
set hold_buffer_percent 20

# Setup margin of the repairs after the clock tree and after global route,
# in ps. The accumulator's first route read 41 ps less setup slack at
# sign-off, on extracted wires, than the flow's estimate at global route.
set setup_margin 45

# Slew margin of electrical repair before routing, in % of the limit. Routed
# signal slew read up to 12% over the flow's estimate on long nets (322.5 ps
# against the 320 ps limit at two loads of a 26-load net).
set slew_margin 20
