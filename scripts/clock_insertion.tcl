# ============================================================================
# clock_insertion.tcl : flat clock insertion delay and skew
# ============================================================================

# Run from the project root as
#   sta -no_init -no_splash -exit scripts/clock_insertion.tcl
# It starts one functional-mode session of its own per corner, prints the
# table and exits 1 on any figure over its limit or any session that did
# not finish. CLOCK_MAX_INSERTION and CLOCK_MAX_SKEW (ps) tighten the
# limits, and CLOCK_CORNERS narrows the sessions while working.

set out build/targets/clock
if {[info exists ::env(TARGETS_OUT)]} {
  set out $::env(TARGETS_OUT)
}

# ============================================================================
# Limits
# ============================================================================

# Late latency from the clock port at the southwest corner to every flop
# and SRAM clock pin, inside the partitions too
set max_insertion 595.0
set max_skew      100.0
foreach {name limit} {CLOCK_MAX_INSERTION max_insertion CLOCK_MAX_SKEW max_skew} {
  if {![info exists ::env($name)]} continue
  if {![string is double -strict $::env($name)]} {
    puts "FAIL clock insertion: $name is no number of ps"
    exit 1
  }
  set $limit [expr {min([set $limit], $::env($name))}]
}
set clocks {clk rclk}

# ============================================================================
# Sessions
# ============================================================================

if {![info exists ::env(FLAT_CORNER)]} {
  set corners {slow fast}
  if {[info exists ::env(CLOCK_CORNERS)]} {
    set corners $::env(CLOCK_CORNERS)
  }
  if {![llength $corners] || [llength [lsearch -all -inline -not -regexp $corners {^(slow|fast)$}]]} {
    puts "FAIL clock insertion: corners '$corners' must come from slow fast"
    exit 1
  }

  file mkdir $out
  set failures {}
  set rows {}
  set worst [dict create insertion {-inf -} skew {-inf -}]
  foreach corner $corners {
    set ::env(FLAT_CORNER) $corner
    set log $out/$corner.log
    file delete $out/$corner/summary.txt
    set status [catch {exec [info nameofexecutable] -no_init -no_splash -exit -threads 3 \
      [info script] > $log 2>@1} message]
    unset ::env(FLAT_CORNER)

    set summary_file $out/$corner/summary.txt
    if {$status || ![file readable $summary_file]} {
      set channel [open $log]
        set reason [lindex [split [string trim [read $channel]] \n] end]
        close $channel
      puts "$corner did not finish: $reason"
      lappend failures "$corner did not finish ($reason)"
      continue
    }
    set channel [open $summary_file]
    set summary [read $channel]
    close $channel
    foreach clock $clocks {
      set high [dict get $summary ${clock}_max_ps]
      set skew [dict get $summary ${clock}_skew_ps]
      if {$high > [lindex [dict get $worst insertion] 0]} {
        dict set worst insertion [list $high "$clock $corner"]
      }
      if {$skew > [lindex [dict get $worst skew] 0]} {
        dict set worst skew [list $skew "$clock $corner"]
      }
      set verdict PASS
      if {$high > $max_insertion} {
        set verdict FAIL
        lappend failures [format "%s insertion %.1f ps at %s" $clock $high $corner]
      }
      if {$skew > $max_skew} {
        set verdict FAIL
        lappend failures [format "%s skew %.1f ps at %s" $clock $skew $corner]
      }
      lappend rows [format "%-6s %-6s %7d %9.1f %9.1f %9.1f %9.1f  %s" $corner $clock \
        [dict get $summary ${clock}_sinks] [dict get $summary ${clock}_min_ps] \
        [dict get $summary ${clock}_mean_ps] $high $skew $verdict]
    }
  }

  puts ""
  puts [format "%-6s %-6s %7s %9s %9s %9s %9s  %s" corner clock sinks min mean max skew verdict]
  puts [join $rows \n]
  puts ""
  set limits [format "insertion %.1f ps, skew %.1f ps" $max_insertion $max_skew]
  if {[llength $failures]} {
    puts "FAIL clock insertion over $limits: [join $failures {, }]"
    exit 1
  }
  puts [format "PASS clock insertion within %s: largest insertion %.1f ps (%s), largest skew %.1f ps (%s)" \
    $limits {*}[dict get $worst insertion] {*}[dict get $worst skew]]
  exit 0
}

# ============================================================================
# One session
# ============================================================================

set flat_mode   func
set flat_corner $::env(FLAT_CORNER)
set session $out/$flat_corner
file mkdir $session

if {[catch {source scripts/flat_design.tcl} message]} {
  puts "Error: $message"
  exit 1
}

# ============================================================================
# Sinks
# ============================================================================

# Flop clock pins, and every clock pin of an SRAM (clk, or wclk and rclk).
# Clock gates are part of the tree, not sinks.
set sinks {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  if {[[[$pin instance] cell] name] ni $sram_masters} {
    lappend sinks $pin
  }
}
set srams 0
set sram_pins 0
foreach instance [get_cells -hierarchical -quiet -filter "is_memory == 1" *] {
  if {[get_property $instance ref_name] ni $sram_masters} {
    puts "Error: memory [get_full_name $instance] is no SRAM of the flow settings"
    exit 1
  }
  incr srams
  set found 0
  foreach name {clk wclk rclk} {
    set pin [sta::find_pin [get_full_name $instance]/$name]
    if {$pin ne "NULL"} {
      lappend sinks $pin
      incr found
      incr sram_pins
    }
  }
  if {!$found} {
    puts "Error: SRAM [get_full_name $instance] has no clock pin"
    exit 1
  }
}

if {!$srams} {
  puts "Error: no SRAM found among the cells"
  exit 1
}

# Rising-edge latency at the late derate, by clock. A sink that no clock
# reaches cannot be measured, so it stops the session.
set latencies {}
set unclocked {}
foreach pin $sinks {
  set reaching [get_property $pin clocks]
  if {![llength $reaching]} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  set latency [get_property $pin arrival_max_rise]
  foreach clock $reaching {
    dict lappend latencies [get_name $clock] [list [get_full_name $pin] $latency]
  }
}
if {[llength $unclocked]} {
  puts "Error: [llength $unclocked] clock pins reached by no clock: [lrange $unclocked 0 4]"
  exit 1
}

# ============================================================================
# Figures
# ============================================================================

set figures [dict create sram_instances $srams sram_clock_pins $sram_pins]
set report [open $session/latency.txt w]
puts $report "Clock latency at the $flat_corner corner, late, from the clock port"
foreach clock $clocks {
  if {![dict exists $latencies $clock]} {
    puts "Error: clock $clock reaches no sink"
    exit 1
  }
  set ranked [lsort -real -decreasing -index 1 [dict get $latencies $clock]]
  set values [lmap entry $ranked {lindex $entry 1}]
  set high [lindex $values 0]
  set low  [lindex $values end]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]

  dict set figures ${clock}_sinks [llength $values]
  dict set figures ${clock}_min_ps  [format %.1f $low]
  dict set figures ${clock}_mean_ps [format %.1f $mean]
  dict set figures ${clock}_max_ps  [format %.1f $high]
  dict set figures ${clock}_skew_ps [format %.1f [expr {$high - $low}]]

  puts $report ""
  puts $report [format "%s: %d sinks, min %.1f ps, mean %.1f ps, max %.1f ps, skew %.1f ps" \
    $clock [llength $values] $low $mean $high [expr {$high - $low}]]
  puts $report "Latest sinks"
  foreach entry [lrange $ranked 0 9] {
    puts $report [format "  %9.1f  %s" [lindex $entry 1] [lindex $entry 0]]
  }
  puts $report "Earliest sinks"
  foreach entry [lreverse [lrange $ranked end-4 end]] {
    puts $report [format "  %9.1f  %s" [lindex $entry 1] [lindex $entry 0]]
  }

  # By level: each partition's sinks, and the latency at the cells that its
  # clock port drives, which is the top's share of its sinks' latency
  set by_level {}
  foreach entry $ranked {
    set owner top
    foreach {instance level} $partitions {
      if {[string first $instance/ [lindex $entry 0]] == 0} {
        set owner $instance
        break
      }
    }
    dict lappend by_level $owner [lindex $entry 1]
  }
  puts $report "By level: latency at the partition's clock port, then its sinks"
  dict for {owner values} $by_level {
    set port_text "       --"
    if {$owner ne "top"} {
      set port_values {}
      foreach net [get_nets -quiet $owner/$clock] {
        foreach pin [get_pins -quiet -of_objects $net] {
          if {[get_property $pin is_hierarchical]} continue
          if {[get_property $pin direction] ne "input"} continue
          if {[string first $owner/ [get_full_name $pin]] != 0} continue
          set value [get_property $pin arrival_max_rise]
          if {$value ne ""} {
            lappend port_values $value
          }
        }
      }
      if {![llength $port_values]} {
        puts "Error: no arrival at the cells behind $owner's $clock port"
        exit 1
      }
      set port_text [format "%9.1f" [tcl::mathfunc::min {*}$port_values]]
    }
    set count [llength $values]
    puts $report [format "  %-10s port %s  sinks %6d  min %7.1f  mean %7.1f  max %7.1f" $owner $port_text \
      $count [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / $count}] \
      [tcl::mathfunc::max {*}$values]]
  }
}
close $report

report_clock_latency -clock [get_clocks $clocks] -digits 1 > $session/report_clock_latency.txt

set channel [open $session/summary.txt w]
dict for {name value} $figures {
  puts $channel [format "%-24s %s" $name $value]
}
close $channel
puts "clock insertion $flat_corner"
dict for {name value} $figures {
  puts [format "  %-24s %s" $name $value]
}
