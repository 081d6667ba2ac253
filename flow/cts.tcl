# ============================================================================
# cts.tcl : clock tree, then setup and hold repair against the built tree
# ============================================================================

source flow/common.tcl
source flow/corners.tcl

read_corner_libraries
read_db $build/3_3_detail_place.odb
read_constraints
set_layers

set block [ord::get_db_block]

# The tree's wires are estimated on the level's lowest clock layer, not at
# the platform's mixed-layer figure of 51 ohm/um.
set_wire_rc -clock -layer $clock_min_layer

# ============================================================================
# SRAM clock pins
# ============================================================================

# The tree builder gives macros a tree of their own, balanced to their
# internal insertion, which clocks them well before the registers that
# they talk to. Their clock pins are taken off before the tree is built and
# hung on the nearest leaf of the register tree afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] ni $macros} continue
  set found 0
  foreach pin [$inst getITerms] {
    if {![regexp {^[rw]?clk$} [[$pin getMTerm] getName]]} continue
    if {[$pin getNet] eq "NULL"} {
      error "SRAM clock pin [$inst getName]/[[$pin getMTerm] getName] is on no net"
    }
    lappend sram_clocks $pin [[$pin getNet] getName]
    $pin disconnect
    incr found
  }
  if {!$found} {
    error "SRAM [$inst getName] has no clock pin"
  }
}

# ============================================================================
# Tree
# ============================================================================

# A strong buffer at each clock port, so that the port's driver sees one
# short net rather than the whole trunk out to the tree's root
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [$block findBTerm [get_full_name $source]]
    lassign [$port getFirstPinLocation] found x y
    insert_buffer -buffer_cell BUFx24_ASAP7_75t_L -net [[$port getNet] getName] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clkbuf_port_[get_full_name $clock]
  }
}
detailed_placement

clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -buf_list {BUFx12_ASAP7_75t_L} -root_buf BUFx12_ASAP7_75t_L

# Nets of the tree under a clock net that reach flop clock pins, found by
# walking down through the buffers of the tree. Nets that feed only clock
# gates are branch points, not leaves.
proc leaf_nets {net} {
  set leaves {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    set sinks 0
    foreach term [$current getITerms] {
      if {![$term isInputSignal] && [[$term getMTerm] getIoType] ne "INPUT"} continue
      set inst [$term getInst]
      if {[regexp {^BUF} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      } elseif {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        incr sinks
      }
    }
    if {$sinks} {
      lappend leaves $current
    }
  }
  return $leaves
}

proc driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return {}
}

# Each SRAM clock pin gets a buffer of its own, a sibling of the nearest
# leaf buffer on the same parent net, placed halfway between that buffer and
# the pin. Hung on the leaf net itself, the pin's 25 fF and the wire out to
# the macro edge made it 60 to 110 ps later than the registers, and a buffer
# at the pin loads the parent net with the whole wire.
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set hung 0
foreach {pin net_name} $sram_clocks {
  set net [$block findNet $net_name]
  set pin_box [$pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set leaf_buffer {}
  set best_distance inf
  foreach leaf [leaf_nets $net] {
    set candidate [driver $leaf]
    if {$candidate eq "" || ![regexp {^clkbuf} [$candidate getName]]} continue
    lassign [$candidate getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set leaf_buffer $candidate
      set best_distance $distance
    }
  }
  if {$leaf_buffer eq ""} {
    $pin connect $net
    puts "SRAM clock [[$pin getInst] getName]/[[$pin getMTerm] getName] on [$net getName]"
    continue
  }
  set parent [[$leaf_buffer findITerm A] getNet]
  set name clkbuf_sram_$hung
  set buffer [odb::dbInst_create $block $buffer_master $name]
  lassign [$leaf_buffer getLocation] leaf_x leaf_y
  $buffer setLocation [expr {($leaf_x + $pin_x) / 2}] [expr {($leaf_y + $pin_y) / 2}]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block clknet_sram_$hung]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $output
  $pin connect $output
  puts "SRAM clock [[$pin getInst] getName]/[[$pin getMTerm] getName] on $name from [$parent getName]"
  incr hung
}
global_connect
lappend stage_figures sram_clock_pins $hung

# ============================================================================
# Repair against the tree
# ============================================================================

# With the tree built, the SDC is read again: clocks become propagated and
# the port budgets count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $clock_min_layer
estimate_parasitics -placement

detailed_placement
estimate_parasitics -placement

# The 10 ps hold margin covers flat timing at the top, which reads hold
# inside a block a few ps worse than the block alone.
repair_setup_hold $setup_margin 10
detailed_placement
global_connect
check_placement -verbose

check_constraints
check_macros
check_supplies
save_stage 4_1_cts

estimate_parasitics -placement
add_clock_figures
report_stage 4_1_cts
report_clock_skew -setup > $build/reports/4_1_cts.skew.txt
report_checks -path_delay min -group_path_count 10 -fields {fanout cap slew} \
  -format full_clock_expanded > $build/reports/4_1_cts.hold_paths.txt
