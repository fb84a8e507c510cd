# ==============================================================================
# floorplan_top_reset_west.tcl : core_rst_n under u_group_lo
# ==============================================================================

# expect: ^FAIL +pins core_clk/rst .*core_rst_n \(west of u_group_lo's east edge\)

read_db $::env(CASE_IN)

place_pin -pin_name core_rst_n -layer M5 -location {120.0 0} -pin_size {0.024 0.096} -force_to_die_boundary

write_db $::env(CASE_OUT)
