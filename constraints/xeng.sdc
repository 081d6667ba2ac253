# ============================================================================
# xeng.sdc : X-engine slice top-level constraints
# ============================================================================

# Signoff names the mode in each session; the flow runs with neither.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# ============================================================================
# Clocks
# ============================================================================

set clk_period  941
set rclk_period 8000
if {$mode eq "shift"} {
  set clk_period  10000
  set rclk_period 10000
}

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name rclk -period $rclk_period [get_ports rclk]
set_clock_uncertainty -setup 28 [get_clocks {clk rclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk rclk}]

# ============================================================================
# Mode
# ============================================================================

if {$mode eq "func"} {
  # Scan enable is low in functional operation
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  # Scan enable is high while the chains shift
  set_case_analysis 1 [get_ports scan_en]
}

# ============================================================================
# On-chip variation
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The output queue register files have only a typical view, so their delays
# take 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# ============================================================================
# Ports
# ============================================================================

# Input link
set link_inputs  [get_ports {in_valid in_sof in_data[*]}]
set link_outputs [get_ports {in_ready}]

# Visibility output
set visibility_inputs  [get_ports {vis_ready}]
set visibility_outputs [get_ports {vis_valid vis_data[*]}]

# Register port
set register_inputs  [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]

# Scan, chains 0 to 6 on clk and chain 7 on rclk
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set port_scan_inputs  [get_ports {scan_in[7]}]
set port_scan_outputs [get_ports {scan_out[7]}]

# Resets
set resets [get_ports {rst_n rrst_n}]

set inputs  [concat $link_inputs $visibility_inputs $register_inputs $core_scan_inputs $port_scan_inputs]
set outputs [concat $link_outputs $visibility_outputs $register_outputs $core_scan_outputs $port_scan_outputs]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk rclk scan_en}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [concat $inputs $resets]
set_load 4 $outputs

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set port_outside [at_mean_arrival rclk]

# Input link, both directions
set_input_delay {*}$core_outside -max 380 $link_inputs
set_input_delay {*}$core_outside -min 0 $link_inputs
set_output_delay {*}$core_outside -max 380 $link_outputs
set_output_delay {*}$core_outside -min 0 $link_outputs

# Visibility output, both directions
set_input_delay {*}$core_outside -max 470 $visibility_inputs
set_input_delay {*}$core_outside -min 0 $visibility_inputs
set_output_delay {*}$core_outside -max 470 $visibility_outputs
set_output_delay {*}$core_outside -min 0 $visibility_outputs

# Register port, 45% of its period each way
set register_external [expr {0.45 * $rclk_period}]
set_input_delay {*}$port_outside -max $register_external $register_inputs
set_input_delay {*}$port_outside -min 0 $register_inputs
set_output_delay {*}$port_outside -max $register_external $register_outputs
set_output_delay {*}$port_outside -min 0 $register_outputs

# Scan ports, half of their clock's period outside
set_input_delay {*}$core_outside -max [expr {0.5 * $clk_period}] $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max [expr {0.5 * $clk_period}] $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$port_outside -max [expr {0.5 * $rclk_period}] $port_scan_inputs
set_input_delay {*}$port_outside -min 0 $port_scan_inputs
set_output_delay {*}$port_outside -max [expr {0.5 * $rclk_period}] $port_scan_outputs
set_output_delay {*}$port_outside -min 0 $port_scan_outputs

# With scan enable free, the flow times it from the start of a core cycle
# so that its tree is built and the scan enable pins are no open endpoints.
# The register port's flops see it through the crossing bound below.
if {$mode eq "flow"} {
  set_input_delay {*}$core_outside 0 [get_ports scan_en]
  # Scan enable changes only while the test clock is held, at least one
  # shift period (10 ns, ten core periods) after the last edge and before
  # the next (the specification, section 6). Each partition's view spends
  # its own two-cycle budget on its internal tree, so the top times the
  # enable against that protocol: setup to the tenth edge, hold against the
  # edge ten periods before the launch.
  set_multicycle_path 10 -setup -from [get_ports scan_en]
  set_multicycle_path 19 -hold -from [get_ports scan_en]
  # The same protocol holds for the register port's flops, whose crossing
  # bound below would otherwise give the enable one core period.
  set_max_delay -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks rclk] [expr {10 * $clk_period}]
}

# ============================================================================
# Asynchronous inputs and crossings
# ============================================================================

# The resets are asynchronous and enter through reset synchronizers, which
# release them two cycles later. Each is given to the clocks of its
# synchronizers, and the bound below replaces the cycle check: the raw reset
# must reach every first stage within one core period. The delays count
# from the clock edge and not from a register's arrival, because
# -ignore_clock_latency leaves a reference pin's latency in the launch (the
# first top-level global route read 901 ps of it against the 941 ps bound).
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock rclk 0 [get_ports rrst_n]
set_input_delay -clock clk 0 [get_ports rrst_n] -add_delay
set_max_delay -ignore_clock_latency -from $resets $clk_period
# A hold check on an asynchronous reset has no meaning.
set_false_path -hold -from $resets

# The register port hands requests to the core through two-stage
# synchronizers, and the request data is held until the acknowledge returns.
# Bound each crossing to one core period so that the data settles before the
# synchronized request can be seen.
set_max_delay -ignore_clock_latency -from [get_clocks rclk] -to [get_clocks clk] $clk_period
# The clocks are asynchronous, so hold between them has no meaning.
set_false_path -hold -from [get_clocks rclk] -to [get_clocks clk]

# The acknowledge and read data return the same way and take the same bound.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks rclk] $clk_period
# The clocks are asynchronous, so hold between them has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks rclk]
