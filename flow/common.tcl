# ============================================================================
# common.tcl : libraries, stage databases and stage reports
# ============================================================================

set level    $::env(FLOW_LEVEL)
set build    build/$level
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
set lef_dir  $platform/lef

source flow/$level/settings.tcl

file mkdir $build/reports

# ============================================================================
# Libraries
# ============================================================================

# Liberty of one corner for every threshold flavour (slow: SS, 0.63 V,
# 100 C; fast: FF, 0.77 V, 0 C; typical: TT), with the SRAMs' single view
# and the hardened blocks' own view of the corner. Given a scene, the
# libraries serve that scene alone. The kit also holds a later FF release
# of one group, which is left out so that all groups come from one release.
proc read_corner {corner {scene {}}} {
  global lib_dir macros blocks

  set kit_corner [dict get {slow SS fast FF typical TT} $corner]
  set scene_option [expr {$scene eq "" ? {} : [list -corner $scene]}]
  suppress_message STA 1212
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty {*}$scene_option [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_2\[12\]*.lib.gz]
    }
    read_liberty {*}$scene_option [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_*.lib]
  }
  foreach macro $macros {
    read_liberty {*}$scene_option $lib_dir/$macro.lib
  }
  foreach block $blocks {
    read_liberty {*}$scene_option build/$block/views/${block}_$corner.lib
  }
}

# Technology, cells, SRAMs and blocks
proc read_lefs {} {
  global lef_dir macros blocks

  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef $lef_dir/$macro.lef
  }
  foreach block $blocks {
    read_lef build/$block/views/$block.lef
  }
}

# Placement is judged at the slow corner alone
proc read_libraries {} {
  read_corner slow
  read_lefs
}

# Cells that the repair commands may not use: the platform's weak cells,
# scan flops and clock gates (placed on purpose only), and the flop that has
# no scan twin.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# ============================================================================
# Constraints
# ============================================================================

# Source the level's SDC so that any warning, such as a name that matches
# nothing, stops the stage.
proc read_constraints {} {
  global level

  rename ::sta::sta_warn ::sta::flow_warn
  proc ::sta::sta_warn {id message} {
    error "constraints/$::level.sdc: STA-$id $message"
  }
  set failed [catch {uplevel #0 [list source constraints/$level.sdc]} message]
  rename ::sta::sta_warn {}
  rename ::sta::flow_warn ::sta::sta_warn
  if {$failed} {
    error $message
  }

  source $::platform/setRC.tcl
  set_dont_use $::dont_use_cells
}

# Routing layers of the level, held in every session that places or routes
proc set_layers {} {
  global min_layer max_layer clock_min_layer
  set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
  set_global_routing_layer_adjustment $min_layer-$max_layer 0.25
}

# ============================================================================
# Outline
# ============================================================================

# Die of a fixed width whose core holds the synthesized cells and macros at
# the given utilization. Rows come in pairs, and the core sits a margin
# inside the die. Returns the die height in um.
proc partition_outline {die_width utilization margin} {
  global platform stage_figures

  set synth_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set synth_area [expr {$synth_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }

  set row_height  0.270
  set core_width  [expr {$die_width - 2 * $margin}]
  set core_height [expr {$synth_area / $utilization / $core_width}]
  set core_height [expr {ceil($core_height / $row_height / 2) * 2 * $row_height}]
  set die_height  [expr {$core_height + 2 * $margin}]

  initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
  source $platform/openRoad/make_tracks.tcl
  set_layers

  lappend stage_figures synth_area_um2 [format %.1f $synth_area]
  lappend stage_figures die_um [format "%.2f x %.2f" $die_width $die_height]
  return $die_height
}

# ============================================================================
# Pins
# ============================================================================

# Power straps of the partition grids: width, spacing, pitch and offset
# from the core origin, in um. Each period holds a VSS and a VDD strap.
set straps {
  M5 {0.12 0.072 2.16 1.0}
  M6 {0.288 0.096 4.32 1.0}
}

# Tracks of a layer along one edge between two points, in dbu, leaving out
# those under or beside a strap of the same layer that would block access.
proc free_tracks {layer edge start end} {
  global straps max_layer
  set block [ord::get_db_block]
  set grid  [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$edge in {top bottom}} {
    set tracks [$grid getGridX]
    set origin [ord::dbu_to_microns [[$block getCoreArea] xMin]]
    set across VERTICAL
  } else {
    set tracks [$grid getGridY]
    set origin [ord::dbu_to_microns [[$block getCoreArea] yMin]]
    set across HORIZONTAL
  }
  set blocked {}
  set direction [[[ord::get_db_tech] findLayer $layer] getDirection]
  if {[dict exists $straps $layer] && $direction eq $across &&
      [[[ord::get_db_tech] findLayer $layer] getRoutingLevel] <= [[[ord::get_db_tech] findLayer $max_layer] getRoutingLevel]} {
    lassign [dict get $straps $layer] width spacing pitch offset
    set clearance 0.1
    for {set centre [expr {$origin + $offset}]} {$centre < $end + $pitch} {set centre [expr {$centre + $pitch}]} {
      lappend blocked [expr {$centre - $width / 2 - $clearance}] \
        [expr {$centre + $width + $spacing + $width / 2 + $clearance}]
    }
  }
  set free {}
  foreach track $tracks {
    set position [ord::dbu_to_microns $track]
    if {$position < $start || $position > $end} continue
    set clear 1
    foreach {low high} $blocked {
      if {$position > $low && $position < $high} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend free $position
    }
  }
  return $free
}

# Spread ports evenly over part of one die edge, in the order given, taking
# the layers in turn. Each pin sits on a free track (free_tracks).
# Positions count in um along the edge.
proc place_bus {ports edge start end layers} {
  set die    [[ord::get_db_block] getDieArea]
  set width  [ord::dbu_to_microns [$die xMax]]
  set height [ord::dbu_to_microns [$die yMax]]
  set count  [llength $layers]

  set turn 0
  foreach layer $layers {
    set share {}
    for {set index $turn} {$index < [llength $ports]} {incr index $count} {
      lappend share [lindex $ports $index]
    }
    incr turn

    set tracks [free_tracks $layer $edge $start $end]
    if {[llength $tracks] < [llength $share]} {
      error "[llength $share] pins on $layer need more than the [llength $tracks] free tracks of $edge $start-$end"
    }
    set wire [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
    set index 0
    foreach port $share {
      set along [lindex $tracks [expr {int(($index + 0.5) * [llength $tracks] / [llength $share])}]]
      switch $edge {
        top    { set location [list $along $height]; set size [list $wire 0.084] }
        bottom { set location [list $along 0];       set size [list $wire 0.084] }
        left   { set location [list 0 $along];       set size [list 0.084 $wire] }
        right  { set location [list $width $along];  set size [list 0.084 $wire] }
      }
      place_pin -pin_name [get_full_name $port] -layer $layer -location $location \
        -pin_size $size -force_to_die_boundary
      incr index
    }
  }
}

# Objects in the dictionary order of their names, so that bus bits come in
# bit order (data[2] before data[10]). The objects themselves are handles
# whose text is a memory address: sorted as they are, a bus came out in an
# order that changed from one build folder to another.
proc sort_by_name {objects} {
  set keyed {}
  foreach object $objects {
    lappend keyed [list [get_full_name $object] $object]
  }
  lmap entry [lsort -dictionary -index 0 $keyed] {lindex $entry 1}
}

# Ports of a bus in bit order
proc bus_ports {pattern} {
  sort_by_name [get_ports $pattern]
}

# ============================================================================
# Stage databases
# ============================================================================

proc open_stage {stage} {
  global build
  read_libraries
  read_db $build/$stage.odb
  read_constraints
  set_layers
}

proc save_stage {stage} {
  global build
  write_db $build/$stage.odb
}

# ============================================================================
# Stage reports
# ============================================================================

# Cells, area, utilization, threshold mix and setup slack on the wires'
# estimate given (none once a SPEF is read)
proc report_stage {stage {parasitics -placement}} {
  global build

  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

  set cells 0
  set cell_area 0.0
  set slvt 0
  set flops 0
  set macros 0
  set macro_area 0.0
  set tap_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      incr macros
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      set tap_area [expr {$tap_area + $area}]
    } else {
      incr cells
      set cell_area [expr {$cell_area + $area}]
      if {[string match *_SL [$master getName]]} {
        incr slvt
      }
      if {[regexp {^(DFF|SDF)} [$master getName]]} {
        incr flops
      }
    }
  }
  set utilization [expr {100.0 * ($cell_area + $macro_area + $tap_area) / $core_area}]

  if {$parasitics ne ""} {
    estimate_parasitics {*}$parasitics
  }
  set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]

  set lines {}
  lappend lines [format "%-26s %s" stage $stage]
  lappend lines [format "%-26s %d" cells $cells]
  lappend lines [format "%-26s %d" flops $flops]
  lappend lines [format "%-26s %.1f" slvt_pct [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]]
  lappend lines [format "%-26s %.1f" cell_area_um2 $cell_area]
  lappend lines [format "%-26s %d" macros $macros]
  lappend lines [format "%-26s %.1f" macro_area_um2 $macro_area]
  lappend lines [format "%-26s %.1f" core_area_um2 $core_area]
  lappend lines [format "%-26s %.1f" utilization_pct $utilization]
  lappend lines [format "%-26s %.1f" setup_wns_ps [expr {min($wns, 0.0)}]]
  lappend lines [format "%-26s %.1f" setup_worst_slack_ps $wns]
  lappend lines [format "%-26s %.1f" setup_tns_ps $tns]
  foreach {name value} $::stage_figures {
    lappend lines [format "%-26s %s" $name $value]
  }

  set summary [open $build/reports/$stage.txt w]
  puts $summary [join $lines \n]
  close $summary
  puts [join $lines \n]

  report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} \
    -format full_clock_expanded > $build/reports/$stage.paths.txt
}

# Figures that a stage adds to its report, as name value pairs
set stage_figures {}

# ============================================================================
# Rule checks
# ============================================================================

# Every endpoint has a constraint
proc check_constraints {} {
  if {![check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks]} {
    error "check_setup found unconstrained or unclocked logic"
  }
}

# Every macro inside the core, on the manufacturing grid, fixed and apart
proc check_macros {} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set grid  [[ord::get_db_tech] getManufacturingGrid]
  set placed {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box  [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "FIRM"} {
      error "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      error "macro $name is off the manufacturing grid"
    }
    foreach other $placed {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        error "macros $name and [$other getName] overlap"
      }
    }
    lappend placed $inst
  }
}

# Every supply pin on its net
proc check_supplies {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
      set type [[$term getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        error "supply pin [$inst getName]/[[$term getMTerm] getName] is not connected"
      }
    }
  }
}
