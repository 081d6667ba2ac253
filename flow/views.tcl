# ============================================================================
# views.tcl : abstract and timing view of a placed partition
# ============================================================================

source flow/common.tcl

set corner $::env(FLOW_CORNER)
set corner_files [dict create slow SS fast FF typical TT]
set kit_corner [dict get $corner_files $corner]
file mkdir $build/views

# ============================================================================
# Libraries of one corner
# ============================================================================

# One corner a session: with several loaded, every view takes the slow
# clock-to-output. The kit also holds a later FF release of one group, which
# is left out so that all groups come from one release.
suppress_message STA 1212
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_2\[12\]*.lib.gz]
  }
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_*.lib]
}
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $lef_dir/$macro.lef
}

read_db $build/3_3_detail_place.odb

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
read_constraints
rename set_driving_cell {}
rename flow_set_driving_cell set_driving_cell

# ============================================================================
# Views
# ============================================================================

estimate_parasitics -placement

write_timing_model -library_name ${level}_$corner -cell_name $level $build/views/${level}_$corner.lib

# The abstract is the same at every corner and comes with the slow view
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$level.lef
}
