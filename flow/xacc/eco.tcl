# ============================================================================
# eco.tcl (accumulator) : the level's own swaps on the routed database
# ============================================================================

# Sourced by the common ECO after its slew swaps and before its hold swaps,
# so that the hold swaps see what these change; the procedure faster and
# the lists and margins used here are the common ECO's. The late branches
# come first, since their shift moves setup too. Every step swaps threshold
# flavours only: the cells keep their layout, pins and routes.

# ============================================================================
# Late tree branch
# ============================================================================

# The tree builder balanced the free branch (the partition's 463 ungated
# registers and its eight SRAMs, behind a chain of ten delay buffers) about
# 40 ps later than the gated branches: at sign-off it read 433 ps on
# average at SS against a mean of 392, and all 92 sinks more than 47 ps
# after the mean were on it, nine of them port registers (port skew 73.7 ps
# against 47.05). Its SRAMs, 60 ps late, also set the hold misses into
# their address pins at FF.
#
# A tree buffer whose sinks lie on average more than $branch_late ps after
# the mean of all sinks at SS is a late branch. Its top buffer, the chain
# of buffers above it that drive its sinks alone and the chain below it of
# buffers that are their driver's only load take the SLVT flavour one at a
# time from the root down, until the branch's
# mean lies within $branch_target ps of the whole tree's and none of its
# port registers stands more than $branch_port_target ps after that mean.
# A swap stays only if the worst setup slack does not fall below its value
# before the swap or below $branch_setup_floor ps. The paths into the
# branch lose setup as it moves, and the setup swaps below work on them
# (with a floor of -20 ps the chain's last buffer stayed out at -22.8 ps,
# and the setup swaps then took the worst slack from -18.6 to +14.1 ps):
# in a trial the total negative slack grew by 3 ps over six swaps, and the
# setup swaps took every endpoint back over their targets but one.
#
# The port registers are the ends of paths from data inputs and the starts
# of paths to outputs. Sign-off holds their clock arrival at SS within
# 47.05 ps of the mean arrival of all sinks. With a floor of 0 ps, the free
# branch's chain stopped at its fourth buffer (the worst setup went from
# -1.1 to -1.9 ps at the swap), and sign-off read port registers of the
# branch up to 68.35 ps after the mean. On the extraction of that routed
# database (flow/eco.tcl's parasitics), the other eight buffers of the
# chain in SLVT moved the latest port register from +68.3 to +43.9 ps,
# the worst setup at SS from +13.4 to +0.9 ps, hold at FF from -12.9 to
# -6.8 ps and hold at SS from +12.4 to -5.1 ps; the register swaps after
# the hold swaps (below) take those misses.
set branch_late   30.0
set branch_target 5.0
set branch_port_target 42.0
set branch_setup_floor -30.0
set branch_min_sinks 20

# Sinks under a tree cell: register and macro clock pins reached through
# buffers and clock gates
proc tree_sinks {inst} {
  set sinks {}
  set queue [list $inst]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach output [$current getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      foreach term [[$output getNet] getITerms] {
        if {[$term isOutputSignal]} continue
        set load [$term getInst]
        if {[regexp {^(BUF|ICG)} [[$load getMaster] getName]]} {
          lappend queue $load
        } else {
          lappend sinks [get_full_name [sta::find_pin [$load getName]/[[$term getMTerm] getName]]]
        }
      }
    }
  }
  return $sinks
}

# Latency of every sink at SS, midway between early and late, in ps
proc sink_latencies {} {
  set found {}
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      if {[dict exists $corners slow]} {
        dict set found [get_full_name $pin] [expr {[dict get $corners slow] * 1e12}]
      }
    }
  }
  return $found
}

proc mean_of {latencies names} {
  set sum 0.0
  set count 0
  foreach name $names {
    if {[dict exists $latencies $name]} {
      set sum [expr {$sum + [dict get $latencies $name]}]
      incr count
    }
  }
  expr {$count ? $sum / $count : 0.0}
}

proc tree_driver {inst} {
  set input [$inst findITerm A]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    return {}
  }
  foreach term [[$input getNet] getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return {}
}

# Clock pins of the port registers
set port_clock_pins {}
foreach port [all_inputs] {
  if {[get_full_name $port] in $clock_sources} continue
  foreach pin [get_fanout -from $port -endpoints_only -flat] {
    set clock_pin [get_pins -quiet [get_full_name [$pin instance]]/CLK]
    if {$clock_pin ne ""} {
      dict set port_clock_pins [get_full_name $clock_pin] 1
    }
  }
}
foreach port [all_outputs] {
  foreach pin [get_fanin -to $port -startpoints_only -flat] {
    if {[get_property $pin is_port]} continue
    set clock_pin [get_pins -quiet [get_full_name [$pin instance]]/CLK]
    if {$clock_pin ne ""} {
      dict set port_clock_pins [get_full_name $clock_pin] 1
    }
  }
}
if {![dict size $port_clock_pins]} {
  error "no port register found"
}

# Latest port register among the sinks, in ps after the mean, or -1e9
proc latest_port {latencies sinks mean} {
  global port_clock_pins
  set latest -1e9
  foreach name $sinks {
    if {[dict exists $port_clock_pins $name] && [dict exists $latencies $name]} {
      set latest [expr {max($latest, [dict get $latencies $name] - $mean)}]
    }
  }
  return $latest
}

set latencies [sink_latencies]
set tree_mean [mean_of $latencies [dict keys $latencies]]

# The late branches' top buffers: late buffers whose driver is not late
set late {}
foreach inst [$block getInsts] {
  if {![regexp {^(clkbuf_|delaybuf_)} [$inst getName]]} continue
  if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
  set sinks [tree_sinks $inst]
  if {[llength $sinks] < $branch_min_sinks} continue
  set branch_mean [mean_of $latencies $sinks]
  if {$branch_mean - $tree_mean > $branch_late} {
    dict set late [$inst getName] [list $sinks $branch_mean]
  }
}
set branch_swaps 0
dict for {name entry} $late {
  set inst [$block findInst $name]
  set driver [tree_driver $inst]
  if {$driver ne "" && [dict exists $late [$driver getName]]} continue
  lassign $entry sinks branch_mean
  # The chain above, drivers with this buffer's sinks alone, and the chain
  # below, buffers that are the only load of the one before
  set chain [list $inst]
  while {[set driver [tree_driver [lindex $chain 0]]] ne ""} {
    if {![regexp {^BUF} [[$driver getMaster] getName]]} break
    if {[llength [tree_sinks $driver]] != [llength $sinks]} break
    set chain [linsert $chain 0 $driver]
  }
  while {1} {
    set loads {}
    foreach term [[[[lindex $chain end] findITerm Y] getNet] getITerms] {
      if {![$term isOutputSignal]} {
        lappend loads [$term getInst]
      }
    }
    if {[llength $loads] != 1 || ![regexp {^BUF} [[[lindex $loads 0] getMaster] getName]]} break
    lappend chain [lindex $loads 0]
  }
  puts "Late branch under $name: [llength $sinks] sinks,\
    [format %.1f $branch_mean] ps against a mean of [format %.1f $tree_mean] ps,\
    [llength $chain] buffers in its chain"
  foreach cell $chain {
    if {$branch_mean - $tree_mean <= $branch_target &&
        [latest_port $latencies $sinks $tree_mean] <= $branch_port_target} break
    set old [$cell getMaster]
    set worst_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
    if {![faster $cell]} continue
    set worst_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
    if {$worst_after < min($worst_before, $branch_setup_floor)} {
      puts "  [$cell getName] kept [$old getName]: worst setup [format %.1f $worst_after] ps\
        against [format %.1f $worst_before]"
      $cell swapMaster $old
      continue
    }
    incr branch_swaps
    set latencies [sink_latencies]
    set tree_mean [mean_of $latencies [dict keys $latencies]]
    set branch_mean [mean_of $latencies $sinks]
  }
  puts "  now [format %.1f $branch_mean] ps against [format %.1f $tree_mean] ps,\
    latest port register [format %.1f [latest_port $latencies $sinks $tree_mean]] ps after it"
  lappend stage_figures late_branch_[regsub -all {[^A-Za-z0-9]} $name _]_ps \
    [format %.1f [expr {$branch_mean - $tree_mean}]]
}
lappend stage_figures late_branch_swaps $branch_swaps

# ============================================================================
# Late port registers' tree paths
# ============================================================================

# Sign-off judges port skew at every corner, and the leaves' wires weigh
# more against the cells at FF. With the free branch's whole chain in SLVT
# (the step above), sign-off read the port registers within 43.9 ps of the
# mean at SS but up to 48.1 ps at TT and 50.1 ps at FF, against 47.05 ps:
# four registers on two leaves of clknet_2_2_0_net9555_regs, 21 ps later at
# FF than any other port register. On the flow's extraction of that final
# database (the same figures to 0.1 ps), SLVT on their two leaf buffers
# took the latest to 45.5 ps at FF, and on the branch buffer above them
# too to 43.1 ps at FF and 24.2 ps at SS, with the worst setup at SS from
# +16.3 to -1.5 ps before the setup swaps below.
#
# A port register more than $port_late_target ps after the mean at SS or
# FF takes SLVT on its tree path, from its leaf buffer up to the first
# cell that is no buffer, one buffer at a time while it stays over the
# target. A swap stays only if the worst setup slack does not fall below
# its value before or below $port_setup_floor ps, since the setup swaps
# below follow.
set port_late_target 45.0
set port_setup_floor -40.0

# Latency of every sink at SS and FF, midway between early and late, in ps
proc corner_latencies {} {
  set found {}
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      foreach corner {slow fast} {
        if {[dict exists $corners $corner]} {
          dict set found $corner [get_full_name $pin] [expr {[dict get $corners $corner] * 1e12}]
        }
      }
    }
  }
  return $found
}

# Each port register's latest arrival after the mean at SS or FF, in ps
proc port_lateness {} {
  global port_clock_pins
  set found [corner_latencies]
  set late {}
  foreach corner {slow fast} {
    if {![dict exists $found $corner]} {
      error "no clock latency at the $corner corner"
    }
    set values [dict values [dict get $found $corner]]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict for {pin value} [dict get $found $corner] {
      if {![dict exists $port_clock_pins $pin]} continue
      set after [expr {$value - $mean}]
      if {![dict exists $late $pin] || $after > [dict get $late $pin]} {
        dict set late $pin $after
      }
    }
  }
  return $late
}

set port_path_swaps 0
set late_ports [port_lateness]
set order {}
dict for {pin_name after} $late_ports {
  if {$after > $port_late_target} {
    lappend order [list $after $pin_name]
  }
}
foreach entry [lsort -real -decreasing -index 0 $order] {
  set pin_name [lindex $entry 1]
  set cell [driver_inst [get_pins $pin_name]]
  while {$cell ne "" && [regexp {^BUF} [[$cell getMaster] getName]] &&
         [dict get $late_ports $pin_name] > $port_late_target} {
    set old [$cell getMaster]
    set worst_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
    if {[faster $cell]} {
      set worst_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
      if {$worst_after < min($worst_before, $port_setup_floor)} {
        puts "  [$cell getName] kept [$old getName]: worst setup [format %.1f $worst_after] ps\
          against [format %.1f $worst_before]"
        $cell swapMaster $old
      } else {
        incr port_path_swaps
        set late_ports [port_lateness]
        puts "  [$cell getName] in SLVT: worst setup [format %.1f $worst_after] ps"
      }
    }
    set cell [tree_driver $cell]
  }
  puts "Port register $pin_name: [format %.1f [lindex $entry 0]] ->\
    [format %.1f [dict get $late_ports $pin_name]] ps after the mean at SS or FF"
}
lappend stage_figures port_path_swaps $port_path_swaps

# ============================================================================
# Early port registers' leaves
# ============================================================================

# Sign-off's port skew counts early port registers as well as late ones. On
# the arbiter mend's layout it read 48.38 ps at SS against 47.05 ps: the
# last register of scan chain 0 (g_bank[0].u_bank.data_old[48], which
# drives scan_out[0]) at 387.5 ps against a mean of 435.9 ps, and one other
# port register over the limit, both early, where the late step above had
# nothing to do. A port register more than $port_early_target ps before
# the mean at SS or FF gives the leaf buffer that clocks it the next slower
# flavour, and then the buffer above, while it stays over the target. The
# leaf's other registers move later with it. A swap stays only if the
# worst setup slack does not fall below its value before or below
# $port_setup_floor ps, as in the late step; the hold that the later leaf
# takes from paths into its registers is left to the hold swaps that
# follow.
set port_early_target 45.0

# Each port register's earliest arrival before the mean at SS or FF, in ps
proc port_earliness {} {
  global port_clock_pins
  set found [corner_latencies]
  set early {}
  foreach corner {slow fast} {
    if {![dict exists $found $corner]} {
      error "no clock latency at the $corner corner"
    }
    set values [dict values [dict get $found $corner]]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict for {pin value} [dict get $found $corner] {
      if {![dict exists $port_clock_pins $pin]} continue
      set before [expr {$mean - $value}]
      if {![dict exists $early $pin] || $before > [dict get $early $pin]} {
        dict set early $pin $before
      }
    }
  }
  return $early
}

set port_leaf_swaps 0
set early_ports [port_earliness]
set order {}
dict for {pin_name before} $early_ports {
  if {$before > $port_early_target} {
    lappend order [list $before $pin_name]
  }
}
foreach entry [lsort -real -decreasing -index 0 $order] {
  set pin_name [lindex $entry 1]
  set cell [driver_inst [get_pins $pin_name]]
  while {$cell ne "" && [regexp {^BUF} [[$cell getMaster] getName]] &&
         [dict get $early_ports $pin_name] > $port_early_target} {
    set master [slower $cell]
    if {$master ne "" && $master ne "NULL"} {
      set old [$cell getMaster]
      set worst_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
      $cell swapMaster $master
      set worst_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
      if {$worst_after < min($worst_before, $port_setup_floor)} {
        puts "  [$cell getName] kept [$old getName]: worst setup [format %.1f $worst_after] ps\
          against [format %.1f $worst_before]"
        $cell swapMaster $old
      } else {
        incr port_leaf_swaps
        set early_ports [port_earliness]
        puts "  [$cell getName] to [$master getName]: worst setup [format %.1f $worst_after] ps"
        continue
      }
    }
    set cell [tree_driver $cell]
  }
  puts "Port register $pin_name: [format %.1f [lindex $entry 0]] ->\
    [format %.1f [dict get $early_ports $pin_name]] ps before the mean at SS or FF"
}
lappend stage_figures port_leaf_swaps $port_leaf_swaps

# ============================================================================
# Setup by swaps
# ============================================================================

# At sign-off 72 endpoints missed setup at SS: update-port inputs by up to
# 22.9 ps, where the hold cell that repair put at the input buffer drives
# the wire out to the queue register (137 ps at 10 fF, 235 ps of slew), and
# the crossbar's sum registers by up to 17.8 ps, from a queue's bank flags
# on a late branch. The flow read 15 input endpoints under 0 ps where
# sign-off read 72, so input paths are worked on up to 25 ps and the others
# up to 8 ps (the common ECO's setup swaps). The later steps keep setup at
# the same targets.
set input_setup_target 25.0
set setup_target 8.0
setup_swaps $input_setup_target $setup_target

# ============================================================================
# Hold swaps on the level's own targets
# ============================================================================

# Worst setup slack through each pin of a cell, the paths that a swap of the
# cell can move
proc pin_setups {inst} {
  set found {}
  foreach term [$inst getITerms] {
    if {![$term isInputSignal] && ![$term isOutputSignal]} continue
    set pin [get_pins -quiet [$inst getName]/[[$term getMTerm] getName]]
    if {$pin eq ""} continue
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < 1e6} {
      dict set found [get_full_name $pin] $slack
    }
  }
  return $found
}

# A swap keeps the setup of every path through the cell at its value before
# the swap or at $keep ps, whichever is less. A guard on the level's worst
# slack alone let a first try of these steps take up1_valid into its port
# clock gate from the setup swaps' target to -22.3 ps, through an input
# buffer that it shares with a hold path.
proc setup_kept {before keep} {
  dict for {name slack} $before {
    if {[get_property [get_pins $name] slack_max] < min($slack, $keep)} {
      return 0
    }
  }
  return 1
}

# Slower flavours along the data paths to the given endpoints, up to a hold
# target; with launch set, the launching register too. A swap stays only if
# the endpoint gains hold and every path through the cell keeps its setup
# as above. Returns the number of swaps.
proc hold_by_swaps {label ends_command target keep launch} {
  set swaps 0
  puts "$label: worst setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps before"
  for {set round 0} {$round < 3} {incr round} {
    set work {}
    foreach end [{*}$ends_command -path_delay min -sort_by_slack \
        -group_path_count 500 -endpoint_path_count 1 -slack_max $target] {
      set drivers {}
      foreach pin [lrange [[$end path] pins] 1 end] {
        if {[string first / [get_full_name $pin]] < 0} break
        if {[get_property $pin direction] ne "output"} continue
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[[$inst getMaster] isBlock]} break
        if {[[$inst getMaster] isSequential] && !$launch} break
        lappend drivers [get_full_name [$pin instance]]
        if {[[$inst getMaster] isSequential]} break
      }
      lappend work [get_full_name [[$end path] pin]] $drivers
    }
    puts "$label round $round: [expr {[llength $work] / 2}] endpoints under $target ps"
    if {![llength $work]} break
    set swapped_now 0
    foreach {endpoint_name drivers} $work {
      set endpoint [get_pins $endpoint_name]
      foreach name $drivers {
        set inst [sta::sta_to_db_inst [get_cells $name]]
        set master [slower $inst]
        if {$master eq "" || $master eq "NULL"} continue
        set before [get_property $endpoint slack_min]
        if {$before >= $target} break
        set setups [pin_setups $inst]
        set old [$inst getMaster]
        $inst swapMaster $master
        if {[get_property $endpoint slack_min] <= $before || ![setup_kept $setups $keep]} {
          $inst swapMaster $old
          continue
        }
        incr swaps
        incr swapped_now
      }
    }
    if {!$swapped_now} break
  }
  puts "$label: worst setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps after $swaps swaps"
  return $swaps
}

# Paths from the update ports are worked on up to 25 ps of hold, over the
# common ECO's 15 ps: with that target alone, sign-off read up2_data[30]
# into its queue register at -0.5 ps of hold at FF. The setup that they
# keep is the setup swaps' target for input paths.
set port_hold_goal 25.0
lappend stage_figures port_hold_swaps \
  [hold_by_swaps "Port hold" [list find_timing_paths -from $hold_inputs] \
    $port_hold_goal $input_setup_target 0]

# With the free branch moved, sign-off still read two address pins of bank
# 0's SRAM at -1.6 and -0.6 ps of hold at FF, where the flow read them above
# 0 ps: the SRAM views are typical only, and the flow's extraction is not
# sign-off's. Paths into the SRAMs' input pins are worked on up to
# $sram_hold_target ps, the launching register included: the bank's
# pipeline registers drive the address pins through one cell or none, and a
# try without the registers made 7 swaps and left 45 pins under the target.
# Register swaps come after the common ECO's hold swaps, which it calls as
# level_eco_after_hold: in the session of a try that swapped registers
# first, the level's worst setup slack read -1,201 ps (+9.8 ps in a fresh
# session on the same database), and the common hold swaps, which guard
# that figure, then made none.
set sram_hold_target 8.0

# An SRAM input whose data path is RVT throughout, its launching register
# included, gets no more hold from the swaps above. On the arbiter mend's
# layout, bank 2's address pin addr_in[0] stayed at +1.25 ps of hold at FF
# on the flow's extraction, behind two delay cells, an INVx2 and an OA21x2,
# all RVT. Such a pin is helped from the clock side: the buffer that
# drives the SRAM's clock pin alone (clkbuf_sram_N, cts.tcl) takes the
# faster flavour, which clocks that SRAM alone a little earlier. The swap
# stays only if the SRAM's worst input hold gains, every input pin keeps
# its setup at its value before or at the setup target, whichever is less,
# and every output pin keeps its hold at its value before or at the
# register hold target, whichever is less.
set sram_clock_target 4.0

# Worst slack of a kind over pins, in ps
proc worst_of {pins side} {
  set worst 1e9
  foreach pin $pins {
    set slack [get_property $pin $side]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc sram_clock_swaps {target} {
  global block macros setup_target register_hold_target
  set swaps 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $macros} continue
    set name [$inst getName]
    set inputs {}
    set outputs {}
    set clock_terms {}
    foreach term [$inst getITerms] {
      set pin_name [[$term getMTerm] getName]
      if {[regexp {^[rw]?clk$} $pin_name]} {
        lappend clock_terms $term
        continue
      }
      set pin [get_pins -quiet $name/$pin_name]
      if {$pin eq ""} continue
      if {[$term isInputSignal]} {
        lappend inputs $pin
      } elseif {[$term isOutputSignal]} {
        lappend outputs $pin
      }
    }
    set before [worst_of $inputs slack_min]
    if {$before >= $target} continue
    if {[llength $clock_terms] != 1 || [[lindex $clock_terms 0] getNet] eq "NULL"} {
      error "SRAM clock: $name has no single connected clock pin"
    }
    # The clock net's driver, which must drive this SRAM alone
    set driver {}
    set loads 0
    foreach term [[[lindex $clock_terms 0] getNet] getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      } else {
        incr loads
      }
    }
    if {$driver eq "" || $loads != 1 || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      puts [format "SRAM clock: %s at %.2f ps, its clock buffer drives other loads" $name $before]
      continue
    }
    set guards {}
    foreach pin $inputs {
      set slack [get_property $pin slack_max]
      if {[string is double -strict $slack] && $slack < 1e6} {
        lappend guards $pin slack_max [expr {min($slack, $setup_target)}]
      }
    }
    foreach pin $outputs {
      set slack [get_property $pin slack_min]
      if {[string is double -strict $slack] && $slack < 1e6} {
        lappend guards $pin slack_min [expr {min($slack, $register_hold_target)}]
      }
    }
    set old [$driver getMaster]
    if {![faster $driver]} continue
    set after [worst_of $inputs slack_min]
    set keep [expr {$after > $before}]
    foreach {pin side floor} $guards {
      if {[get_property $pin $side] < $floor} {
        set keep 0
      }
    }
    if {!$keep} {
      $driver swapMaster $old
      puts [format "SRAM clock: %s kept at %.2f ps" $name $before]
      continue
    }
    puts [format "SRAM clock: %s from %.2f to %.2f ps, %s to %s" $name $before $after \
      [$driver getName] [[$driver getMaster] getName]]
    incr swaps
  }
  return $swaps
}

# The launching registers of the hold paths left under this target take
# their slower flavour (below). On the arbiter mend's layout, 25 endpoints
# other than that SRAM pin stood at +2.1 to +4.0 ps of hold at FF on the
# flow's extraction, most of them scan inputs fed from the previous
# register through one delay cell; sign-off has read such paths about 2 ps
# worse than the flow.
set register_hold_target 4.0

proc level_eco_after_hold {} {
  global block macros stage_figures sram_hold_target sram_clock_target setup_target \
    register_hold_target
  set sram_pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $macros} continue
    foreach term [$inst getITerms] {
      if {[$term isInputSignal] && ![regexp {^[rw]?clk$} [[$term getMTerm] getName]]} {
        lappend sram_pins [get_pins [$inst getName]/[[$term getMTerm] getName]]
      }
    }
  }
  lappend stage_figures sram_hold_swaps \
    [hold_by_swaps "SRAM hold" [list find_timing_paths -to $sram_pins] \
      $sram_hold_target $setup_target 1]
  lappend stage_figures sram_clock_swaps [sram_clock_swaps $sram_clock_target]
  # Hold misses left after the common hold swaps have no slower flavour on
  # their data path: scan-in pins fed straight from the previous register
  # or through delay cells that are RVT already. They take the launching
  # register's slower flavour. On the extraction of the database named at
  # the late branch above, with the free branch's chain in SLVT, the RVT
  # flavour of the 20 launching registers took every hold miss at FF and SS
  # (-6.8 ps at worst) to +2.4 ps or more, and their outputs kept over
  # 200 ps of setup at SS.
  lappend stage_figures register_hold_swaps \
    [hold_by_swaps "Register hold" [list find_timing_paths -to [all_registers -data_pins]] \
      $register_hold_target $setup_target 1]
  leaf_hold_swaps
}

# A port path whose cells have no slower flavour left is helped from the
# clock side: the leaf buffer that clocks its register takes the faster
# flavour. After a run with the steps above, sign-off read up2_data[30]
# into g_port[2].u_queue.candidate[55] at -0.45 ps of hold at FF, where
# the flow read +1.95 ps (its reference register, chosen without
# parasitics, is not sign-off's), and its three cells were all RVT; with
# the register's leaf buffer in SLVT, a sign-off session of the same
# corner read +1.20 ps there and +0.19 ps at worst. Input endpoints under
# $leaf_hold_target ps are taken, one leaf each; a swap stays only if the
# endpoint gains hold and every register on the leaf keeps the hold of the
# paths that it launches and the setup of its data pin at their values
# before the swap or at the common targets, whichever is less.
# Like the SRAM pins' register swaps, this step comes last, after the
# common hold swaps: in a run that made it before them, the session read
# -1,260.7 ps of worst setup after its one swap (+9.8 ps in the final
# stage's fresh session), the common hold swaps, which guard that figure,
# made none, and sign-off read -4.9 ps of hold at FF on bank 3's
# read_record, which had passed in the run before.
set leaf_hold_target 5.0

proc leaf_hold_swaps {} {
  global hold_inputs hold_target setup_target leaf_hold_target stage_figures
  set leaf_swaps 0
  set leaves_tried {}
  # Endpoints are listed by name before the first swap, because a swap
  # leaves the path ends of the search before it pointing at freed edges:
  # a run that read each path end after the previous swap stopped on an
  # assertion in the timing graph right after its first swap.
  set endpoint_names {}
  foreach end [find_timing_paths -from $hold_inputs -path_delay min -sort_by_slack \
      -group_path_count 100 -endpoint_path_count 1 -slack_max $leaf_hold_target] {
    lappend endpoint_names [get_full_name [[$end path] pin]]
  }
  foreach endpoint_name $endpoint_names {
    set end_pin [get_pins $endpoint_name]
    set register [sta::sta_to_db_inst [$end_pin instance]]
    if {![[$register getMaster] isSequential]} continue
    set clock_term [$register findITerm CLK]
    if {$clock_term eq "NULL" || [$clock_term getNet] eq "NULL"} continue
    set leaf {}
    foreach term [[$clock_term getNet] getITerms] {
      if {[$term isOutputSignal]} {
        set leaf [$term getInst]
      }
    }
    if {$leaf eq "" || ![regexp {^BUF} [[$leaf getMaster] getName]]} continue
    if {[$leaf getName] in $leaves_tried} continue
    lappend leaves_tried [$leaf getName]
    # Hold launched from and setup captured by each register on the leaf
    set guards {}
    foreach term [[[$leaf findITerm Y] getNet] getITerms] {
      if {[$term isOutputSignal]} continue
      set load [$term getInst]
      if {![[$load getMaster] isSequential]} continue
      foreach mterm {QN D} side {slack_min slack_max} floor [list $hold_target $setup_target] {
        set pin [get_pins -quiet [$load getName]/$mterm]
        if {$pin eq ""} continue
        set slack [get_property $pin $side]
        if {[string is double -strict $slack] && $slack < 1e6} {
          lappend guards [get_full_name $pin] $side [expr {min($slack, $floor)}]
        }
      }
    }
    set endpoint [get_pins $endpoint_name]
    set before [get_property $endpoint slack_min]
    set old [$leaf getMaster]
    if {![faster $leaf]} continue
    set keep [expr {[get_property $endpoint slack_min] > $before}]
    foreach {name side floor} $guards {
      if {[get_property [get_pins $name] $side] < $floor} {
        set keep 0
      }
    }
    if {!$keep} {
      $leaf swapMaster $old
      continue
    }
    puts "Leaf [$leaf getName] for $endpoint_name: hold [format %.2f $before] ->\
      [format %.2f [get_property $endpoint slack_min]] ps"
    incr leaf_swaps
  }
  lappend stage_figures leaf_swaps $leaf_swaps
}
