# ============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ============================================================================

# Run from the project root as
#   FLOW_LEVEL=xacc openroad -no_init -exit scripts/check_floorplan.tcl
# It reads the level's floorplan and placed databases (CHECK_FLOORPLAN and
# CHECK_PLACED name others) and the flow's settings, prints one line per
# finding, and exits 1 on any failure or on anything it cannot read.

if {[catch {
  set level $::env(FLOW_LEVEL)
  source flow/$level/settings.tcl
} message]} {
  puts "FAIL check_floorplan: cannot read the flow settings: $message"
  exit 1
}

# ============================================================================
# Targets
# ============================================================================

# Utilization counts synthesized cells and macros over the core.
set target_utilization [dict create xtile 54.0 xacc 46.0]
set utilization_tolerance 1.5

# Highest signal and supply layers
set target_layer        [dict create xtile M5 xacc M6 xeng M7]
set target_supply_layer [dict create xtile M5 xacc M6 xeng M9]

# Least keep-out between a macro and the rows, in um
set least_halo 2.0

# Chains that each level stitches
set target_chains [dict create xtile 1 xacc 2 xeng 2]

# Pin edges: ports by pattern. Tile signal ports face the accumulator; the
# accumulator's update ports face the tiles and its record ports the queue
# region.
set target_edges [dict create \
  xtile {* bottom} \
  xacc  {up0_* top up1_* top up2_* bottom up3_* bottom rec* right} \
  xeng  {in_* left vis_* right reg_* bottom rclk bottom clk bottom}]

# Macro orientation by instance pattern, so that every pin edge faces the
# logic it serves (the kit's SRAMs have their pins on the west edge in R0)
set target_orientation [dict create \
  xtile {*u_buffer_low* R0 *u_buffer_high* MY *u_table* R0} \
  xacc  {*g_bank?0?* MY *g_bank?1?* MY *g_bank?2?* MY *g_bank?3?* MY
         *g_bank?4?* R0 *g_bank?5?* R0 *g_bank?6?* R0 *g_bank?7?* R0} \
  xeng  {u_tile0 R0 u_tile1 R0 u_tile2 MX u_tile3 MX u_acc R0 *u_queue_* R0}]

# Widest channel between neighbouring partitions, in um
set target_channel 12.0

# ============================================================================
# Findings
# ============================================================================

set failures 0

proc fail {message} {
  incr ::failures
  puts "FAIL $message"
}

proc pass {message} {
  puts "ok   $message"
}

proc microns {value} {
  ord::dbu_to_microns $value
}

proc box_area {box} {
  expr {[microns [expr {[$box xMax] - [$box xMin]}]] * [microns [expr {[$box yMax] - [$box yMin]}]]}
}

# ============================================================================
# Databases
# ============================================================================

set floorplan_db build/$level/2_1_floorplan.odb
set placed_db    build/$level/3_3_detail_place.odb
if {[info exists ::env(CHECK_FLOORPLAN)]} {
  set floorplan_db $::env(CHECK_FLOORPLAN)
}
if {[info exists ::env(CHECK_PLACED)]} {
  set placed_db $::env(CHECK_PLACED)
}

foreach file [list $floorplan_db $placed_db] {
  if {![file readable $file]} {
    puts "FAIL check_floorplan: cannot read $file"
    exit 1
  }
}

# ============================================================================
# Utilization at the floorplan
# ============================================================================

# The placed design is the session's own; the floorplan is read beside it.
read_db $placed_db
set block [ord::get_db_block]

set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $floorplan_db
set floorplan_block [[$floorplan getChip] getBlock]
set used 0.0
foreach inst [$floorplan_block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} continue
  set used [expr {$used + [box_area [$inst getBBox]]}]
}
set utilization [expr {100.0 * $used / [box_area [$floorplan_block getCoreArea]]}]

if {[dict exists $target_utilization $level]} {
  set target [dict get $target_utilization $level]
  set line [format "utilization %.1f%% at the floorplan, target %.1f%%" $utilization $target]
  if {abs($utilization - $target) > $utilization_tolerance} {
    fail $line
  } else {
    pass $line
  }
}

# ============================================================================
# Placed design
# ============================================================================

set core  [$block getCoreArea]
set die   [$block getDieArea]

set floorplan_core [$floorplan_block getCoreArea]
if {[$core xMin] != [$floorplan_core xMin] || [$core yMin] != [$floorplan_core yMin] ||
    [$core xMax] != [$floorplan_core xMax] || [$core yMax] != [$floorplan_core yMax]} {
  fail "the placed core differs from the floorplan's"
}

set placed_area 0.0
foreach inst [$block getInsts] {
  set placed_area [expr {$placed_area + [box_area [$inst getBBox]]}]
}
pass [format "utilization %.1f%% as placed, taps and repair included" \
  [expr {100.0 * $placed_area / [box_area $core]}]]

# ============================================================================
# Routing layers
# ============================================================================

set tech      [ord::get_db_tech]
set top_layer [dict get $target_layer $level]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]

if {$max_layer ne $top_layer} {
  fail "the flow routes up to $max_layer, target $top_layer"
} else {
  pass "the flow routes up to $max_layer"
}

# Supply pins stand on the supply layers, checked below
set high_pins 0
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} continue
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $top_level} {
        incr high_pins
      }
    }
  }
}
if {$high_pins} {
  fail "$high_pins pin shapes above $top_layer"
} else {
  pass "every pin at or below $top_layer"
}

set supply_layer [dict get $target_supply_layer $level]
set supply_level [[$tech findLayer $supply_layer] getRoutingLevel]
set high_supply 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} continue
      if {[[$box getTechLayer] getRoutingLevel] > $supply_level} {
        incr high_supply
      }
    }
  }
}
if {$high_supply} {
  fail "$high_supply supply shapes above $supply_layer"
} else {
  pass "supply grid at or below $supply_layer"
}

# ============================================================================
# Pin edges
# ============================================================================

proc pin_edge {port} {
  global die
  set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
  if {[$box yMax] >= [$die yMax]} { return top }
  if {[$box yMin] <= [$die yMin]} { return bottom }
  if {[$box xMin] <= [$die xMin]} { return left }
  if {[$box xMax] >= [$die xMax]} { return right }
  return inside
}

if {[dict exists $target_edges $level]} {
  foreach {pattern edge} [dict get $target_edges $level] {
    set matched 0
    set wrong {}
    foreach port [$block getBTerms] {
      if {[$port getSigType] in {POWER GROUND}} continue
      if {![string match $pattern [$port getName]]} continue
      incr matched
      if {[pin_edge $port] ne $edge} {
        lappend wrong [$port getName]
      }
    }
    if {!$matched} {
      fail "no port matches $pattern"
    } elseif {[llength $wrong]} {
      fail "[llength $wrong] ports of $pattern off the $edge edge, such as [lindex $wrong 0]"
    } else {
      pass "$matched ports of $pattern on the $edge edge"
    }
  }
}

# Signal pins of one layer on one edge stand at least a track apart, and
# none sits under or beside a supply strap of its layer that runs away from
# its edge, which would block its access
set straps_by_layer {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} continue
      dict lappend straps_by_layer [[$box getTechLayer] getName] \
        [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

set crowded 0
set blocked 0
set along_edge {}
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} continue
  set edge [pin_edge $port]
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set pitch [[$box getTechLayer] getPitch]
      if {$edge in {top bottom}} {
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      } else {
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      dict lappend along_edge "$edge $layer" $centre
      if {![dict exists $straps_by_layer $layer]} continue
      foreach strap [dict get $straps_by_layer $layer] {
        lassign $strap x0 y0 x1 y1
        if {$edge in {top bottom} && $y1 - $y0 > $x1 - $x0 &&
            $centre > $x0 - $pitch && $centre < $x1 + $pitch} {
          incr blocked
        } elseif {$edge in {left right} && $x1 - $x0 > $y1 - $y0 &&
                  $centre > $y0 - $pitch && $centre < $y1 + $pitch} {
          incr blocked
        }
      }
    }
  }
}
dict for {key centres} $along_edge {
  set pitch    [[$tech findLayer [lindex $key 1]] getPitch]
  set previous ""
  foreach centre [lsort -integer $centres] {
    if {$previous ne "" && $centre - $previous < $pitch} {
      incr crowded
    }
    set previous $centre
  }
}
if {$crowded} {
  fail "$crowded pins closer than a track to their neighbour"
} else {
  pass "pins at least a track apart"
}
if {$blocked} {
  fail "$blocked pins beside a supply strap of their layer"
} else {
  pass "every pin clear of the supply straps"
}

# The bits of a bus stand in bit order along their edge: on each edge and
# layer that a bus uses, its pins taken by index move one way only
set bits {}
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} continue
  if {![regexp {^(.+)\[([0-9]+)\]$} [$port getName] -> base index]} continue
  set edge [pin_edge $port]
  set box  [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
  if {$edge in {top bottom}} {
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  } else {
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  dict lappend bits "$base $edge [[$box getTechLayer] getName]" [list $index $centre]
}
set buses {}
set unordered {}
dict for {key entries} $bits {
  set base [lindex $key 0]
  if {$base ni $buses} {
    lappend buses $base
  }
  set direction 0
  set previous ""
  foreach entry [lsort -integer -index 0 $entries] {
    set centre [lindex $entry 1]
    if {$previous ne ""} {
      set step [expr {$centre > $previous ? 1 : ($centre < $previous ? -1 : 0)}]
      if {$step == 0 || ($direction != 0 && $step != $direction)} {
        lappend unordered $key
        break
      }
      set direction $step
    }
    set previous $centre
  }
}
if {![llength $buses]} {
  fail "no bus ports found"
} elseif {[llength $unordered]} {
  fail "[llength $unordered] bus groups out of bit order along their edge, such as [lindex $unordered 0]"
} else {
  pass "[llength $buses] buses in bit order along their edges"
}

# ============================================================================
# Macros: orientation and keep-out
# ============================================================================

set halo_dbu [ord::microns_to_dbu $least_halo]
set macros_seen 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr macros_seen
  set name [string map {\\ {}} [$inst getName]]

  if {[dict exists $target_orientation $level]} {
    set expected ""
    foreach {pattern orientation} [dict get $target_orientation $level] {
      if {[string match $pattern $name]} {
        set expected $orientation
        break
      }
    }
    if {$expected eq ""} {
      fail "macro $name has no target orientation"
    } elseif {[$inst getOrient] ne $expected} {
      fail "macro $name is [$inst getOrient], target $expected"
    } else {
      pass "macro $name is $expected"
    }
  }

  # No row and no cell within the keep-out
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo_dbu}]
  set y0 [expr {[$box yMin] - $halo_dbu}]
  set x1 [expr {[$box xMax] + $halo_dbu}]
  set y1 [expr {[$box yMax] + $halo_dbu}]
  set intruders 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $x1 && $x0 < [$row_box xMax] && [$row_box yMin] < $y1 && $y0 < [$row_box yMax]} {
      incr intruders
    }
  }
  if {$intruders} {
    fail "$intruders rows within $least_halo um of macro $name"
  } else {
    pass "keep-out of $least_halo um around macro $name"
  }
}
if {!$macros_seen && [llength $macros]} {
  fail "no macro in the placed design"
}
if {$macro_halo < $least_halo} {
  fail "the flow's macro keep-out is $macro_halo um, target $least_halo um"
}

# ============================================================================
# Channels between partitions
# ============================================================================

# Two partitions are neighbours where they face each other across a gap
# with nothing between. The gap must not exceed the channel target.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![string match fake* [[$inst getMaster] getName]]} {
    lappend partitions $inst
  }
}
set channels 0
foreach first $partitions {
  set a [$first getBBox]
  foreach second $partitions {
    if {$first eq $second} continue
    set b [$second getBBox]
    set overlap_x [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
    set overlap_y [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
    set gap ""
    if {$overlap_x > 0 && [$b yMin] >= [$a yMax]} {
      set gap [microns [expr {[$b yMin] - [$a yMax]}]]
    } elseif {$overlap_y > 0 && [$b xMin] >= [$a xMax]} {
      set gap [microns [expr {[$b xMin] - [$a xMax]}]]
    }
    if {$gap eq ""} continue
    # Only the nearest partition on that side is a neighbour
    set nearest 1
    foreach third $partitions {
      if {$third eq $first || $third eq $second} continue
      set c [$third getBBox]
      if {$overlap_x > 0 && [$b yMin] >= [$a yMax] && [$c yMin] >= [$a yMax] && [$c yMax] <= [$b yMin] &&
          min([$a xMax], [$c xMax]) > max([$a xMin], [$c xMin])} {
        set nearest 0
      }
      if {$overlap_y > 0 && [$b xMin] >= [$a xMax] && [$c xMin] >= [$a xMax] && [$c xMax] <= [$b xMin] &&
          min([$a yMax], [$c yMax]) > max([$a yMin], [$c yMin])} {
        set nearest 0
      }
    }
    if {!$nearest} continue
    incr channels
    set line [format "channel %.3f um between %s and %s" $gap [$first getName] [$second getName]]
    if {$gap > $target_channel} {
      fail "$line, target at most $target_channel um"
    } else {
      pass $line
    }
  }
}
if {[llength $partitions] > 1 && !$channels} {
  fail "no channel found between [llength $partitions] partitions"
}

# ============================================================================
# Scan chains
# ============================================================================

# Follow a chain from its scan input through buffers and inverters to the
# next scan input or to a scan output port
proc chain_loads {net} {
  set found {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst   [$term getInst]
    set master [[$inst getMaster] getName]
    set pin    [[$term getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      lappend found $term
    } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
      lappend found $term
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[chain_loads [$out getNet]]
        }
      }
    }
  }
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "OUTPUT" && [string match scan_out* [$port getName]]} {
      lappend found $port
    }
  }
  return $found
}

set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
  } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
    incr plain_flops
  }
}
if {$plain_flops} {
  fail "$plain_flops flops are not scan flops"
}

# A chain that enters a partition continues there, and the partition's
# scan output must reach a scan output port of this level.
set chained 0
set chains 0
foreach port [$block getBTerms] {
  if {![string match scan_in* [$port getName]]} continue
  set net [$port getNet]
  set length 0
  set end ""
  while {$net ne "NULL"} {
    set loads [chain_loads $net]
    if {[llength $loads] != 1} {
      fail "chain from [$port getName] has [llength $loads] next stages after $length flops"
      break
    }
    set load [lindex $loads 0]
    if {[string match *dbBTerm* $load]} {
      set end [$load getName]
      incr chains
      break
    }
    if {[[[$load getInst] getMaster] isBlock]} {
      set end "[[$load getInst] getName]/[[$load getMTerm] getName]"
      break
    }
    incr length
    if {$length > $scan_flops} {
      fail "chain from [$port getName] closes on itself"
      break
    }
    set net [[[$load getInst] findITerm QN] getNet]
  }
  set chained [expr {$chained + $length}]
  if {$end eq ""} {
    fail "chain from [$port getName] reaches no scan output"
  } else {
    pass "chain [$port getName] to $end through $length flops"
  }
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach term [$inst getITerms] {
    if {![string match scan_out* [[$term getMTerm] getName]]} continue
    set name "[$inst getName]/[[$term getMTerm] getName]"
    set loads [expr {[$term getNet] eq "NULL" ? {} : [chain_loads [$term getNet]]}]
    if {[llength $loads] != 1 || ![string match *dbBTerm* [lindex $loads 0]]} {
      fail "partition scan output $name reaches [llength $loads] stages instead of one scan output port"
    } else {
      pass "partition scan output $name to [[lindex $loads 0] getName]"
    }
  }
}

set expected_chains [dict get $target_chains $level]
if {$chains != $expected_chains || [llength $scan_chains] / 2 != $expected_chains} {
  fail "$chains chains in the design, [expr {[llength $scan_chains] / 2}] in the flow, target $expected_chains"
}
if {$chained != $scan_flops} {
  fail "$chained of $scan_flops scan flops on a chain"
} else {
  pass "all $scan_flops scan flops on a chain"
}

# ============================================================================
# Verdict
# ============================================================================

if {$failures} {
  puts "FAIL check_floorplan $level: $failures findings"
  exit 1
}
puts "PASS check_floorplan $level"
