# ==============================================================================
# floorplan_top_extra_port.tcl : a port that no interface rule names
# ==============================================================================

# expect: ^FAIL +pins other .*debug_probe

read_db $::env(CASE_IN)
set block [ord::get_db_block]

set net [odb::dbNet_create $block debug_probe]
set bterm [odb::dbBTerm_create $net debug_probe]
$bterm setIoType OUTPUT
place_pin -pin_name debug_probe -layer M5 -location {194.0 0} -pin_size {0.024 0.096} -force_to_die_boundary

write_db $::env(CASE_OUT)
