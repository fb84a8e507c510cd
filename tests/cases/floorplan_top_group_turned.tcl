# ==============================================================================
# floorplan_top_group_turned.tcl : u_group_lo placed R0 in its own box
# ==============================================================================

# expect: ^FAIL +macro u_group_lo .*orientation R0, MX expected

read_db $::env(CASE_IN)
set block [ord::get_db_block]

# The flow locks its blocks, so the lock is lifted for the edit
set inst [$block findInst u_group_lo]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setOrient R0
$inst setLocation $x $y
$inst setPlacementStatus LOCKED

write_db $::env(CASE_OUT)
