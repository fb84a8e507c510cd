# ==============================================================================
# floorplan_top_xbar_ram.tcl : xbar_bp[15] under the rate table
# ==============================================================================

# expect: ^FAIL +pins xbar_ .*xbar_bp\[15\] \(under the rate table\)

read_db $::env(CASE_IN)

place_pin -pin_name {xbar_bp[15]} -layer M5 -location {205.0 0} -pin_size {0.024 0.096} -force_to_die_boundary

write_db $::env(CASE_OUT)
