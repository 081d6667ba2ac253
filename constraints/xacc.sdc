# ============================================================================
# xacc.sdc : accumulator partition constraints
# ============================================================================

# Signoff names the mode in each session; the flow runs with neither.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# ============================================================================
# Clock
# ============================================================================

set clk_period 941
if {$mode eq "shift"} {
  set clk_period 10000
}

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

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

# The bank SRAMs have only a typical view, so their delays take 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# ============================================================================
# Ports
# ============================================================================

# Update ports from the tiles
set update_inputs  [get_ports {up*_valid up*_data[*]}]
set update_outputs [get_ports {up*_ready}]

# Record ports to the top
set record_inputs  [get_ports {rec*_ready}]
set record_outputs [get_ports {rec*_valid rec*_data[*]}]

# Reset and status
set control_inputs  [get_ports {rst_n}]
set control_outputs [get_ports {stall idle}]

# Scan
set scan_inputs  [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

set inputs  [concat $update_inputs $record_inputs $control_inputs $scan_inputs]
set outputs [concat $update_outputs $record_outputs $control_outputs $scan_outputs]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk scan_en}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $inputs
set_load 4 $outputs

# Each port leaves 35% of the period to the partition and 65% to the
# sender or receiver and the top-level route.
source /opt/signoff/sdc.tcl
set outside  [at_mean_arrival clk]
set external [expr {0.65 * $clk_period}]

set_input_delay {*}$outside -max $external $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $external $outputs
set_output_delay {*}$outside -min 0 $outputs

# With scan enable free, the flow times it from the start of the cycle so
# that its tree is built and the scan enable pins are no open endpoints.
if {$mode eq "flow"} {
  set_input_delay {*}$outside 0 [get_ports scan_en]
  # Scan enable only changes between shift cycles at 10 ns, so its tree is
  # given two core cycles rather than a full-speed budget.
  set_multicycle_path 2 -setup -from [get_ports scan_en]
  # Hold stays on the launch edge, as for any two-cycle path.
  set_multicycle_path 1 -hold -from [get_ports scan_en]
}
