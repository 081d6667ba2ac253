# ============================================================================
# scan_swap.tcl : replace every flop by its scan twin
# ============================================================================

source flow/common.tcl
open_stage 2_1_floorplan

set db    [ord::get_db]
set block [ord::get_db_block]

# Scan enable net, made if nothing reads the port yet
set enable_port [$block findBTerm scan_en]
set enable_net  [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

# DFFHQNxN becomes SDFHxN of the same flavour under the same name, so that
# registers keep their names. Scan inputs stay open until the chains are
# stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> size flavour]} continue
  set twin [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
  if {$twin eq "NULL"} {
    error "no scan twin for $name"
  }

  set inst_name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $twin $inst_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $enable_net
  incr swapped
}

# Flops of any other kind would leave a hole in the chains
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|ASYNC)} $name]} {
    error "[$inst getName] ($name) has no scan twin"
  }
}

lappend stage_figures scan_flops $swapped
save_stage 2_2_scan
report_stage 2_2_scan
