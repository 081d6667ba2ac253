# ============================================================================
# design_targets.tcl : threshold mix, utilization and partition channels
# ============================================================================

# Run from the project root as
#   openroad -no_init -exit scripts/design_targets.tcl
# It reads each level's build/LEVEL/6_final.odb (TARGETS_FINAL/LEVEL with
# that set, or DESIGN_ODB for the one level named by DESIGN_LEVEL), prints
# one line per figure and exits 1 on any figure over its target or any
# database it cannot read. DESIGN_MAX_SLVT (%) and DESIGN_MAX_CHANNEL (um)
# tighten those limits.

set out build/targets/design
if {[info exists ::env(TARGETS_OUT)]} {
  set out $::env(TARGETS_OUT)
}
set final_root build
if {[info exists ::env(TARGETS_FINAL)]} {
  set final_root $::env(TARGETS_FINAL)
}

# ============================================================================
# Targets
# ============================================================================

# SLVT share of the standard cells, in %
set max_slvt 28.0

# Cells and macros over the core, in %. The top has no target.
set max_utilization [dict create xtile 54.0 xacc 46.0]

# Channels between neighbouring partitions at the top, in um. The pairs
# follow the floorplan: tiles 2 and 3 in the south row, the accumulator
# across the middle, tiles 0 and 1 in the north row.
set max_channel 12.0
set channels {
  u_tile2 u_tile3 east
  u_tile0 u_tile1 east
  u_tile2 u_acc   north
  u_tile3 u_acc   north
  u_acc   u_tile0 north
  u_acc   u_tile1 north
}

# Tighter limits while testing the check
foreach {name limit} {DESIGN_MAX_SLVT max_slvt DESIGN_MAX_CHANNEL max_channel} {
  if {![info exists ::env($name)]} continue
  if {![string is double -strict $::env($name)]} {
    puts "FAIL design targets: $name is no number"
    exit 1
  }
  set $limit [expr {min([set $limit], $::env($name))}]
}

# How many times each partition level stands in the slice
set copies [dict create xeng 1 xtile 4 xacc 1]

# ============================================================================
# Databases
# ============================================================================

set levels {xtile xacc xeng}
set databases {}
if {[info exists ::env(DESIGN_LEVEL)]} {
  if {$::env(DESIGN_LEVEL) ni $levels} {
    puts "FAIL design targets: DESIGN_LEVEL must be one of $levels"
    exit 1
  }
  set levels [list $::env(DESIGN_LEVEL)]
  if {[info exists ::env(DESIGN_ODB)]} {
    dict set databases $::env(DESIGN_LEVEL) $::env(DESIGN_ODB)
  }
}
foreach level $levels {
  if {![dict exists $databases $level]} {
    dict set databases $level $final_root/$level/6_final.odb
  }
}

set failures 0
set lines {}
set over {}

proc verdict {level figure measured target} {
  global failures lines
  set result PASS
  if {$measured > $target} {
    set result FAIL
    incr failures
    lappend ::over [format "%s %s %.3f > %.3f" $level $figure $measured $target]
  }
  lappend lines [format "%-6s %-28s %10.3f   at most %8.3f   %s" $level $figure $measured $target $result]
}

proc microns {value} {
  expr {$value / 1000.0}
}

file mkdir $out
set totals [dict create cells 0 slvt 0]

foreach level $levels {
  set file [dict get $databases $level]
  if {![file readable $file]} {
    puts "FAIL design targets: cannot read $file: the $level flow has not written its final stage"
    exit 1
  }
  set database [odb::dbDatabase_create]
  odb::read_db $database $file
  set block [[$database getChip] getBlock]
  set units [$block getDbUnitsPerMicron]

  # ==========================================================================
  # Cells
  # ==========================================================================

  # Fill, decap (both spacers in the kit) and taps are physical only and
  # count neither as cells nor as utilization.
  set cells 0
  set slvt 0
  set cell_area 0.0
  set macro_area 0.0
  set physical 0
  foreach instance [$block getInsts] {
    set master [$instance getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* [$master getType]]} {
      incr physical
    } else {
      incr cells
      set cell_area [expr {$cell_area + $area}]
      if {[string match *_SL [$master getName]]} {
        incr slvt
      }
    }
  }
  if {!$cells} {
    puts "FAIL design targets: $file holds no standard cell"
    exit 1
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  set slvt_share [expr {100.0 * $slvt / $cells}]

  dict incr totals cells [expr {$cells * [dict get $copies $level]}]
  dict incr totals slvt [expr {$slvt * [dict get $copies $level]}]

  puts [format "%-6s %s" $level $file]
  puts [format "       standard cells %d, SLVT %d, physical-only %d" $cells $slvt $physical]
  puts [format "       cell area %.1f um2, macro area %.1f um2, core %.1f um2" $cell_area $macro_area $core_area]

  verdict $level slvt_pct $slvt_share $max_slvt
  if {[dict exists $max_utilization $level]} {
    verdict $level utilization_pct $utilization [dict get $max_utilization $level]
  } else {
    lappend lines [format "%-6s %-28s %10.3f   %-19s %s" $level utilization_pct $utilization "no target" -]
  }

  # ==========================================================================
  # Channels
  # ==========================================================================

  if {$level eq "xeng"} {
    foreach {first second direction} $channels {
      set boxes {}
      foreach name [list $first $second] {
        set instance [$block findInst $name]
        if {$instance eq "NULL"} {
          puts "FAIL design targets: the top holds no partition $name"
          exit 1
        }
        lappend boxes [$instance getBBox]
      }
      lassign $boxes a b
      # The pair must face each other across the channel
      if {$direction eq "east"} {
        set facing [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
        set gap [microns [expr {[$b xMin] - [$a xMax]}]]
      } else {
        set facing [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
        set gap [microns [expr {[$b yMin] - [$a yMax]}]]
      }
      if {$facing <= 0 || $gap < 0} {
        incr failures
        lappend over "$first and $second not facing $direction"
        lappend lines [format "%-6s %-28s %10.3f   %-19s %s" $level "channel $first $second" $gap \
          "not facing $direction" FAIL]
        continue
      }
      verdict $level "channel $first $second" $gap $max_channel
    }
  }
}

# ============================================================================
# Slice
# ============================================================================

# With every level read, the whole slice's share counts each tile four times.
if {[llength $levels] == 3} {
  verdict slice slvt_pct [expr {100.0 * [dict get $totals slvt] / [dict get $totals cells]}] $max_slvt
}

puts ""
puts [join $lines \n]
set channel [open $out/summary.txt w]
puts $channel [join $lines \n]
close $channel
puts ""
if {$failures} {
  puts "FAIL design targets: [join $over {, }]"
  exit 1
}
puts "PASS design targets: every figure within target"
