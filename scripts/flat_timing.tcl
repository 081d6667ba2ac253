# ============================================================================
# flat_timing.tcl : flat setup and hold across the slice levels
# ============================================================================

# Run from the project root as
#   sta -no_init -no_splash -exit scripts/flat_timing.tcl
# It starts one session of its own per mode and corner, prints the table
# and exits 1 on any negative slack or any session that did not finish.
# FLAT_MIN_SLACK (ps) raises the least slack that passes, and FLAT_MODES
# and FLAT_CORNERS narrow the sessions while working.

set out build/targets/flat
if {[info exists ::env(TARGETS_OUT)]} {
  set out $::env(TARGETS_OUT)
}
set min_slack 0.0
if {[info exists ::env(FLAT_MIN_SLACK)]} {
  if {![string is double -strict $::env(FLAT_MIN_SLACK)]} {
    puts "FAIL flat timing: FLAT_MIN_SLACK is no number of ps"
    exit 1
  }
  set min_slack [expr {max($min_slack, $::env(FLAT_MIN_SLACK))}]
}

# ============================================================================
# Sessions
# ============================================================================

if {![info exists ::env(FLAT_CORNER)]} {
  set modes {func shift}
  if {[info exists ::env(FLAT_MODES)]} {
    set modes $::env(FLAT_MODES)
  }
  set corners {slow fast}
  if {[info exists ::env(FLAT_CORNERS)]} {
    set corners $::env(FLAT_CORNERS)
  }
  if {![llength $modes] || ![llength $corners] ||
      [llength [lsearch -all -inline -not -regexp $modes {^(func|shift)$}]] ||
      [llength [lsearch -all -inline -not -regexp $corners {^(slow|fast)$}]]} {
    puts "FAIL flat timing: modes '$modes' and corners '$corners' must come from func shift and slow fast"
    exit 1
  }

  file mkdir $out
  set failures {}
  set rows {}
  set worst [dict create setup {inf -} hold {inf -}]
  foreach mode $modes {
    foreach corner $corners {
      set ::env(FLAT_MODE) $mode
      set ::env(FLAT_CORNER) $corner
      set log $out/${mode}_$corner.log
      file delete $out/${mode}_$corner/summary.txt
      set status [catch {exec [info nameofexecutable] -no_init -no_splash -exit -threads 3 \
        [info script] > $log 2>@1} message]
      unset ::env(FLAT_MODE) ::env(FLAT_CORNER)

      set summary_file $out/${mode}_$corner/summary.txt
      if {$status || ![file readable $summary_file]} {
        set channel [open $log]
        set reason [lindex [split [string trim [read $channel]] \n] end]
        close $channel
        puts "$mode $corner did not finish: $reason"
        lappend failures "$mode $corner did not finish ($reason)"
        lappend rows [format "%-6s %-6s %12s %12s %10s" $mode $corner - - -]
        continue
      }
      set channel [open $summary_file]
      set summary [read $channel]
      close $channel
      set failing 0
      foreach kind {setup hold} {
        set slack [dict get $summary ${kind}_worst_slack_ps]
        if {$slack < [lindex [dict get $worst $kind] 0]} {
          dict set worst $kind [list $slack "$mode $corner"]
        }
        if {$slack < $min_slack} {
          lappend failures [format "%s %.1f ps in %s %s" $kind $slack $mode $corner]
        }
        incr failing [dict get $summary ${kind}_failing_endpoints]
      }
      lappend rows [format "%-6s %-6s %12.1f %12.1f %10d" $mode $corner \
        [expr {min([dict get $summary setup_worst_slack_ps], 0.0)}] \
        [expr {min([dict get $summary hold_worst_slack_ps], 0.0)}] $failing]
      puts [format "%-6s %-6s worst slack setup %.1f ps, hold %.1f ps, across partitions setup %.1f ps, hold %.1f ps" \
        $mode $corner [dict get $summary setup_worst_slack_ps] [dict get $summary hold_worst_slack_ps] \
        [dict get $summary crossing_setup_worst_slack_ps] [dict get $summary crossing_hold_worst_slack_ps]]
    }
  }

  puts ""
  puts [format "%-6s %-6s %12s %12s %10s" mode corner "setup WNS" "hold WNS" failing]
  puts [join $rows \n]
  puts ""
  if {[llength $failures]} {
    puts "FAIL flat timing below [format %.1f $min_slack] ps: [join $failures {, }]"
    exit 1
  }
  puts [format "PASS flat timing: worst setup %.1f ps (%s), worst hold %.1f ps (%s)" \
    {*}[dict get $worst setup] {*}[dict get $worst hold]]
  exit 0
}

# ============================================================================
# One session
# ============================================================================

set flat_mode   $::env(FLAT_MODE)
set flat_corner $::env(FLAT_CORNER)
set session $out/${flat_mode}_$flat_corner
file mkdir $session

if {[catch {source scripts/flat_design.tcl} message]} {
  puts "Error: $message"
  exit 1
}

# Figures in ps. A side with no constrained path has infinite slack, which
# would read as a pass.
set figures {}
foreach {kind side} {setup max hold min} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  if {$worst > 1e6} {
    puts "Error: no $kind check in the flat design"
    exit 1
  }
  dict set figures ${kind}_worst_slack_ps [format %.1f $worst]
  dict set figures ${kind}_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
  dict set figures ${kind}_failing_endpoints [sta::endpoint_violation_count $side]

  report_checks -path_delay $side -group_path_count 10 -sort_by_slack \
    -format full_clock_expanded -fields {cap slew fanout} -digits 1 > $session/${kind}_paths.txt
}

# ============================================================================
# Partition crossings
# ============================================================================

# Paths through a partition's ports, worst first, for every partition
# together and the worst slack of each one
set boundary {}
foreach {instance level} $partitions {
  set ports [get_pins $instance/*]
  lappend boundary {*}$ports
  foreach {kind side} {setup max hold min} {
    set ends [find_timing_paths -path_delay $side -through $ports -group_path_count 1]
    set worst inf
    foreach end $ends {
      set worst [expr {min($worst, [get_property $end slack])}]
    }
    dict set figures ${kind}_worst_slack_${instance}_ps [format %.1f $worst]
  }
}
foreach {kind side} {setup max hold min} {
  set ends [find_timing_paths -path_delay $side -through $boundary -group_path_count 1]
  set worst inf
  foreach end $ends {
    set worst [expr {min($worst, [get_property $end slack])}]
  }
  dict set figures crossing_${kind}_worst_slack_ps [format %.1f $worst]
  report_checks -path_delay $side -through $boundary -group_path_count 10 -sort_by_slack \
    -format full_clock_expanded -fields {cap slew fanout} -digits 1 > $session/crossing_${kind}_paths.txt
}

set channel [open $session/summary.txt w]
dict for {name value} $figures {
  puts $channel [format "%-40s %s" $name $value]
}
close $channel
puts "flat timing $flat_mode $flat_corner"
dict for {name value} $figures {
  puts [format "  %-40s %s" $name $value]
}
