# ==============================================================================
# floorplan_top_supply_strap.tcl : VDD M6 strap 0.8 um into u_group_hi
# ==============================================================================

# expect: ^FAIL +keep-out supply .*VDD M6 .*u_group_hi

read_db $::env(CASE_IN)
set block [ord::get_db_block]

# The strap of run 11's short, from the east column into the block
set box [[$block findInst u_group_hi] getBBox]
set y [expr {([$box yMin] + [$box yMax]) / 2}]
set wire [lindex [[$block findNet VDD] getSWires] 0]
odb::dbSBox_create $wire [[[ord::get_db] getTech] findLayer M6] \
  [expr {[$box xMax] - 800}] [expr {$y - 144}] [expr {[$box xMax] + 16000}] [expr {$y + 144}] STRIPE

write_db $::env(CASE_OUT)
