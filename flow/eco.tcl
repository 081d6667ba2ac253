# ============================================================================
# eco.tcl : threshold swaps on the routed, extracted design
# ============================================================================

source flow/common.tcl
source flow/corners.tcl
open_corner_stage 5_2_route

set block [ord::get_db_block]

# The kit's three threshold flavours of a cell share its layout and pins, so
# a swap between them needs no new placement or routing. Slew and clock-slew
# repairs are such swaps. Setup repair by swaps alone is left out: on the
# accumulator it took setup from -40 to -27 ps and hold from +1.7 to
# -13.5 ps.

# Extracted parasitics, as sign-off reads them. extract_parasitics drops
# the router's min-area patches from the database that it runs in, and a
# database saved after it broke M2 to M5 minimum area and V1 enclosure by
# the thousand, so extraction runs in a session of its own.
exec openroad -no_init -exit flow/extract.tcl >@ stdout 2>@ stderr
foreach corner {slow fast} {
  read_spef -corner $corner $build/5_3_eco.before.spef
}

proc faster {inst} {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_[LR]$} $name _ASAP7_75t_SL faster]} {
    return 0
  }
  set master [[ord::get_db] findMaster $faster]
  if {$master eq "NULL"} {
    return 0
  }
  $inst swapMaster $master
  return 1
}

proc driver_inst {pin} {
  set net [sta::sta_to_db_net [$pin net]]
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return {}
}

# Sign-off holds clock-pin slew to 60 ps at TT, about 72 ps at SS, and
# signal slew to the Liberty's 320 ps. Drivers of pins over 68 ps and
# 300 ps at SS take the SLVT flavour.
set swapped {}
foreach pin [sta::all_registers -clock_pins] {
  if {[get_property $pin slew_max_rise] <= 68.0} continue
  set driver [driver_inst $pin]
  if {$driver ne "" && [$driver getName] ni $swapped && [faster $driver]} {
    lappend swapped [$driver getName]
  }
}
lappend stage_figures clock_drivers_swapped [llength $swapped]

set swapped {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input"} continue
  if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) <= 300.0} continue
  set driver [driver_inst $pin]
  if {$driver ne "" && [$driver getName] ni $swapped && [faster $driver]} {
    lappend swapped [$driver getName]
  }
}
lappend stage_figures slew_drivers_swapped [llength $swapped]

# Hold on the extracted wires, for the record. A round of delay cells with
# incremental routing left 1,173 nets broken in the tile, so hold misses
# here go to sign-off as they are.
foreach corner {slow fast} {
  lappend stage_figures hold_worst_slack_routed_${corner}_ps \
    [format %.1f [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]]
}

global_connect
check_placement -verbose
check_supplies
save_stage 5_3_eco

add_clock_figures
report_stage 5_3_eco {}
