# ============================================================================
# eco_route.tcl : hold cells and slew buffers on the routed design, with
# incremental routing
# ============================================================================

# The threshold-swap ECO leaves two kinds of miss that no swap reaches: hold
# on scan-in pins fed straight from the previous flop's output (the path
# has no cell to swap), and slew on long nets whose driver is already the
# fastest flavour. This stage repairs both on the extracted parasitics with
# new cells, legalizes only the new and resized cells, removes the wires of
# the nets that they touch and routes those nets again. The router's repair
# passes may move neighbouring wires as well.

source flow/common.tcl
source flow/corners.tcl
source flow/$level/eco_route.tcl

# The three corners of sign-off: hold at TT missed on paths that FF passed
# at the first top sign-off
define_corners slow fast typical
foreach corner {slow fast typical} {
  read_corner $corner $corner
}
read_lefs
read_db $build/5_3_eco.odb
set ::clock_tree_built 1
read_constraints
set_layers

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

proc figure {name value} {
  lappend ::stage_figures $name $value
  puts [format "%-34s %s" $name $value]
}

proc worst {scene type} {
  format %.1f [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $type]]
}

proc over_slew {limit} {
  set count 0
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} continue
    if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > $limit} {
      incr count
    }
  }
  return $count
}

figure setup_worst_slack_extracted_ps [worst slow max]
foreach corner {slow fast typical} {
  figure hold_worst_slack_extracted_${corner}_ps [worst $corner min]
}
figure signal_pins_over_slew_target [over_slew $eco_slew_target]

set before [instance_states]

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
figure eco_block_hold_cells [hold_cells block [list -through $block_outputs] $eco_block_hold_target]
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
figure eco_nets_rerouted [dict size $touched]
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

global_route -end_incremental -congestion_report_file $build/reports/5_4_congestion.rpt

# ============================================================================
# Detailed routing of the changed nets
# ============================================================================

# A trial of this stage stopped in the router's third pass with DRT-1231,
# a scan-in pin without an access point, on a net whose cells had not
# moved. The router's output goes to a file as well. With only the pins'
# nets unrouted for a second run, that trial was left with 90 violations
# in the receive queues, and the rebuild at commit 70b259c, stopped on the
# scan enable's pin of a receive-queue register, with 197 (110 shorts) over
# the whole die. On that error every signal and clock net now loses its
# wires, the global route's guides are kept, and the router runs once
# more. Any other error, or a second stop, ends the stage, and so do
# violations left at the end: the database is not saved with them.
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
  set log $build/reports/5_4_eco_route.router$route_attempts.txt
  utl::teeFileBegin $log
  set failed [catch {detailed_route -output_drc $build/reports/5_4_eco_route_drc.rpt \
    -droute_end_iter 64 -drc_report_iter_step 5 -verbose 1} message]
  utl::teeFileEnd
  incr route_attempts
  if {!$failed} break
  set file [open $log]
  set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $file]]
  close $file
  if {![llength $pins] || $route_attempts >= 2} {
    error "detailed routing failed: $message"
  }
  foreach {match name} $pins {
    set net [[find_iterm $name] getNet]
    puts "router error on $name (net [$net getName])"
  }
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr unrouted
    }
  }
  puts "$unrouted nets lose their wires; the router runs again on the global route's guides"
}
figure route_attempts $route_attempts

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

# Figures on the parasitics of the routed result, extracted as above
exec env FLOW_EXTRACT_FROM=5_4_eco_route FLOW_EXTRACT_TO=5_4_eco_route \
  openroad -no_init -exit flow/extract.tcl >@ stdout 2>@ stderr
foreach corner {slow fast typical} {
  read_spef -corner $corner $build/5_4_eco_route.spef
}
foreach corner {slow fast typical} {
  figure hold_worst_slack_routed_${corner}_ps [worst $corner min]
}
figure signal_pins_over_slew_target_routed [over_slew $eco_slew_target]
add_clock_figures
report_stage 5_4_eco_route {}
