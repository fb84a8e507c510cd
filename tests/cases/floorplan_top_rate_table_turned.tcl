# ==============================================================================
# floorplan_top_rate_table_turned.tcl : rate table pins against the east edge
# ==============================================================================

# expect: ^FAIL +macro fakeram7_128x64 .*pins face the core edge

read_db $::env(CASE_IN)
set block [ord::get_db_block]

# Turning moves the box about the origin, so the origin then shifts it back
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_128x64"} continue
  set old_x [[$inst getBBox] xMin]
  set old_y [[$inst getBBox] yMin]
  $inst setPlacementStatus PLACED
  $inst setOrient MY
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + $old_x - [[$inst getBBox] xMin]}] [expr {$y + $old_y - [[$inst getBBox] yMin]}]
  $inst setPlacementStatus LOCKED
}

write_db $::env(CASE_OUT)
