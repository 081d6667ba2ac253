# ============================================================================
# move_partition.tcl : copy of a top database with one partition moved
# ============================================================================

# Run from the project root as
#   MOVE_DB=IN.odb MOVE_OUT=OUT.odb MOVE_INSTANCE=u_tile1 MOVE_X_UM=1.0 \
#     openroad -no_init -exit tests/targets/move_partition.tcl

read_db $::env(MOVE_DB)
set block [ord::get_db_block]
set instance [$block findInst $::env(MOVE_INSTANCE)]
if {$instance eq "NULL"} {
  error "no instance $::env(MOVE_INSTANCE) in $::env(MOVE_DB)"
}

# The partition is fixed, so it is released for the move and fixed again.
lassign [$instance getLocation] x y
set status [$instance getPlacementStatus]
$instance setPlacementStatus PLACED
$instance setLocation [expr {$x + [ord::microns_to_dbu $::env(MOVE_X_UM)]}] $y
$instance setPlacementStatus $status
write_db $::env(MOVE_OUT)
puts "moved $::env(MOVE_INSTANCE) by $::env(MOVE_X_UM) um in $::env(MOVE_OUT)"
