# ============================================================================
# eco.tcl : threshold swaps on the routed, extracted design
# ============================================================================

source flow/common.tcl
source flow/corners.tcl
open_corner_stage 5_2_route

set block [ord::get_db_block]

# The kit's three threshold flavours of a cell share its layout and pins, so
# a swap between them needs no new placement or routing. Slew and clock-slew
# repairs are such swaps. Setup repair by swaps alone is left out: on the
# accumulator it took setup from -40 to -27 ps and hold from +1.7 to
# -13.5 ps. Hold misses left on the extracted wires get delay cells in a
# round that keeps every other cell in place and reroutes only the nets
# that the new cells cut.

# Extracted parasitics, as sign-off reads them
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_3_eco.before.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/5_3_eco.before.spef
}

proc faster {inst} {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_[LR]$} $name _ASAP7_75t_SL faster]} {
    return 0
  }
  set master [[ord::get_db] findMaster $faster]
  if {$master eq "NULL"} {
    return 0
  }
  $inst swapMaster $master
  return 1
}

proc driver_inst {pin} {
  set net [sta::sta_to_db_net [$pin net]]
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return {}
}

# Sign-off holds clock-pin slew to 60 ps at TT, about 72 ps at SS, and
# signal slew to the Liberty's 320 ps. Drivers of pins over 68 ps and
# 300 ps at SS take the SLVT flavour.
set swapped {}
foreach pin [sta::all_registers -clock_pins] {
  if {[get_property $pin slew_max_rise] <= 68.0} continue
  set driver [driver_inst $pin]
  if {$driver ne "" && [$driver getName] ni $swapped && [faster $driver]} {
    lappend swapped [$driver getName]
  }
}
lappend stage_figures clock_drivers_swapped [llength $swapped]

set swapped {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input"} continue
  if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) <= 300.0} continue
  set driver [driver_inst $pin]
  if {$driver ne "" && [$driver getName] ni $swapped && [faster $driver]} {
    lappend swapped [$driver getName]
  }
}
lappend stage_figures slew_drivers_swapped [llength $swapped]

# ============================================================================
# Hold round
# ============================================================================

set hold_worst [tcl::mathfunc::min \
  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] min]] \
  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]]
lappend stage_figures hold_worst_slack_routed_ps [format %.1f $hold_worst]

set added 0
if {$hold_worst < 2.0} {
  set before {}
  set locked {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }

  global_route -start_incremental
  set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin 5 -max_utilization $max_utilization \
    -max_buffer_percent $hold_buffer_percent -skip_gate_cloning -skip_pin_swap
  set_dont_use $delay_cells
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Every net on a new cell lost or gained a pin: its old wire goes
  set cut {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} continue
    incr added
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set cut [$net getName] $net
      }
    }
  }
  dict for {name net} $cut {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental

  # The router writes its report only when violations are left
  set drc_report $build/reports/5_3_eco_drc.rpt
  file delete $drc_report
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
  lappend stage_figures eco_rerouted_nets [dict size $cut]
  set violations 0
  if {[file exists $drc_report]} {
    set violations [regexp -all -line {^\s*violation type:} [exec cat $drc_report]]
  }
  lappend stage_figures eco_route_drc_violations $violations

  # The stage's report reads the new wires
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/5_3_eco.after.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $build/5_3_eco.after.spef
  }
}
lappend stage_figures hold_cells_added $added

global_connect
check_placement -verbose
check_supplies
save_stage 5_3_eco

add_clock_figures
report_stage 5_3_eco {}
