# ==============================================================================
# floorplan_top_hi_on_vdd.tcl : u_group_hi back on the always-on VDD
# ==============================================================================

# expect: ^FAIL +domains .*u_group_hi on VDD

read_db $::env(CASE_IN)
set block [ord::get_db_block]

set supply [[$block findInst u_group_hi] findITerm VDD]
$supply disconnect
$supply connect [$block findNet VDD]

write_db $::env(CASE_OUT)
