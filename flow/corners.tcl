# ============================================================================
# corners.tcl : slow and fast corners for the stages from the clock tree on
# ============================================================================

# From the clock tree on, hold matters, so the stages load the fast corner
# beside the slow one and repair both.

proc read_corner_libraries {} {
  define_corners slow fast
  read_corner slow slow
  read_corner fast fast
  read_lefs
}

# A stage database with both corners. Once the tree is built, clocks are
# propagated and the SDC is read again so that the port budgets count from
# the registers' mean clock arrival.
proc open_corner_stage {stage} {
  global build
  read_corner_libraries
  read_db $build/$stage.odb
  set ::clock_tree_built 1
  read_constraints
  set_layers
}

# Hold figures and the clock tree's spread for the stage report
proc add_clock_figures {} {
  global stage_figures
  foreach corner {slow fast} {
    set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]]
    set hold  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]
    lappend stage_figures setup_worst_slack_${corner}_ps [format %.1f $setup]
    lappend stage_figures hold_worst_slack_${corner}_ps [format %.1f $hold]
  }
  lappend stage_figures hold_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]

  # Clock latency of every register and macro clock pin at each corner, as
  # the port budgets measure it (midway between early and late)
  foreach corner {slow fast} {
    set latencies {}
    dict for {clock pins} [::clock_arrival::latencies] {
      dict for {pin corners} $pins {
        if {[dict exists $corners $corner]} {
          lappend latencies [expr {[dict get $corners $corner] * 1e12}]
        }
      }
    }
    if {![llength $latencies]} {
      error "no clock latency found at the $corner corner"
    }
    set low  [tcl::mathfunc::min {*}$latencies]
    set high [tcl::mathfunc::max {*}$latencies]
    lappend stage_figures clock_sinks_$corner [llength $latencies]
    lappend stage_figures clock_latency_${corner}_ps [format "%.1f to %.1f" $low $high]
    lappend stage_figures clock_spread_${corner}_ps [format %.1f [expr {$high - $low}]]
  }
}

# Setup, then hold, on the parasitics at hand. Hold repair may use the
# kit's smallest delay cell, which the platform bars with its other weak
# cells. Most hold misses are scan shift paths between neighbouring flops.
# Hold repair inserts one cell type throughout, and given the four delay
# cells it took the largest (HB4xp67, about 40 ps fast and 106 ps slow at
# light load): in the tile's first routed build 1,674 scan inputs each had
# one and most still had 35 to 55 ps of hold slack at sign-off's fast corner,
# and on the broadcast inputs a second one cost 108 ps of slow-corner setup
# where the port budget had room for one. HB1xp67 (about 20 ps fast, 36 ps
# slow, four sites against seven) repairs in finer steps and loses less
# setup per ps of hold gained.
proc repair_setup_hold {setup_margin hold_margin} {
  global max_utilization hold_buffer_percent
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_utilization $max_utilization
  set delay_cells [get_lib_cells */HB1xp67_ASAP7_75t_R]
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization \
    -max_buffer_percent $hold_buffer_percent
  set_dont_use $delay_cells
}
