# ==============================================================================
# floorplan_top_ingress_swapped.tcl : two high channel ports change places
# ==============================================================================

# expect: ^FAIL +pins ing_ 8 to 15 .*ing_deq_valid\[9\] 

read_db $::env(CASE_IN)
set block [ord::get_db_block]

set places {}
foreach name {{ing_deq_valid[9]} {ing_deq_valid[14]}} {
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  lappend places [expr {([$box yMin] + [$box yMax]) / 2000.0}]
}
place_pin -pin_name {ing_deq_valid[9]} -layer M4 -location [list 0 [lindex $places 1]] -pin_size {0.096 0.024} \
  -force_to_die_boundary
place_pin -pin_name {ing_deq_valid[14]} -layer M4 -location [list 0 [lindex $places 0]] -pin_size {0.096 0.024} \
  -force_to_die_boundary

write_db $::env(CASE_OUT)
