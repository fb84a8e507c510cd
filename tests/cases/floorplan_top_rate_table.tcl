# ==============================================================================
# floorplan_top_rate_table.tcl : rate table moved 20 um north
# ==============================================================================

# expect: ^FAIL +macro rate table .*not in the southeast corner

read_db $::env(CASE_IN)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_128x64"} continue
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation $x [expr {$y + 20000}]
  $inst setPlacementStatus LOCKED
}

write_db $::env(CASE_OUT)
