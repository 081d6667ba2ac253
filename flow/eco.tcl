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
# -13.5 ps.

# Extracted parasitics, as sign-off reads them. extract_parasitics drops
# the router's min-area patches from the database that it runs in, and a
# database saved after it broke M2 to M5 minimum area and V1 enclosure by
# the thousand, so extraction runs in a session of its own.
exec openroad -no_init -exit flow/extract.tcl >@ stdout 2>@ stderr
foreach corner {slow fast} {
  read_spef -corner $corner $build/5_3_eco.before.spef
}

# The port budgets count from the register nearest the mean clock arrival,
# which the SDC picks as it is read (at_mean_arrival). Read again on the
# extracted wires, it picks the register that sign-off picks. Read before
# them, it let a tile's input path pass here that missed setup by 7.5 ps at
# sign-off.
read_constraints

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

# Sign-off holds clock-pin slew to 60 ps at TT and signal slew to the
# Liberty's 320 ps. A leaf net's slew is mostly its wire, so TT reads only
# about 7% under SS (62.1 against 66.5 ps at one accumulator pin on the same
# extraction). Signal slew reads about 8% higher at sign-off than on the
# flow's extraction (322.5 against under 300 ps at one tile pin). Drivers of
# clock pins over 58 ps and of signal pins over 280 ps at SS take the SLVT
# flavour.
set swapped {}
foreach pin [sta::all_registers -clock_pins] {
  if {[get_property $pin slew_max_rise] <= 58.0} continue
  set driver [driver_inst $pin]
  if {$driver ne "" && [$driver getName] ni $swapped && [faster $driver]} {
    lappend swapped [$driver getName]
  }
}
lappend stage_figures clock_drivers_swapped [llength $swapped]

set swapped {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input"} continue
  if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) <= 280.0} continue
  set driver [driver_inst $pin]
  if {$driver ne "" && [$driver getName] ni $swapped && [faster $driver]} {
    lappend swapped [$driver getName]
  }
}
lappend stage_figures slew_drivers_swapped [llength $swapped]

# ============================================================================
# Hold by swaps
# ============================================================================

# A round of delay cells with incremental routing left 1,173 nets broken in
# the tile, so the last hold misses are repaired by threshold swaps towards
# RVT along the path. A swap stays only if it gains hold and leaves the
# endpoint's setup slack above the margin.
proc slower {inst} {
  set name [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_SL$} $name _ASAP7_75t_L slower] == 0 &&
      [regsub {_ASAP7_75t_L$} $name _ASAP7_75t_R slower] == 0} {
    return {}
  }
  return [[ord::get_db] findMaster $slower]
}

# Only endpoints that miss hold are worked on, each up to the target. At
# the top, with every endpoint under 2 ps taken, a round of 500 endpoints
# with an incremental timing update per trial swap ran past an hour.
#
# Paths from input ports are worked on up to a larger target. Their hold
# counts from the mean clock arrival, which sign-off finds in a session of
# one corner: at the top it read vis_ready into vis_valid at -3.5 ps at FF
# where the flow read +8.0 ps.
set hold_target 2.0
set hold_select 0.0
set port_hold_target 15.0
set hold_setup_margin 10.0
set clock_sources {scan_en}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
set hold_inputs {}
foreach port [all_inputs] {
  if {[get_name $port] ni $clock_sources} {
    lappend hold_inputs $port
  }
}
set hold_swaps 0
set spent {}
# A swapped cell can sit on other endpoints' setup paths too
set setup_floor [expr {min([sta::time_sta_ui [sta::worst_slack_cmd max]], $hold_setup_margin)}]

# Setup by swaps, for a level that asks for them. The cells of a path that
# misses the target take the SLVT flavour, the cell next to the endpoint
# first, and a swap stays only if the endpoint gains setup and keeps its
# hold slack above the hold target (the port target on paths from inputs).
# Inputs are worked on up to $input_target ps, the other endpoints up to
# $target ps.
proc setup_swaps {input_target target} {
  global hold_inputs port_hold_target hold_target stage_figures
  set swaps 0
  for {set round 0} {$round < 3} {incr round} {
    set work {}
    set counts {}
    foreach {from end_target hold_floor} [list $hold_inputs $input_target $port_hold_target \
        {} $target $hold_target] {
      set from_option [expr {[llength $from] ? [list -from $from] : {}}]
      set ends [find_timing_paths {*}$from_option -path_delay max -sort_by_slack \
        -group_path_count 500 -endpoint_path_count 1 -slack_max $end_target]
      lappend counts [llength $ends]
      foreach end $ends {
        # The path's pins run from the endpoint back to its start, so the
        # cell next to the endpoint comes first
        set cells {}
        foreach pin [[$end path] pins] {
          if {[get_property $pin direction] ne "output"} continue
          if {[string first / [get_full_name $pin]] < 0} continue
          set inst [sta::sta_to_db_inst [$pin instance]]
          if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} break
          lappend cells [get_full_name [$pin instance]]
        }
        lappend work [get_full_name [[$end path] pin]] $cells $end_target $hold_floor
      }
    }
    lassign $counts input_count all_count
    puts "Setup round $round: $input_count input-port endpoints under $input_target ps,\
      $all_count endpoints under $target ps"
    if {![llength $work]} break
    set swapped_now 0
    foreach {endpoint_name cells end_target hold_floor} $work {
      set endpoint [get_pins -quiet $endpoint_name]
      if {$endpoint eq ""} {
        set endpoint [get_ports $endpoint_name]
      }
      foreach name $cells {
        set inst [sta::sta_to_db_inst [get_cells $name]]
        set old [$inst getMaster]
        set before [get_property $endpoint slack_max]
        if {$before >= $end_target} break
        if {![faster $inst]} continue
        if {[get_property $endpoint slack_max] <= $before ||
            [get_property $endpoint slack_min] < $hold_floor} {
          $inst swapMaster $old
          continue
        }
        incr swaps
        incr swapped_now
      }
    }
    if {!$swapped_now} break
  }
  lappend stage_figures setup_swaps $swaps
}

# A level's own swaps, ahead of the hold swaps
if {[file exists flow/$level/eco.tcl]} {
  source flow/$level/eco.tcl
}

for {set round 0} {$round < 4} {incr round} {
  # Paths go stale at the first swap, and a search frees the paths of the
  # one before it, so each search's pins are taken by name at once
  set work {}
  set counts {}
  foreach {from target slack_max} [list {} $hold_target $hold_select \
      $hold_inputs $port_hold_target $port_hold_target] {
    set from_option [expr {[llength $from] ? [list -from $from] : {}}]
    set ends [find_timing_paths {*}$from_option -path_delay min -sort_by_slack \
      -group_path_count 500 -endpoint_path_count 1 -slack_max $slack_max]
    lappend counts [llength $ends]
    foreach end $ends {
      # A path's pins run from the endpoint back through the launching
      # register or input port to the clock source, tree buffers included.
      # Only the data path's drivers are taken: a slower tree buffer gains
      # this endpoint hold and takes it from every register on its branch
      # (at the top the misses under 0 ps grew from 35 to over 500 in four
      # rounds when tree buffers were swapped).
      set drivers {}
      foreach pin [lrange [[$end path] pins] 1 end] {
        if {[string first / [get_full_name $pin]] < 0} break
        if {[get_property $pin direction] ne "output"} continue
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} break
        lappend drivers [get_full_name [$pin instance]]
      }
      lappend work [get_full_name [[$end path] pin]] $drivers $target
    }
  }
  lassign $counts end_count port_count
  puts "Hold round $round: $end_count endpoints under $hold_select ps,\
    $port_count input-port endpoints under $port_hold_target ps"
  if {![llength $work]} break

  foreach {endpoint_name drivers target} $work {
    # An endpoint that gained nothing in a round is not tried again
    if {[dict exists $spent $endpoint_name]} continue
    set gained 0
    # An endpoint may be an output port
    set endpoint [get_pins -quiet $endpoint_name]
    if {$endpoint eq ""} {
      set endpoint [get_ports $endpoint_name]
    }
    foreach name $drivers {
      set inst [sta::sta_to_db_inst [get_cells $name]]
      if {[[$inst getMaster] isSequential]} continue
      set master [slower $inst]
      if {$master eq "" || $master eq "NULL"} continue
      set before_hold [get_property $endpoint slack_min]
      set old [$inst getMaster]
      $inst swapMaster $master
      # The whole design's worst setup is read only for a swap that the
      # endpoint itself keeps
      set hold [get_property $endpoint slack_min]
      set keep [expr {$hold > $before_hold && [get_property $endpoint slack_max] >= $hold_setup_margin}]
      if {$keep && [sta::time_sta_ui [sta::worst_slack_cmd max]] < $setup_floor} {
        set keep 0
      }
      if {!$keep} {
        $inst swapMaster $old
        continue
      }
      incr hold_swaps
      set gained 1
      if {$hold >= $target} break
    }
    if {!$gained} {
      dict set spent $endpoint_name 1
    }
  }
}
lappend stage_figures hold_swaps $hold_swaps

# A level's own steps after the hold swaps
if {[info procs level_eco_after_hold] ne ""} {
  level_eco_after_hold
}

# Hold on the extracted wires after the swaps
foreach corner {slow fast} {
  lappend stage_figures hold_worst_slack_routed_${corner}_ps \
    [format %.1f [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]]
}

global_connect
check_placement -verbose
check_supplies
save_stage 5_3_eco

add_clock_figures
report_stage 5_3_eco {}
