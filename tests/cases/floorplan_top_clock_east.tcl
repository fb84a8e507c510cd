# ==============================================================================
# floorplan_top_clock_east.tcl : core_clk east of the crossbar pins
# ==============================================================================

# expect: ^FAIL +pins south order .*core_clk/rst reaches east of scan_ 0 to 3

read_db $::env(CASE_IN)

place_pin -pin_name core_clk -layer M5 -location {196.0 0} -pin_size {0.024 0.096} -force_to_die_boundary

write_db $::env(CASE_OUT)
