# ==============================================================================
# floorplan_top_ingress_off.tcl : one low channel port 5 um off its group pin
# ==============================================================================

# expect: ^FAIL +pins ing_ 0 to 7 .*ing_enq_valid\[3\] \([0-9.]+ um from u_group_lo

read_db $::env(CASE_IN)
set block [ord::get_db_block]

set box [[lindex [[$block findBTerm {ing_enq_valid[3]}] getBPins] 0] getBBox]
set y [expr {([$box yMin] + [$box yMax]) / 2000.0 + 5.0}]
place_pin -pin_name {ing_enq_valid[3]} -layer M4 -location [list 0 $y] -pin_size {0.096 0.024} \
  -force_to_die_boundary

write_db $::env(CASE_OUT)
