# ==============================================================================
# floorplan_top_register_south.tcl : reg_ack on the die's south edge
# ==============================================================================

# expect: ^FAIL +pins reg_ .*reg_ack

read_db $::env(CASE_IN)

place_pin -pin_name reg_ack -layer M5 -location {192.0 0} -pin_size {0.024 0.096} -force_to_die_boundary

write_db $::env(CASE_OUT)
