# ==============================================================================
# floorplan_top_slot_outside.tcl : ing_slot[0] below the band
# ==============================================================================

# expect: ^FAIL +pins ing_slot .*ing_slot\[0\] \(outside the band\)

read_db $::env(CASE_IN)

place_pin -pin_name {ing_slot[0]} -layer M4 -location {0 60.0} -pin_size {0.096 0.024} -force_to_die_boundary

write_db $::env(CASE_OUT)
