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

# Tree settings that a level may leave out, with their defaults (see the
# procedures below)
foreach {setting default} {cts_keep_gated_roots 0 cts_split_far_groups 1} {
  if {![info exists $setting]} {
    set $setting $default
  }
}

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

# The tree builder left some of its buffers far from what they drive: at the
# top, the leaf buffers of the broadcast stage's gated clock stood in the
# south channel, 50 to 130 um from their registers in the west strip, and
# in the accumulator bank leaf buffers stood 40 to 60 um from their banks.
# After routing such leaves read 100 to 210 ps of clock slew and put port
# registers 50 to 90 ps off the mean arrival. Each tree and delay buffer that
# stands more than $cts_buffer_reach um outside the box of its loads moves
# to the box's centre, the lowest levels first, and the placer legalizes
# them. The port buffer keeps its place, and so do the wire repeaters but
# those that drive registers alone: one such stood 40 um from 11 broadcast
# registers and gave them 177 ps of clock slew at SS after routing.
proc relocate_clock_buffers {reach} {
  set block [ord::get_db_block]
  set limit [ord::microns_to_dbu $reach]
  set moved 0
  for {set pass 0} {$pass < 6} {incr pass} {
    set moved_now 0
    foreach inst [$block getInsts] {
      set repeater [regexp {^(wire|max_length)[0-9]} [$inst getName]]
      if {!$repeater && ![regexp {^(clkbuf_[0-9]|clkbuf_leaf|delaybuf_)} [$inst getName]]} continue
      set output [$inst findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      if {[[$output getNet] getSigType] ne "CLOCK"} continue
      # Where the level sets cts_keep_gated_roots, a buffer that a clock
      # gate drives stays beside it: at the top the broadcast stage's gate
      # stood mid-die and its root buffer, moved to the registers in the
      # west strip, left the ICGx2 driving 180 um of wire (285 ps of slew,
      # -264 ps of hold at SS after the tree).
      set input [$inst findITerm A]
      if {$::cts_keep_gated_roots && $input ne "NULL" && [$input getNet] ne "NULL"} {
        set gated 0
        foreach term [[$input getNet] getITerms] {
          if {[$term isOutputSignal] && [regexp {^ICG} [[[$term getInst] getMaster] getName]]} {
            set gated 1
          }
        }
        if {$gated} continue
      }
      set xs {}
      set ys {}
      set dummies {}
      set registers_only 1
      foreach term [[$output getNet] getITerms] {
        if {[$term isOutputSignal]} continue
        # The tree builder's dummy loads stand beside their driver and go
        # with it
        if {[string match clkload* [[$term getInst] getName]]} {
          lappend dummies [$term getInst]
          continue
        }
        if {![regexp {^(SDF|DFF)} [[[$term getInst] getMaster] getName]]} {
          set registers_only 0
        }
        set box [$term getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      # A repeater of the tree's long wires moves only where it drives
      # registers alone, as a leaf buffer does
      if {![llength $xs] || ($repeater && !$registers_only)} continue
      set x_low  [tcl::mathfunc::min {*}$xs]
      set x_high [tcl::mathfunc::max {*}$xs]
      set y_low  [tcl::mathfunc::min {*}$ys]
      set y_high [tcl::mathfunc::max {*}$ys]
      lassign [$inst getLocation] x y
      set outside [expr {max($x_low - $x, $x - $x_high, 0) + max($y_low - $y, $y - $y_high, 0)}]
      if {$outside <= $limit} continue
      $inst setLocation [expr {($x_low + $x_high) / 2}] [expr {($y_low + $y_high) / 2}]
      $inst setPlacementStatus PLACED
      foreach dummy $dummies {
        $dummy setLocation [expr {($x_low + $x_high) / 2}] [expr {($y_low + $y_high) / 2}]
        $dummy setPlacementStatus PLACED
      }
      incr moved_now
    }
    incr moved $moved_now
    if {!$moved_now} break
  }
  lappend ::stage_figures clock_buffers_moved $moved
}

if {[info exists cts_buffer_reach]} {
  relocate_clock_buffers $cts_buffer_reach
  detailed_placement
}

# A leaf net whose sinks lie far apart, as where a few registers are spread
# along a channel or pulled towards far loads, is split: its sinks are
# bisected along the longer side of their box until each group spans at most
# $cts_leaf_extent um (half perimeter), and each group gets a buffer of its
# own at its centre, driven from the leaf net. The tree builder clusters the
# sinks under a clock gate by load alone, and at the top such leaves spanned
# up to 150 um, with 100 to 210 ps of clock slew at the registers after
# routing.
proc sink_groups {sinks max_extent} {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign $sink term x y
    lappend xs $x
    lappend ys $y
  }
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] < 2 || [ord::dbu_to_microns [expr {$width + $height}]] <= $max_extent} {
    return [list $sinks]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [sink_groups [lrange $sorted 0 [expr {$half - 1}]] $max_extent] \
    [sink_groups [lrange $sorted $half end] $max_extent]]
}

proc split_leaf_nets {max_extent} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set split 0
  set added 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set sinks {}
    set driven 0
    set others 0
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driven 1
        continue
      }
      set inst [$term getInst]
      set name [[$inst getMaster] getName]
      if {![regexp {^(SDF|DFF)} $name] && ![[$inst getMaster] isBlock]} {
        if {![string match clkload* [$inst getName]]} {
          incr others
        }
        continue
      }
      set box [$term getBBox]
      lappend sinks [list $term [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {!$driven || ![llength $sinks]} continue
    # On a net that also drives buffers or gates, a group of registers far
    # from the driver gets a buffer of its own too.
    set groups [sink_groups $sinks $max_extent]
    set mixed [expr {$others > 0}]
    if {!$mixed && [llength $groups] < 2} continue
    if {$mixed && !$::cts_split_far_groups} continue
    lassign [[driver $net] getLocation] driver_x driver_y
    set buffered 0
    foreach group $groups {
      set x 0
      set y 0
      foreach sink $group {
        set x [expr {$x + [lindex $sink 1]}]
        set y [expr {$y + [lindex $sink 2]}]
      }
      set count [llength $group]
      if {$mixed && [ord::dbu_to_microns [expr {abs($x / $count - $driver_x) + abs($y / $count - $driver_y)}]] <= $max_extent} {
        continue
      }
      incr buffered
      set buffer [odb::dbInst_create $block $master clkbuf_split_$added]
      $buffer setLocation [expr {$x / $count}] [expr {$y / $count}]
      $buffer setPlacementStatus PLACED
      set output [odb::dbNet_create $block clknet_split_$added]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      foreach sink $group {
        set term [lindex $sink 0]
        $term disconnect
        $term connect $output
      }
      incr added
    }
    if {$buffered} {
      incr split
    }
  }
  lappend ::stage_figures clock_leaves_split $split clock_split_buffers $added
}

# On a net that also drives buffers or gates, a far group of registers gets
# a buffer of its own unless the level sets cts_split_far_groups to 0: such
# a group comes a buffer's delay after its leaf.
if {[info exists cts_leaf_extent]} {
  split_leaf_nets $cts_leaf_extent
  detailed_placement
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
    # A split buffer hangs from a leaf net, so an SRAM beside it would be
    # clocked a level lower than the registers: at the accumulator, bank
    # 0's SRAM came 140 ps after the mean arrival and its inputs missed
    # hold by 153 ps before repair.
    if {$candidate eq "" || ![regexp {^clkbuf} [$candidate getName]]} continue
    if {[regexp {^clkbuf_split} [$candidate getName]]} continue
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

# Where the level sets cts_max_wire_length (um), every net of the tree gets
# repeaters so that no wire between a tree cell and its load is longer.
# The tree builder's own wire repair allowed about 150 um on BUFx12: at the
# top a branch ran 135 um from its last repeater to the west-edge broadcast
# clock gate (192 ps of slew at SS), and because that branch's delay was
# wire rather than cells, its gate came 138 ps before the mean arrival at
# SS and 115 ps after it at FF, so that the link inputs behind it needed
# six hold cells and then missed setup by 43 ps.
#
# The repair picks each repeater's size and flavour for its wire, and at the
# top it left SLVT BUFx4f to BUFx16f beside the tree's LVT BUFx12. A branch
# built of the other flavour scales differently between corners: at the
# top's sign-off a broadcast register stood 57 ps early at SS. Where the
# level names cts_repeater_cell, every repeater takes that cell.
if {[info exists cts_max_wire_length]} {
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  repair_clock_nets -max_wire_length $cts_max_wire_length
  set repeaters 0
  set swapped 0
  if {[info exists cts_repeater_cell]} {
    set repeater_master [[ord::get_db] findMaster $cts_repeater_cell]
    if {$repeater_master eq "NULL"} {
      error "no cell $cts_repeater_cell for the clock repeaters"
    }
  }
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} continue
    incr repeaters
    if {[info exists cts_repeater_cell] && [$inst getMaster] ne $repeater_master} {
      $inst swapMaster $repeater_master
      incr swapped
    }
  }
  detailed_placement
  lappend stage_figures clock_repeaters $repeaters clock_repeaters_swapped $swapped
}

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

# ============================================================================
# Leaf balance
# ============================================================================

# The tree builder balances its register tree against the macro tree and
# the gated branches only coarsely. At the top's first sign-off the
# registers' clock arrivals at SS spread from 728 to 880 ps: the leaves of
# the free branch nearest the root came 50 to 60 ps before the mean, the
# output queue's second stage 35 ps before it. Those early leaves set the
# hold misses into the late branches (the flow's hold cells could not
# close them after routing), a port register 57 ps before the mean, and
# the reference register of the port budgets, which sign-off and the flow
# picked 26 ps apart. Where the level sets cts_balance_tolerance (ps),
# each leaf net whose registers come on average more than that before the
# clock's mean arrival at the slow corner gets a chain of buffers of the
# tree's cell ahead of its registers, one for each cts_balance_step ps of
# the shortfall, standing at the registers' centre. Late leaves are left as
# they are: a later branch can only be made earlier by a new tree.
proc balance_clock_leaves {tolerance step cell} {
  set block [ord::get_db_block]
  set leaves 0
  set added 0
  set before_spread {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set groups {}
    set all {}
    dict for {pin corners} $pins {
      if {![dict exists $corners slow]} {
        error "balance: no slow-corner latency at [get_full_name $pin]"
      }
      set latency [expr {[dict get $corners slow] * 1e12}]
      set term [sta::sta_to_db_pin $pin]
      dict lappend groups [[$term getNet] getName] [list $pin $term $latency]
      lappend all $latency
    }
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    lappend before_spread $clock [format %.1f [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
    dict for {net_name members} $groups {
      set sum 0.0
      set x 0
      set y 0
      set sinks {}
      foreach member $members {
        lassign $member pin term latency
        set sum [expr {$sum + $latency}]
        set box [$term getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
        lappend sinks $pin
      }
      set count [llength $members]
      set short [expr {$mean - $sum / $count}]
      if {$short <= $tolerance} continue
      set buffers [expr {max(1, round($short / $step))}]
      set location [list [ord::dbu_to_microns [expr {$x / $count}]] [ord::dbu_to_microns [expr {$y / $count}]]]
      for {set i 0} {$i < $buffers} {incr i} {
        insert_buffer -buffer_cell $cell -load_pins $sinks -location $location \
          -buffer_name clkbuf_balance_ -net_name clknet_balance_
      }
      puts [format "balance %s: %d registers %.1f ps before the mean of %s, %d buffers" \
        $net_name $count $short $clock $buffers]
      incr leaves
      incr added $buffers
    }
  }
  foreach net [$block getNets] {
    if {[string match clknet_balance_* [$net getName]]} {
      $net setSigType CLOCK
    }
  }
  lappend ::stage_figures clock_leaves_balanced $leaves clock_balance_buffers $added \
    clock_spread_before_balance_ps $before_spread
}

if {[info exists cts_balance_tolerance]} {
  balance_clock_leaves $cts_balance_tolerance $cts_balance_step $cts_balance_cell
  detailed_placement
  estimate_parasitics -placement
}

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
