# ============================================================================
# eco_detail_route.tcl : detailed routing of the routed ECO stage's edits
# ============================================================================

# Run by the routed ECO stage (eco_route.tcl) in a session of its own, on
# the database that the edits left unrouted. The router reads every pin's
# access afresh, keeps the wires of the nets that the edits left alone and
# routes the rest on the global route's guides. Any router error ends the
# stage, and so do violations left at the end: the database is not saved
# with them. The router's output goes to the file that the edit session
# names as well, which that session reads for DRT-1231.

source flow/common.tcl
source flow/corners.tcl
source flow/eco_session.tcl
open_eco_session 5_4_eco_route.unrouted

# The edit session's figures
set figures [open $build/reports/5_4_eco_route.edits.txt]
set stage_figures [string trim [read $figures]]
close $figures

utl::teeFileBegin $::env(FLOW_ROUTER_LOG)
detailed_route -output_drc $build/reports/5_4_eco_route_drc.rpt \
  -droute_end_iter 64 -drc_report_iter_step 5 -verbose 1
utl::teeFileEnd

check_antennas -report_file $build/reports/5_4_eco_route_antennas.txt

set violations 0
if {[file exists $build/reports/5_4_eco_route_drc.rpt]} {
  set report [open $build/reports/5_4_eco_route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
figure route_drc_violations $violations
if {$violations} {
  error "detailed routing left $violations violations"
}

global_connect
check_placement -verbose
check_supplies
save_stage 5_4_eco_route

# Figures on the parasitics of the routed result, extracted in a session of
# its own (see the ECO stage)
exec env FLOW_EXTRACT_FROM=5_4_eco_route FLOW_EXTRACT_TO=5_4_eco_route \
  openroad -no_init -exit flow/extract.tcl >@ stdout 2>@ stderr
foreach corner {slow fast typical} {
  read_spef -corner $corner $build/5_4_eco_route.spef
}

# The port budgets' reference register, picked again on the extracted wires
# (see the ECO stage)
read_constraints
foreach corner {slow fast typical} {
  figure hold_worst_slack_routed_${corner}_ps [worst $corner min]
}

# ============================================================================
# Hold left by the routing
# ============================================================================

# The stage's delay cells are sized on the edit session's estimate of the
# new wires, and the routed extraction can read a few ps less. With BUFx24
# repeaters on the top's trunk, the scan path from a register of receive
# queue 2 into the scan input of one in queue 6, two delay cells on it
# already and 125 ps of clock skew between the two queues' leaves at SS,
# read -0.18 ps of hold at SS here and at sign-off. Each endpoint under
# $eco_routed_hold_target ps at any corner gives the register that launches
# its worst path the next slower threshold flavour. The flavours share
# footprint and pins, so the wires stay as routed. A swap stays only if the
# endpoint gains and every pin of the register keeps its setup slack at its
# value before or at $eco_hold_setup_margin ps, whichever is less.
proc slower_flavour {inst} {
  set name [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_SL$} $name _ASAP7_75t_L slower] == 0 &&
      [regsub {_ASAP7_75t_L$} $name _ASAP7_75t_R slower] == 0} {
    return NULL
  }
  return [[ord::get_db] findMaster $slower]
}

proc register_setups {inst} {
  set found {}
  foreach term [$inst getITerms] {
    if {![$term isInputSignal] && ![$term isOutputSignal]} continue
    set pin [get_pins -quiet [$inst getName]/[[$term getMTerm] getName]]
    if {$pin eq ""} continue
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < 1e6} {
      dict set found [get_full_name $pin] $slack
    }
  }
  return $found
}

proc routed_hold_swaps {target keep} {
  # A timing update frees the paths that a search returned, so the
  # endpoints and their launching registers are named before any swap
  set work {}
  foreach end [find_timing_paths -path_delay min -sort_by_slack \
      -group_path_count 200 -endpoint_path_count 1 -slack_max $target] {
    # The path's pins run from the endpoint back to the clock source: the
    # first sequential cell behind the endpoint launches the path
    foreach pin [lrange [[$end path] pins] 1 end] {
      if {[string first / [get_full_name $pin]] < 0} break
      if {[get_property $pin direction] ne "output"} continue
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {[[$inst getMaster] isBlock]} break
      if {[[$inst getMaster] isSequential]} {
        lappend work [get_full_name [[$end path] pin]] [$inst getName]
        break
      }
    }
  }
  set swaps 0
  set tried {}
  foreach {endpoint_name launcher_name} $work {
    if {$launcher_name in $tried} continue
    lappend tried $launcher_name
    set endpoint [get_pins $endpoint_name]
    set launcher [[ord::get_db_block] findInst $launcher_name]
    set master [slower_flavour $launcher]
    if {$master eq "NULL"} continue
    set before [get_property $endpoint slack_min]
    if {$before >= $target} continue
    set setups [register_setups $launcher]
    set old [$launcher getMaster]
    $launcher swapMaster $master
    set kept 1
    dict for {name slack} $setups {
      if {[get_property [get_pins $name] slack_max] < min($slack, $keep)} {
        set kept 0
      }
    }
    set after [get_property $endpoint slack_min]
    if {$after <= $before || !$kept} {
      $launcher swapMaster $old
      puts [format "routed hold: %s kept at %s (%.2f ps)" $endpoint_name [$old getName] $before]
      continue
    }
    puts [format "routed hold: %s from %.2f to %.2f ps, %s to %s" $endpoint_name \
      $before $after $launcher_name [$master getName]]
    incr swaps
  }
  return $swaps
}

set routed_swaps [routed_hold_swaps $eco_routed_hold_target $eco_hold_setup_margin]
figure routed_hold_swaps $routed_swaps
if {$routed_swaps} {
  save_stage 5_4_eco_route
  foreach corner {slow fast typical} {
    figure hold_worst_slack_swapped_${corner}_ps [worst $corner min]
  }
}
figure signal_pins_over_slew_target_routed [over_slew $eco_slew_target]
add_clock_figures
report_stage 5_4_eco_route {}
