# ============================================================================
# scan_stitch.tcl : stitch scan chains by location
# ============================================================================

# Sourced by the global placement stage. Chains of one clock share its
# flops in bands by height, the first chain lowest. Each chain runs along
# strips of the band, west to east and back, so that it starts and ends on
# the side of its scan ports. SDFH has only QN, so every stage inverts.

set block [ord::get_db_block]

proc inst_location {inst} {
  set box [$inst getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
       [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine order over horizontal strips about 8 um high, in an even
# number so that the chain ends on the side where it started
proc serpentine {insts} {
  set located {}
  foreach inst $insts {
    lappend located [list $inst {*}[inst_location $inst]]
  }
  set ys     [lsort -real [lmap entry $located {lindex $entry 2}]]
  set low    [lindex $ys 0]
  set span   [expr {max([lindex $ys end] - $low, 1.0)}]
  set strips [expr {max(2, 2 * round($span / 16.0))}]
  set keyed {}
  foreach entry $located {
    lassign $entry inst x y
    set strip [expr {min($strips - 1, int(($y - $low) / $span * $strips))}]
    set along [expr {$strip % 2 ? -$x : $x}]
    lappend keyed [list $strip $along $inst]
  }
  lmap entry [lsort -index 0 -integer [lsort -index 1 -real $keyed]] {lindex $entry 2}
}

# Net on a flop's output, made if nothing reads it yet
proc output_net {inst} {
  set term [$inst findITerm QN]
  set net  [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block [$inst getName]_scan]
    $term connect $net
  }
  return $net
}

# A chain must not end on a synchronizer's first stage, or on a flop whose
# output also leaves through a port
proc ends_badly {inst} {
  foreach pattern $::scan_last_avoid {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  llength [[output_net $inst] getBTerms]
}

# Flops by clock, scan flops only
set chains_of_clock {}
foreach {chain clock} $scan_chains {
  dict lappend chains_of_clock $clock $chain
}

set chain_lengths {}
dict for {clock chains} $chains_of_clock {
  set flops {}
  foreach cell [all_registers -clock $clock -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops [list $inst [lindex [inst_location $inst] 1]]
    }
  }
  if {![llength $flops]} {
    error "no scan flops on clock $clock"
  }
  set flops [lmap entry [lsort -real -index 1 $flops] {lindex $entry 0}]

  set count [llength $chains]
  set total [llength $flops]
  set index 0
  foreach chain $chains {
    set first [expr {$index * $total / $count}]
    set last  [expr {($index + 1) * $total / $count - 1}]
    set order [serpentine [lrange $flops $first $last]]

    # A chain must not end on a synchronizer's first stage, or on a flop
    # whose output also leaves through a port
    if {[ends_badly [lindex $order end]]} {
      set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
    }

    # Scan input port to the first flop
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    if {$in_port eq "NULL"} {
      set in_port [$block findBTerm scan_in]
    }
    set in_net [$in_port getNet]
    if {$in_net eq "NULL"} {
      set in_net [odb::dbNet_create $block [$in_port getName]]
      $in_port connect $in_net
    }
    set previous $in_net
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [output_net $inst]
    }

    # Last flop to the scan output port, in place of its tie cell
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    if {$out_port eq "NULL"} {
      set out_port [$block findBTerm scan_out]
    }
    set tie_net [$out_port getNet]
    $out_port disconnect
    if {$tie_net ne "NULL" && ![llength [$tie_net getBTerms]] && [llength [$tie_net getITerms]] == 1} {
      odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
      odb::dbNet_destroy $tie_net
    } elseif {$tie_net ne "NULL" && [$tie_net getName] eq [$out_port getName]} {
      # A tie net that also feeds other ports stays, but under the scan
      # port's name a written netlist would join it to that port.
      $tie_net rename "scan_out_${chain}_tie"
    }
    $out_port connect $previous

    lappend chain_lengths $chain [llength $order]
    incr index
  }
}

foreach {chain length} $chain_lengths {
  lappend stage_figures scan_chain${chain}_flops $length
}
