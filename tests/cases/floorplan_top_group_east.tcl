# ==============================================================================
# floorplan_top_group_east.tcl : u_group_hi moved 2.16 um east
# ==============================================================================

# expect: ^FAIL +macro u_group_hi .*west strip
# expect: ^FAIL +macro u_group_hi .*notch's core edge

read_db $::env(CASE_IN)
set block [ord::get_db_block]

set inst [$block findInst u_group_hi]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + 2160}] $y
$inst setPlacementStatus LOCKED

write_db $::env(CASE_OUT)
