# ============================================================================
# eco_route.tcl : hold cells, slew buffers and port registers' clock leaves
# on the routed design, with incremental routing
# ============================================================================

# The threshold-swap ECO leaves misses that no swap reaches: hold on scan-in
# pins fed straight from the previous flop's output (the path has no cell
# to swap), slew on long nets whose driver is already the fastest flavour,
# and port registers on late leaves of the tree. This stage repairs them on
# the extracted parasitics with new cells and clock-pin moves, legalizes
# only the new and resized cells and removes the wires of the nets that
# they touch. Those nets are routed again in a session of its own (see the
# end of this file); the router's repair passes may move neighbouring
# wires as well.

source flow/common.tcl
source flow/corners.tcl
source flow/eco_session.tcl
open_eco_session 5_3_eco

# Global routing layers as the global route stage set them, so that the
# incremental route sees the same layers and capacities
set_global_routing_layer_adjustment M4-$max_layer 0.15
if {[info exists global_route_ceiling]} {
  set_routing_layers -signal $min_layer-$global_route_ceiling \
    -clock $clock_min_layer-$global_route_ceiling
  set_global_routing_layer_adjustment $global_route_ceiling 1.0
}

# Extracted parasitics of the ECO's database, extracted in a session of its
# own (see the ECO stage)
exec env FLOW_EXTRACT_FROM=5_3_eco FLOW_EXTRACT_TO=5_4_eco_route.before \
  openroad -no_init -exit flow/extract.tcl >@ stdout 2>@ stderr
foreach corner {slow fast typical} {
  read_spef -corner $corner $build/5_4_eco_route.before.spef
}

# The port budgets' reference register, picked again on the extracted wires
# (see the ECO stage)
read_constraints

set block [ord::get_db_block]

# Every placed instance with its master and origin, to find what the
# repairs add, resize or move
proc instance_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getOrigin]]
  }
  return $states
}

figure setup_worst_slack_extracted_ps [worst slow max]
foreach corner {slow fast typical} {
  figure hold_worst_slack_extracted_${corner}_ps [worst $corner min]
}
figure signal_pins_over_slew_target [over_slew $eco_slew_target]

# Data inputs: every input but the clocks and the scan enable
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

set before [instance_states]
# Nets whose pins change without a cell being added, resized or moved
set moved_clock_nets {}

global_route -start_incremental

# ============================================================================
# Slew
# ============================================================================

# On the first routed top, electrical repair on the extracted wires found
# the one broadcast net over the Liberty limit and added nothing: its
# driver was already the largest SLVT buffer, and the slew (339.6 ps at
# SS) is the wire's, 60 um across the west strip and 66 um down to the
# register. Five input pins stood over the target there, the others on
# register-port nets that run 130 um from the south channel to tiles 1
# and 3 (up to 358.6 ps; the tiles' views carry no slew limit).
#
# Each net with loads over the target gets a buffer in front of those
# loads, halfway between its driver and their centre, so that each half
# of the wire carries about a quarter of the wire's share of the slew.
# The result is read on the extraction at the end of the stage.
set slew_buffers 0
set slew_nets {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input"} continue
  if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) <= $eco_slew_target} continue
  dict lappend slew_nets [get_full_name [get_nets -of_objects $pin]] [get_full_name $pin]
}
dict for {net_name pin_names} $slew_nets {
  set pins [get_pins $pin_names]
  set net [sta::sta_to_db_net [get_nets $net_name]]
  set driver {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver $term
    }
  }
  if {$driver eq ""} {
    error "slew net $net_name has no driving cell"
  }
  lassign [$driver getAvgXY] found dx dy
  set sx 0
  set sy 0
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set count [llength $pins]
  set x [ord::dbu_to_microns [expr {($dx + $sx / $count) / 2}]]
  set y [ord::dbu_to_microns [expr {($dy + $sy / $count) / 2}]]
  insert_buffer -buffer_cell $eco_slew_cell -load_pins $pins \
    -buffer_name eco_slew -net_name eco_slew_net -location [list $x $y]
  puts "slew buffer on $net_name at ($x, $y) for [llength $pins] loads"
  incr slew_buffers
}
figure eco_slew_buffers $slew_buffers

# ============================================================================
# Port registers' clock leaves
# ============================================================================

# Sign-off holds every port register's clock arrival (the ends of paths
# from data inputs and the starts of paths to outputs) within the port skew
# limit of the mean arrival. A port register further than
# $eco_port_skew_target ps from the mean at SS moves to another leaf net of
# the tree: one that carries no clock gate between it and the clock port,
# whose driver stands within $eco_port_skew_reach um of the register, whose
# registers arrive on average within $eco_port_skew_goal ps of the mean,
# and which has fewer than $eco_port_skew_fanout loads. The nearest such
# leaf is taken. A move stays only if the register then lies nearer the
# mean and the setup slack at its data and output pins stays above the
# hold repair's setup margin or its value before, whichever is less, with
# delay cells on its data path bypassed where the earlier clock no longer
# needs them (below); the hold that the move takes from the paths that
# the register launches is left to the hold repair that follows. A level
# sets these four figures to use this step. No level sets them now: on the
# accumulator the step moved its 7 port registers over 35 ps (4 of them
# over the 47.05 ps limit) to -6.5 to +8.7 ps of the mean, as read on the
# extraction from before the moves, but with the stage's 191 delay cells
# the router still had 2,067 violations after its second pass, at 40
# minutes a pass on 6 threads, and that run was stopped (run record
# "Routed ECO in a session of its own", section 3.2).

# The cell that drives a net, or {}
proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return {}
}

# Whether a clock net is reached from its clock port through buffers and
# inverters alone
proc ungated_clock_net {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return [expr {[llength [$net getBTerms]] > 0}]
    }
    if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return 0
    }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  error "clock net [$net getName]: no clock port within 64 cells"
}

# Latency of a register clock pin at a corner, midway between early and
# late, in ps; {} where no clock reaches it
proc pin_latency {pin corner} {
  sta::worst_slack_cmd max
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  dict for {clock corners} $found {
    if {[dict exists $corners $corner]} {
      return [sta::time_sta_ui [dict get $corners $corner]]
    }
  }
  return {}
}

proc setup_at {inst} {
  set slacks {}
  foreach name {D QN Q} {
    set pin [get_pins -quiet [$inst getName]/$name]
    if {$pin eq ""} continue
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < 1e6} {
      dict set slacks $name $slack
    }
  }
  return $slacks
}

# A register moved to an earlier leaf loses setup on its data pin by the
# shift, and the delay cells that hold repair put on that path for the later
# clock may no longer be needed. While the data pin's setup lies under its
# value before the move or the hold repair's setup margin, whichever is
# less, the delay cells on its worst setup path are bypassed one at a time,
# the one nearest the pin first: the cell's loads move to its input net. A
# bypass stays only if the data pin keeps its hold floor at every corner.
# Returns the bypasses made, for restore_bypassed; the cells are removed at
# the end of the step.
proc bypass_for_setup {inst setups hold_floor} {
  global eco_hold_setup_margin
  set bypassed {}
  set data [get_pins -quiet [$inst getName]/D]
  if {$data eq "" || ![dict exists $setups D]} {
    return {}
  }
  set floor [expr {min([dict get $setups D], $eco_hold_setup_margin)}]
  set tried {}
  while {[get_property $data slack_max] < $floor} {
    set cell {}
    foreach path_end [find_timing_paths -to $data -path_delay max -group_path_count 1] {
      foreach path_pin [[$path_end path] pins] {
        if {[$path_pin is_top_level_port] || [get_property $path_pin direction] ne "output"} continue
        set candidate [sta::sta_to_db_inst [$path_pin instance]]
        if {$candidate eq "NULL" || [$candidate getName] in $tried} continue
        if {[string match HB* [[$candidate getMaster] getName]]} {
          set cell $candidate
          break
        }
      }
    }
    if {$cell eq ""} break
    lappend tried [$cell getName]
    set input_net [[$cell findITerm A] getNet]
    set output_net [[$cell findITerm Y] getNet]
    set loads {}
    foreach term [$output_net getITerms] {
      if {[$term getInst] ne $cell} {
        lappend loads $term
      }
    }
    if {[llength [$output_net getBTerms]] || ![llength $loads]} continue
    foreach term $loads {
      $term disconnect
      $term connect $input_net
    }
    if {[get_property $data slack_min] < $hold_floor} {
      foreach term $loads {
        $term disconnect
        $term connect $output_net
      }
      continue
    }
    lappend bypassed [list $cell $input_net $output_net $loads]
  }
  return $bypassed
}

proc restore_bypassed {bypassed} {
  foreach entry [lreverse $bypassed] {
    lassign $entry cell input_net output_net loads
    foreach term $loads {
      $term disconnect
      $term connect $output_net
    }
  }
}

# A late port register with no suitable leaf in reach gets a leaf buffer of
# its own: a copy of its leaf buffer, standing at the register and driven
# from the net that drives its leaf, so that it saves the old leaf's wire
# and load. It stays if the register then lies nearer the mean and its
# setup holds as for a move, delay cells bypassed as there. Returns
# {latency parent_net leaf_net bypasses}, or {}.
proc leaf_of_its_own {inst old_net latency mean hold_floor} {
  global block eco_hold_setup_margin
  set leaf [net_driver $old_net]
  if {$leaf eq "" || ![regexp {^BUF} [[$leaf getMaster] getName]] || $latency < $mean} {
    return {}
  }
  set parent_net [[$leaf findITerm A] getNet]
  if {$parent_net eq "NULL"} {
    return {}
  }
  set term [$inst findITerm CLK]
  set pin [get_pins [$inst getName]/CLK]
  set setups [setup_at $inst]
  set index [incr ::own_leaves]
  set buffer [odb::dbInst_create $block [$leaf getMaster] eco_port_leaf_$index]
  lassign [$inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set leaf_net [odb::dbNet_create $block eco_port_leaf_net_$index]
  $leaf_net setSigType CLOCK
  [$buffer findITerm A] connect $parent_net
  [$buffer findITerm Y] connect $leaf_net
  $term disconnect
  $term connect $leaf_net
  set now [pin_latency $pin slow]
  set bypassed [bypass_for_setup $inst $setups $hold_floor]
  set keep [expr {$now ne "" && abs($now - $mean) < abs($latency - $mean)}]
  dict for {pin_name slack} [setup_at $inst] {
    if {[dict exists $setups $pin_name] &&
        $slack < min([dict get $setups $pin_name], $eco_hold_setup_margin)} {
      set keep 0
    }
  }
  if {!$keep} {
    restore_bypassed $bypassed
    $term disconnect
    $term connect $old_net
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $leaf_net
    return {}
  }
  return [list $now $parent_net $leaf_net $bypassed]
}
set own_leaves 0

proc move_port_registers {} {
  global block hold_inputs eco_port_skew_target eco_port_skew_goal eco_port_skew_reach \
    eco_port_skew_fanout eco_hold_setup_margin eco_hold_margin eco_port_hold_target \
    moved_clock_nets
  set clock [lindex [all_clocks] 0]
  set mean [mean_clock_arrival $clock slow]

  # Leaf nets: clock nets that drive the tree's sinks as sign-off counts
  # them (register clock pins; clock gates are no sinks), with their mean
  # latency at SS
  set leaves {}
  set sinks {}
  dict for {clock_name pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      if {![dict exists $corners slow]} continue
      set term [sta::sta_to_db_pin $pin]
      dict set sinks [[$term getInst] getName] 1
      dict lappend leaves [[$term getNet] getName] [sta::time_sta_ui [dict get $corners slow]]
    }
  }

  # Port registers: sinks at the end of a path from a data input or at the
  # start of a path to an output
  set registers {}
  set from_inputs {}
  set input_ends [get_fanout -from $hold_inputs -endpoints_only -flat]
  foreach pin [concat $input_ends [get_fanin -to [all_outputs] -startpoints_only -flat]] {
    if {[$pin is_top_level_port]} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[dict exists $sinks [$inst getName]]} {
      dict set registers [$inst getName] $inst
    }
  }
  foreach pin $input_ends {
    if {![$pin is_top_level_port]} {
      dict set from_inputs [[sta::sta_to_db_inst [$pin instance]] getName] 1
    }
  }
  set candidates {}
  dict for {name times} $leaves {
    set net [$block findNet $name]
    set leaf_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    if {abs($leaf_mean - $mean) > $eco_port_skew_goal} continue
    if {[llength [$net getITerms]] - 1 >= $eco_port_skew_fanout} continue
    set driver [net_driver $net]
    if {$driver eq "" || ![ungated_clock_net $net]} continue
    lassign [[$driver findITerm Y] getAvgXY] found x y
    lappend candidates [list $net $leaf_mean $x $y]
  }
  figure port_skew_candidate_leaves [llength $candidates]

  set over 0
  set moved 0
  set reach [ord::microns_to_dbu $eco_port_skew_reach]
  dict for {name inst} $registers {
    set term [$inst findITerm CLK]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} continue
    set pin [get_pins [$inst getName]/CLK]
    set latency [pin_latency $pin slow]
    if {$latency eq "" || abs($latency - $mean) <= $eco_port_skew_target} continue
    incr over
    set old_net [$term getNet]
    if {![ungated_clock_net $old_net]} {
      puts "port register $name: [format %.1f [expr {$latency - $mean}]] ps from the mean, on a gated leaf, not moved"
      continue
    }
    lassign [$term getAvgXY] found rx ry
    set best {}
    set nearest {}
    foreach candidate $candidates {
      lassign $candidate net leaf_mean x y
      if {$net eq $old_net} continue
      set distance [expr {abs($x - $rx) + abs($y - $ry)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
      if {$distance > $reach} continue
      if {$best eq "" || $distance < [lindex $best 1]} {
        set best [list $net $distance]
      }
    }
    if {$best eq ""} {
      set reason "no leaf within reach (nearest\
        [expr {$nearest eq "" ? "none" : [format %.1f [ord::dbu_to_microns $nearest]]}] um)"
      set hold_floor [expr {[dict exists $from_inputs $name] ? $eco_port_hold_target : $eco_hold_margin}]
      set result [leaf_of_its_own $inst $old_net $latency $mean $hold_floor]
      if {$result eq ""} {
        puts "port register $name: [format %.1f [expr {$latency - $mean}]] ps from the mean, $reason;\
          a leaf of its own refused"
        continue
      }
      lassign $result now parent_net leaf_net bypassed
      puts "port register $name: [format %.1f [expr {$latency - $mean}]] ->\
        [format %.1f [expr {$now - $mean}]] ps from the mean, $reason; a leaf buffer of its own on\
        [$parent_net getName], [llength $bypassed] delay cells bypassed"
      foreach entry $bypassed {
        lassign $entry cell input_net output_net loads
        dict set moved_clock_nets [$input_net getName] $input_net
        lappend ::bypassed_cells $cell
      }
      dict set moved_clock_nets [$old_net getName] $old_net
      dict set moved_clock_nets [$parent_net getName] $parent_net
      dict set moved_clock_nets [$leaf_net getName] $leaf_net
      incr moved
      continue
    }
    set new_net [lindex $best 0]
    set setups [setup_at $inst]
    set hold_floor [expr {[dict exists $from_inputs $name] ? $eco_port_hold_target : $eco_hold_margin}]
    $term disconnect
    $term connect $new_net
    set now [pin_latency $pin slow]
    set bypassed [bypass_for_setup $inst $setups $hold_floor]
    set keep [expr {$now ne "" && abs($now - $mean) < abs($latency - $mean)}]
    set short {}
    dict for {pin_name slack} [setup_at $inst] {
      if {[dict exists $setups $pin_name] &&
          $slack < min([dict get $setups $pin_name], $eco_hold_setup_margin)} {
        set keep 0
        lappend short $pin_name [format %.1f $slack]
      }
    }
    if {!$keep} {
      restore_bypassed $bypassed
      $term disconnect
      $term connect $old_net
      puts "port register $name: [format %.1f [expr {$latency - $mean}]] ps from the mean,\
        [$new_net getName] refused ([expr {$now eq "" ? "no clock" : [format %.1f [expr {$now - $mean}]]}] ps;\
        setup $short)"
      continue
    }
    puts "port register $name: [format %.1f [expr {$latency - $mean}]] ->\
      [format %.1f [expr {$now - $mean}]] ps from the mean, [$old_net getName] to\
      [$new_net getName] ([format %.1f [ord::dbu_to_microns [lindex $best 1]]] um),\
      [llength $bypassed] delay cells bypassed"
    dict set moved_clock_nets [$old_net getName] $old_net
    dict set moved_clock_nets [$new_net getName] $new_net
    foreach entry $bypassed {
      lassign $entry cell input_net output_net loads
      dict set moved_clock_nets [$input_net getName] $input_net
      lappend ::bypassed_cells $cell
    }
    incr moved
  }
  figure port_registers [dict size $registers]
  figure port_registers_over_target $over
  figure port_registers_moved $moved
  # Bypassed delay cells and their output nets go
  foreach cell $::bypassed_cells {
    set output_net [[$cell findITerm Y] getNet]
    odb::dbInst_destroy $cell
    if {$output_net ne "NULL"} {
      odb::dbNet_destroy $output_net
    }
  }
  figure port_delay_cells_removed [llength $::bypassed_cells]
}
set bypassed_cells {}

if {[info exists eco_port_skew_target]} {
  move_port_registers
}

# ============================================================================
# Hold
# ============================================================================

# Delay cells of the kit's smallest size, as in the repairs before routing
set delay_cells [get_lib_cells */HB1xp67_ASAP7_75t_R]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_hold_setup_margin \
  -max_utilization $max_utilization -max_buffer_percent 5

# Paths from input ports into the partitions read up to 4 ps worse in flat
# timing than at the top on the partitions' views (scan_in[2] into tile 2
# at -3.7 ps at FF, on the first routed top), since a view gives one clock
# arrival for all of a partition's registers. Such paths, and the other
# paths from input ports, whose hold counts from the mean clock arrival,
# get delay cells at their endpoint up to the port target.

# Delay cells at the endpoints of the paths that the search options select,
# up to the target, one a round for three rounds; returns the count
proc hold_cells {label search target} {
  global eco_hold_setup_margin
  set cells 0
  for {set round 0} {$round < 3} {incr round} {
    # A search frees the paths of the one before it: names first
    set ends {}
    foreach end [find_timing_paths {*}$search -path_delay min -sort_by_slack \
        -group_path_count 1000 -endpoint_path_count 1 -slack_max $target] {
      lappend ends [get_full_name [[$end path] pin]]
    }
    puts "$label hold round $round: [llength $ends] endpoints under $target ps"
    if {![llength $ends]} break
    set inserted 0
    foreach name $ends {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} continue
      if {[get_property $pin slack_min] >= $target} continue
      # Room for one more cell at SS: about 36 ps at light load
      if {[get_property $pin slack_max] < $eco_hold_setup_margin + 40.0} continue
      set term [sta::sta_to_db_pin $pin]
      lassign [$term getAvgXY] found x y
      set location [expr {$found ? [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] : {}}]
      # Without a name the command stops in the database's name maker; the
      # database appends a number to each name given
      puts "$label hold cell before $name"
      insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins $pin \
        -buffer_name eco_${label}_hold -net_name eco_${label}_hold_net \
        {*}[expr {[llength $location] ? [list -location $location] : {}}]
      incr inserted
    }
    incr cells $inserted
    if {!$inserted} break
  }
  return $cells
}
figure eco_port_hold_cells [hold_cells port [list -from $hold_inputs] $eco_port_hold_target]

# Paths from the partitions' outputs into the top read up to 5.7 ps worse in
# flat timing than on the partitions' views, for the same reason: with
# this stage at the port target alone, u_tile1/u_table.cfg_rdata[0] into
# u_registers.table_rdata[28] read -0.7 ps at FF in flat timing, where the
# hold repair had left it at +5.0 ps. Such paths get delay cells up to the
# block target.
set block_outputs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $blocks} {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==output"] {
      lappend block_outputs $pin
    }
  }
}
if {[llength $block_outputs]} {
  figure eco_block_hold_cells [hold_cells block [list -through $block_outputs] $eco_block_hold_target]
} else {
  figure eco_block_hold_cells 0
}
set_dont_use $delay_cells

# ============================================================================
# Legalization of the new and resized cells
# ============================================================================

set after [instance_states]
set changed {}
dict for {name state} $after {
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [lindex $state 0]} {
    lappend changed $name
  }
}
set removed 0
dict for {name state} $before {
  if {![dict exists $after $name]} {
    incr removed
  }
}
figure eco_cells_added_or_resized [llength $changed]
figure eco_cells_removed $removed

# Cells that the repairs left alone stay where they are
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getName] ni $changed && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Every net on a new, resized or moved cell loses its wires and is routed
# again
set moved 0
set touched {}
dict for {name state} [instance_states] {
  set old [expr {[dict exists $before $name] ? [dict get $before $name] : {}}]
  if {$old eq $state} continue
  if {$old ne ""} {
    incr moved
  }
  foreach term [[$block findInst $name] getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
figure eco_cells_changed_or_moved $moved
dict for {name net} $moved_clock_nets {
  dict set touched $name $net
}
figure eco_nets_rerouted [dict size $touched]
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

global_route -end_incremental -congestion_report_file $build/reports/5_4_congestion.rpt

# ============================================================================
# Detailed routing of the changed nets, in a session of its own
# ============================================================================

# The edited database is saved unrouted and routed in a new session
# (flow/eco_detail_route.tcl), which saves the stage. In the session of the
# edits, after the router had stopped with DRT-1231 (a pin without an
# access point) on a net that no edit had touched, rerouting every net on
# the guides ended with 197 violations in the rebuild at commit 70b259c
# and with 93 in a second try, where the route stage had none.
#
# The router also stopped so in a session of its own, at 70% of its first
# pass, on the same pin: the scan enable input of a receive-queue register
# east of the accumulator, whose net had kept its wires. On that error the
# nets of the pins that it names lose their wires here, the database is
# saved again and the routing session runs again, up to three times in
# all. Any other error ends the stage.
proc find_iterm {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {\\ {}} $name]] {
    set term [$block findITerm $candidate]
    if {$term ne "NULL"} {
      return $term
    }
  }
  set pin [get_pins -quiet [string map {\\ {}} $name]]
  if {$pin ne ""} {
    return [sta::sta_to_db_pin $pin]
  }
  error "pin $name of a router error not found"
}

set route_attempts 0
while 1 {
  incr route_attempts
  write_db $build/5_4_eco_route.unrouted.odb
  set figures [open $build/reports/5_4_eco_route.edits.txt w]
  puts $figures [concat $stage_figures [list route_attempts $route_attempts]]
  close $figures
  set log $build/reports/5_4_eco_route.router$route_attempts.txt
  file delete $log
  set failed [catch {exec env FLOW_LEVEL=$level FLOW_ROUTER_LOG=$log \
    openroad -no_init -exit -threads [ord::thread_count] flow/eco_detail_route.tcl \
    >@ stdout 2>@ stderr} message]
  if {!$failed} break
  set pins {}
  if {[file exists $log]} {
    set file [open $log]
    set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $file]]
    close $file
  }
  if {![llength $pins] || $route_attempts >= 3} {
    error "routing session failed: $message"
  }
  foreach {match name} $pins {
    set net [[find_iterm $name] getNet]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts "router error on $name: net [$net getName] loses its wires"
  }
}
