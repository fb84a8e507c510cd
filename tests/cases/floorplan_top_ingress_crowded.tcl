# ==============================================================================
# floorplan_top_ingress_crowded.tcl : one ingress port a track from another
# ==============================================================================

# expect: ^FAIL +pins ing_ .*less than two tracks

read_db $::env(CASE_IN)
set block [ord::get_db_block]
set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]]
lassign [$grid getGridPatternY 0] origin count step

# The port next above ing_enq_valid[5] comes down one track, which keeps it
# level with its group pin
set box [[lindex [[$block findBTerm {ing_enq_valid[5]}] getBPins] 0] getBBox]
set below [expr {([$box yMin] + [$box yMax]) / 2}]
set nearest ""
foreach bterm [$block getBTerms] {
  if {![string match ing_* [$bterm getName]]} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] == 0 && $y > $below && ($nearest eq "" || $y < [lindex $nearest 1])} {
    set nearest [list [$bterm getName] $y]
  }
}
lassign $nearest name y
place_pin -pin_name $name -layer M4 -location [list 0 [expr {($y - $step) / 1000.0}]] -pin_size {0.096 0.024} \
  -force_to_die_boundary

write_db $::env(CASE_OUT)
