# ============================================================================
# standin.tcl : stand-in final netlist, SPEF and database
# ============================================================================

# Run from the project root as
#   FLOW_LEVEL=xtile STANDIN_DB=build/xtile/4_1_cts.odb STANDIN_OUT=build/targets/standin \
#     openroad -no_init -exit -threads 3 tests/targets/standin.tcl
# The files take the final stage's names under STANDIN_OUT/LEVEL, so that the
# target scripts can be tried before the level is routed. The SPEF comes from
# the placement estimate, not from extraction.

source flow/common.tcl
read_libraries
read_db $::env(STANDIN_DB)
source $platform/setRC.tcl

# Rough tree for a level that has none yet (STANDIN_TREE=1): legal
# placement and the tree builder with the flow's buffer, no repair. The
# partitions' views may still carry the latency of an untreed clock net,
# so the tree is not balanced against it.
if {[info exists ::env(STANDIN_TREE)] && $::env(STANDIN_TREE)} {
  read_constraints
  set_layers
  set_wire_rc -clock -layer M5
  detailed_placement
  clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
    -buf_list {BUFx12_ASAP7_75t_L} -root_buf BUFx12_ASAP7_75t_L -no_insertion_delay
  detailed_placement
}

# A net that bears a port's name without reaching that port is joined to
# the port by write_verilog. Such nets are renamed here, in the stand-in
# only, so that the flat session can still be tried.
set block [ord::get_db_block]
foreach port [$block getBTerms] {
  set net [$block findNet [$port getName]]
  if {$net ne "NULL" && [$port getNet] ne $net} {
    puts "stand-in: net [$net getName] does not reach its port, renamed"
    $net rename "[$net getName]_apart"
  }
}

set out $::env(STANDIN_OUT)/$level
file mkdir $out

write_db $out/6_final.odb
# Physical-only cells: taps, fillers and any master without signal pins
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach terminal [$master getMTerms] {
      if {[$terminal getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || !$signals} {
      lappend physical [$master getName]
    }
  }
}
write_verilog $out/6_final.v -remove_cells $physical
estimate_parasitics -placement -spef_file $out/6_final.spef
puts "stand-in $level from $::env(STANDIN_DB) in $out"
