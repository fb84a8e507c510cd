# ==============================================================================
# floorplan_top_scan_south.tcl : scan_in[5] of a group chain on the south edge
# ==============================================================================

# expect: ^FAIL +pins scan_ 4 to 7 .*scan_in\[5\]

read_db $::env(CASE_IN)

place_pin -pin_name {scan_in[5]} -layer M5 -location {190.0 0} -pin_size {0.024 0.096} -force_to_die_boundary

write_db $::env(CASE_OUT)
