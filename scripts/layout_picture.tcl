# ============================================================================
# layout_picture.tcl : picture of a placed or routed database
# ============================================================================

# Usage: QT_QPA_PLATFORM=offscreen openroad -gui -no_init
#        with LAYOUT_DB and LAYOUT_PNG set in the environment
read_db $::env(LAYOUT_DB)

# Supply nets hide the cells, so they are left out
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/Names" visible false

# Without an area the image of a window never shown is empty
set die [[ord::get_db_block] getDieArea]
set area [list \
  [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
  [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -area $area -width 800 $::env(LAYOUT_PNG)
exit
