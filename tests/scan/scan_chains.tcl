# ============================================================================
# scan_chains.tcl : trace scan chains through a linked netlist
# ============================================================================

source flow/common.tcl
read_libraries
read_verilog $::env(SCAN_NETLIST)
link_design $level

set block [ord::get_db_block]

# Chains of the hardened partitions, as chain number, stages and inversions
set partition_chains {}
if {[info exists ::env(SCAN_PARTITION_CHAINS)]} {
  set partition_chains $::env(SCAN_PARTITION_CHAINS)
}

proc bus_name {base chain single} {
  if {$single} {
    return $base
  }
  return "$base\[$chain\]"
}

proc input_net {inst pin} {
  set term [$inst findITerm $pin]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return [$term getNet]
}

# Walk back from scan_out to scan_in. Returns stages, inversions and the
# scan flops in order from scan_out.
proc trace_chain {chain single} {
  global block partition_chains

  set out_name [bus_name scan_out $chain $single]
  set in_name  [bus_name scan_in $chain $single]
  set port [$block findBTerm $out_name]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "chain $chain: port $out_name is missing or open"
  }
  set net [$port getNet]
  set stages 0
  set inversions 0
  set flops {}

  while 1 {
    set ports [lmap term [$net getBTerms] {
      if {[$term getIoType] ne "INPUT"} continue
      $term getName
    }]
    if {[llength $ports]} {
      if {$ports ne [list $in_name]} {
        error "chain $chain: reaches port $ports, not $in_name"
      }
      break
    }

    set drivers [lmap term [$net getITerms] {
      if {![$term isOutputSignal]} continue
      set term
    }]
    if {[llength $drivers] != 1} {
      set names [lmap term $drivers {list [[$term getInst] getName] [[[$term getInst] getMaster] getName]}]
      error "chain $chain: net [$net getName] has [llength $drivers] drivers $names"
    }
    set driver [lindex $drivers 0]
    set inst   [$driver getInst]
    set master [$inst getMaster]
    set cell   [$master getName]
    set pin    [[$driver getMTerm] getName]

    if {[string match SDFH* $cell] && $pin eq "QN"} {
      incr stages
      incr inversions
      lappend flops $inst
      set net [input_net $inst SI]
    } elseif {[regexp {^(BUF|HB)} $cell]} {
      set net [input_net $inst A]
    } elseif {[string match INV* $cell]} {
      incr inversions
      set net [input_net $inst A]
    } elseif {[$master isBlock] && [regexp {^scan_out(\[(\d+)\])?$} $pin -> - inner]} {
      if {$inner eq ""} {
        set inner 0
        set inner_in scan_in
      } else {
        set inner_in "scan_in\[$inner\]"
      }
      if {![dict exists $partition_chains $cell $inner]} {
        error "chain $chain: no traced chain $inner of partition $cell"
      }
      lassign [dict get $partition_chains $cell $inner] inner_stages inner_inversions
      incr stages $inner_stages
      incr inversions $inner_inversions
      set net [input_net $inst $inner_in]
    } else {
      error "chain $chain: unexpected driver [$inst getName] ($cell/$pin)"
    }
    if {$stages > 100000} {
      error "chain $chain: no end after 100000 stages"
    }
  }
  list $stages $inversions $flops
}

# Chains of the level
set single [expr {[$block findBTerm scan_out] ne "NULL"}]
set chain_count 0
foreach term [$block getBTerms] {
  if {[regexp {^scan_out(\[(\d+)\])?$} [$term getName]]} {
    incr chain_count
  }
}

# Fault: the middle flop of the chain takes its predecessor's scan input, so
# the chain loses one stage.
if {[info exists ::env(SCAN_FAULT_CHAIN)]} {
  set chain $::env(SCAN_FAULT_CHAIN)
  set flops [lindex [trace_chain $chain $single] 2]
  set middle [expr {[llength $flops] / 2}]
  set victim [lindex $flops $middle]
  set skipped [lindex $flops [expr {$middle + 1}]]
  set term [$victim findITerm SI]
  $term disconnect
  $term connect [input_net $skipped SI]
  puts "fault: [$victim getName]/SI moved to the scan input net of [$skipped getName]"
  write_verilog $::env(SCAN_FAULT_NETLIST)
}

# A broken chain is reported and the others are still traced
set traced 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {[catch {trace_chain $chain $single} result]} {
    puts "chain $chain error: $result"
    continue
  }
  lassign $result stages inversions flops
  puts [format "chain %d stages %d inversions %d local %d" $chain $stages $inversions [llength $flops]]
  incr traced [llength $flops]
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
puts [format "scan flops %d traced %d" $scan_flops $traced]
