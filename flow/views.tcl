# ============================================================================
# views.tcl : abstract and timing view of a routed level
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

# The slice's model is read at chip integration, where scan enable is held
# low, so it is written from the functional mode. The partitions' views keep
# the flow's mode, in which the top is built on them.
if {$level eq "xeng"} {
  set ::env(SIGNOFF_MODE) func
}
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
# both clock-tree paths of each clock port are set to its own clock's mean.
proc clock_ports {clock} {
  lmap source [get_property $clock sources] {get_full_name $source}
}

set means {}
set path_values {}
foreach clock [all_clocks] {
  set mean [format %.5f [mean_clock_arrival $clock]]
  foreach port [clock_ports $clock] {
    dict set means $port $mean
    dict set path_values $port 0
  }
  puts "clock-tree paths of [get_name $clock] set to the mean arrival, $mean"
}

set view $build/views/${level}_$corner.lib
set file [open $view]
set text [read $file]
close $file
set out {}
set pin {}
set in_path 0
foreach line [split $text \n] {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set in_path 0
  } elseif {[regexp {timing_type : (min|max)_clock_tree_path;} $line]} {
    if {![dict exists $means $pin]} {
      error "$view: clock-tree path at $pin, which is no clock port"
    }
    set in_path 1
  } elseif {$in_path && [regexp {^(\s*values\(")[-0-9.eE+]+("\);)$} $line -> head tail]} {
    set line $head[dict get $means $pin]$tail
    dict incr path_values $pin
  } elseif {$in_path && [regexp {^\s*timing\(\)} $line]} {
    set in_path 0
  }
  lappend out $line
}
dict for {port edited} $path_values {
  if {$edited != 4} {
    error "$view: $edited clock-tree path values found at $port, 4 expected"
  }
}
set file [open $view w]
puts -nonewline $file [join $out \n]
close $file

# ============================================================================
# Derates in the input checks
# ============================================================================

# write_timing_model leaves out the level's timing derates (5% on cells and
# wires, 10% on SRAMs): a tile view written with them and without them read
# the same hold constraint at bc_data[85] at FF, 147.6 ps. The top derates
# the view's clock-to-output arcs as it derates any cell, but a setup or hold
# check is a value, not a delay, so the block's internal clock and data
# delays behind its inputs lose the derate. Flat timing across the levels
# read hold on the broadcast into tile 1 at -10.2 ps where sign-off on the
# views read +2.9 ps, and the derate on that path's 221 ps of capture
# clock and 67 ps of data is 14 ps. Each input check of the view gets the
# difference between the worst slack from its pin without the derates and
# with them, for each check, edge and clock, with the inputs' external
# delays at 0 so that only the block's own delays count.
proc input_slacks {ports clock} {
  set slacks {}
  foreach port $ports {
    set name [get_full_name $port]
    foreach check {min max} {
      foreach edge {rise fall} {
        set ends [find_timing_paths -${edge}_from $port -to $clock -path_delay $check \
          -group_path_count 1 -endpoint_path_count 1 -unique_paths_to_endpoint]
        if {[llength $ends]} {
          dict set slacks $name $check $edge [expr {[[lindex $ends 0] slack] * 1e12}]
        }
      }
    }
  }
  return $slacks
}

# Slacks of each clock's checks, from the inputs that the view relates to it.
# An input with checks on both clocks (the register port's reset) takes each
# clock's zero delay in turn, which replaces the other's. An input whose
# budget counts from a register of one clock (at_mean_arrival) can't take
# the other clock's delay, and the port-budget helper then stops the stage:
# the slice's scan enable does so in the flow's mode, where it reaches both.
proc clock_slacks {related} {
  global data_inputs
  set slacks {}
  dict for {clock_name names} $related {
    set clock [get_clocks $clock_name]
    set ports [lmap name $names {dict get $data_inputs $name}]
    set_input_delay 0 -clock $clock $ports
    dict set slacks $clock_name [input_slacks $ports $clock]
  }
  return $slacks
}

set clock_of {}
foreach clock [all_clocks] {
  foreach port [clock_ports $clock] {
    dict set clock_of $port [get_name $clock]
  }
}
set data_inputs {}
foreach port [all_inputs] {
  if {![dict exists $clock_of [get_full_name $port]]} {
    dict set data_inputs [get_full_name $port] $port
  }
}

# Inputs of each clock's checks in the view
set file [open $view]
set text [read $file]
close $file
set related {}
set pin {}
set related_pin {}
foreach line [split $text \n] {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set related_pin {}
  } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related_pin]} {
  } elseif {[regexp {timing_type : (hold|setup)_rising;} $line]} {
    if {![dict exists $clock_of $related_pin]} {
      error "$view: check at $pin against $related_pin, which is no clock port"
    }
    if {![dict exists $data_inputs $pin]} {
      error "$view: check at $pin, which is no data input"
    }
    set clock_name [dict get $clock_of $related_pin]
    if {![dict exists $related $clock_name] || $pin ni [dict get $related $clock_name]} {
      dict lappend related $clock_name $pin
    }
  }
}

set derated [clock_slacks $related]
unset_timing_derate
set nominal [clock_slacks $related]

set out {}
set pin {}
set related_pin {}
set check {}
set edited 0
set largest 0.0
foreach line [split $text \n] {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set check {}
    set related_pin {}
  } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related_pin]} {
  } elseif {[regexp {timing_type : (hold|setup)_rising;} $line -> type]} {
    set check [expr {$type eq "hold" ? "min" : "max"}]
    set clock_name [dict get $clock_of $related_pin]
  } elseif {[regexp {timing_type : } $line]} {
    set check {}
  } elseif {$check ne {} && [regexp {^\s*(rise|fall)_constraint\((\S+)\)} $line -> edge template]} {
    if {$template ne "scalar"} {
      error "$view: $pin has a $template constraint, the derate edit takes scalars"
    }
  } elseif {$check ne {} && [regexp {^(\s*values\(")([-0-9.eE+]+)("\);)$} $line -> head value tail]} {
    if {![dict exists $derated $clock_name $pin $check $edge] || ![dict exists $nominal $clock_name $pin $check $edge]} {
      error "$view: no $check path from the $edge edge at $pin to $clock_name for its derate"
    }
    set delta [expr {[dict get $nominal $clock_name $pin $check $edge] - [dict get $derated $clock_name $pin $check $edge]}]
    if {$delta < -0.01} {
      error [format "%s: %s %s check at %s against %s gains %.2f ps with the derates" $view $edge $check $pin $clock_name [expr {-$delta}]]
    }
    set delta [expr {max(0.0, $delta)}]
    set largest [expr {max($largest, $delta)}]
    set line $head[format %.5f [expr {$value + $delta}]]$tail
    incr edited
  }
  lappend out $line
}
if {$edited == 0} {
  error "$view: no input check found for the derate edit"
}
set file [open $view w]
puts -nonewline $file [join $out \n]
close $file
puts [format "derates added to %d input checks, %.2f ps at most" $edited $largest]

# The abstract is the same at every corner and comes with the slow view
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$level.lef
}
