# ==============================================================================
# floorplan_top_scan_west.tcl : scan_out[2] under u_group_lo
# ==============================================================================

# expect: ^FAIL +pins scan_ 0 to 3 .*scan_out\[2\] \(west of u_group_lo's east edge\)

read_db $::env(CASE_IN)

place_pin -pin_name {scan_out[2]} -layer M5 -location {100.0 0} -pin_size {0.024 0.096} -force_to_die_boundary

write_db $::env(CASE_OUT)
