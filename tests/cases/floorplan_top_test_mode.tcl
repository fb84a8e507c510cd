# ==============================================================================
# floorplan_top_test_mode.tcl : test_mode beside u_group_hi, out of the band
# ==============================================================================

# expect: ^FAIL +pins test controls .*test_mode \(outside the band\)

read_db $::env(CASE_IN)

place_pin -pin_name test_mode -layer M4 -location {0 140.0} -pin_size {0.096 0.024} -force_to_die_boundary

write_db $::env(CASE_OUT)
