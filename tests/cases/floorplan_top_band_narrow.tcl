# ==============================================================================
# floorplan_top_band_narrow.tcl : u_group_hi moved 8.64 um south
# ==============================================================================

# expect: ^FAIL +band 

read_db $::env(CASE_IN)
set block [ord::get_db_block]

set inst [$block findInst u_group_hi]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation $x [expr {$y - 8640}]
$inst setPlacementStatus LOCKED

write_db $::env(CASE_OUT)
