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

# ============================================================================
# Insertion delay
# ============================================================================

# The top's tree builder balances its registers to the clock-tree path of
# each block, which write_timing_model gives as the earliest and the latest
# register. Balanced to the latest (476 ps in the accumulator at SS), the
# top's receive queues captured about 140 ps after the accumulator's mean
# arrival at SS and 80 ps at FF, and hold repair put some 11,000 delay
# cells on the record paths. Port budgets count from the mean arrival, so
# both clock-tree paths are set to it.
set mean [format %.5f [mean_clock_arrival [lindex [all_clocks] 0]]]
set view $build/views/${level}_$corner.lib
set file [open $view]
set text [read $file]
close $file
set edited 0
set out {}
set in_path 0
foreach line [split $text \n] {
  if {[regexp {timing_type : (min|max)_clock_tree_path;} $line]} {
    set in_path 1
  } elseif {$in_path && [regexp {^(\s*values\(")[-0-9.eE+]+("\);)$} $line -> head tail]} {
    set line $head$mean$tail
    incr edited
  } elseif {$in_path && [regexp {^\s*timing\(\)} $line]} {
    set in_path 0
  }
  lappend out $line
}
if {$edited != 4} {
  error "$view: $edited clock-tree path values found, 4 expected"
}
set file [open $view w]
puts -nonewline $file [join $out \n]
close $file
puts "clock-tree paths set to the mean arrival, $mean"

# The abstract is the same at every corner and comes with the slow view
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$level.lef
}
