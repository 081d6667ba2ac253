# ============================================================================
# views.tcl : abstract and timing view of a routed partition
# ============================================================================

source flow/common.tcl

set corner $::env(FLOW_CORNER)
file mkdir $build/views

# One corner a session: with several loaded, every view takes the slow
# clock-to-output.
read_corner $corner
read_lefs
read_db $build/6_final.odb

# ============================================================================
# Constraints
# ============================================================================

# write_timing_model adds the clock port's driving cell to every arc of the
# model, which would count the top's clock buffer twice. The clock ports
# keep no driving cell here.
rename set_driving_cell flow_set_driving_cell
proc set_driving_cell {args} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set kept {}
  foreach port [lindex $args end] {
    if {[get_full_name $port] in $clock_ports} {
      puts "no driving cell on clock port [get_full_name $port]"
    } else {
      lappend kept $port
    }
  }
  if {[llength $kept]} {
    flow_set_driving_cell {*}[lrange $args 0 end-1] $kept
  }
}
set ::clock_tree_built 1
read_constraints
rename set_driving_cell {}
rename flow_set_driving_cell set_driving_cell

# ============================================================================
# Views
# ============================================================================

read_spef $build/6_final.spef

write_timing_model -library_name ${level}_$corner -cell_name $level $build/views/${level}_$corner.lib

# The abstract is the same at every corner and comes with the slow view
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$level.lef
}
