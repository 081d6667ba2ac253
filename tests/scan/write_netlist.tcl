# ============================================================================
# write_netlist.tcl : simulation netlist from a stage database
# ============================================================================

source flow/common.tcl
read_libraries
read_db $::env(NETLIST_DATABASE)

# Taps, fillers and decaps have no function, as in the final netlist
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog $::env(NETLIST_OUT) -remove_cells $physical
