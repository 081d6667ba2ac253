# ============================================================================
# flat_design.tcl : flat slice netlists, parasitics and constraints
# ============================================================================

# Sourced into an sta session that has set flat_corner (slow or fast) and
# flat_mode (func or shift). Each level's final netlist and SPEF are read
# from build/LEVEL, or from TARGETS_FINAL/LEVEL when that is set. Any
# missing file, unlinked partition or unannotated net raises an error.

set final_root build
if {[info exists ::env(TARGETS_FINAL)]} {
  set final_root $::env(TARGETS_FINAL)
}
if {![info exists ::env(FLOW_HOME)]} {
  error "FLOW_HOME is not set, so the ASAP7 libraries cannot be found"
}
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# ============================================================================
# Levels and macros
# ============================================================================

# The flow's settings name each level's SRAMs and the top's partitions.
set top_level xeng
source flow/$top_level/settings.tcl
set partition_levels $blocks
set sram_masters {}
foreach level [concat $top_level $partition_levels] {
  source flow/$level/settings.tcl
  lappend sram_masters {*}$macros
}
set sram_masters [lsort -unique $sram_masters]

foreach level [concat $top_level $partition_levels] {
  foreach extension {v spef} {
    set file $final_root/$level/6_final.$extension
    if {![file readable $file]} {
      error "cannot read $file: the $level flow has not written its final stage"
    }
  }
}

# ============================================================================
# Libraries
# ============================================================================

# One corner per session. With two corners loaded, the clock latencies of
# one corner leak into the port budgets of the other.
set kit_corner [dict get {slow SS fast FF} $flat_corner]

# The kit's later FF release of one group is left out, as in the flow.
suppress_msg 1212
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_2\[12\]*.lib.gz]
  }
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_*.lib]
}

# The SRAMs have a single view, read at both corners
foreach master $sram_masters {
  read_liberty $lib_dir/$master.lib
}

# ============================================================================
# Netlists
# ============================================================================

# The partitions' own netlists define their modules, so that the top links
# through them rather than through their timing views.
foreach level [concat $top_level $partition_levels] {
  read_verilog $final_root/$level/6_final.v
}
link_design $top_level

set partitions {}
foreach instance [get_cells *] {
  set module [get_property $instance ref_name]
  if {$module in $partition_levels} {
    if {![get_property $instance is_hierarchical]} {
      error "partition [get_full_name $instance] ($module) is a leaf cell, not a module"
    }
    lappend partitions [get_full_name $instance] $module
  }
}
foreach level $partition_levels {
  if {$level ni [dict values $partitions]} {
    error "the top holds no instance of $level"
  }
}

# ============================================================================
# Parasitics
# ============================================================================

# A partition's SPEF is read at each of its instances. A net that crosses
# a boundary takes the top's part and the partition's part together.
proc read_parasitics {} {
  global final_root top_level partitions
  read_spef $final_root/$top_level/6_final.spef
  foreach {instance level} $partitions {
    read_spef -path $instance $final_root/$level/6_final.spef
  }
}

# The port budgets pick their reference registers by clock arrival, so the
# wires are known before the constraints are read.
read_parasitics

# ============================================================================
# Constraints
# ============================================================================

# Any warning while the constraints are read, such as a name that matches
# nothing, stops the session.
set ::env(SIGNOFF_MODE) $flat_mode
set ::clock_tree_built 1
rename ::sta::sta_warn ::sta::flat_warn
proc ::sta::sta_warn {id message} {
  error "constraints/$::top_level.sdc: STA-$id $message"
}
set failed [catch {source constraints/$top_level.sdc} message]
rename ::sta::sta_warn {}
rename ::sta::flat_warn ::sta::sta_warn
if {$failed} {
  error $message
}

# The top's SDC gives only its own SRAMs the 10% derate of a typical-only
# view, and the partitions' SDCs are not read here, so every SRAM of the
# slice takes it again.
set sram_cells [get_lib_cells [lmap master $sram_masters {string cat */ $master}]]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# set_load drops the parasitics already read on the port nets, so every
# SPEF is read again, in the same order.
read_parasitics

# Every net with a load must be annotated. Outputs that drive nothing
# (dummy clock loads, unused SRAM data bits) have no parasitics to read,
# and a tie cell's net carries no transition.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    error "unannotated driver $name is not in the netlist"
  }
  if {[string match TIE* [[[$pin instance] cell] name]]} continue
  set loads 0
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        incr loads
      }
    }
    $edges finish
  }
  if {$loads} {
    lappend unannotated $name
  }
}
if {[llength $unannotated]} {
  error "[llength $unannotated] driven nets have no parasitics: [lrange $unannotated 0 4]"
}
