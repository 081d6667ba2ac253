# ============================================================================
# eco_session.tcl : session and figures of the routed ECO stage
# ============================================================================

# Read by the stage's edit session (eco_route.tcl) and its routing session
# (eco_detail_route.tcl).

source flow/$level/eco_route.tcl

# A stage database with the three corners of sign-off: hold at TT missed on
# paths that FF passed at the first top sign-off
proc open_eco_session {stage} {
  global build
  define_corners slow fast typical
  foreach corner {slow fast typical} {
    read_corner $corner $corner
  }
  read_lefs
  read_db $build/$stage.odb
  set ::clock_tree_built 1
  read_constraints
  set_layers
}

proc figure {name value} {
  lappend ::stage_figures $name $value
  puts [format "%-34s %s" $name $value]
}

proc worst {scene type} {
  format %.1f [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $type]]
}

# Input pins whose slew at SS exceeds the limit, in ps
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
