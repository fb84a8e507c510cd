# ==============================================================================
# floorplan_top_supply_via.tcl : VDD via on u_group_hi's VDD_SW pin
# ==============================================================================

# expect: ^FAIL +keep-out supply .*VDD M6 .*u_group_hi

read_db $::env(CASE_IN)
set block [ord::get_db_block]

# A copy of one VDD_SW via onto VDD, where it lands on the block's switched pin
set box [[$block findInst u_group_hi] getBBox]
foreach wire [[$block findNet VDD_SW] getSWires] {
  foreach shape [$wire getWires] {
    if {![$shape isVia] || [$shape getBlockVia] eq "NULL"} continue
    if {[[[$shape getBlockVia] getBottomLayer] getName] ne "M6"} continue
    lassign [$shape getViaXY] x y
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      set copy [list [$shape getBlockVia] $x $y]
      break
    }
  }
  if {[info exists copy]} break
}
lassign $copy via x y
odb::dbSBox_create [lindex [[$block findNet VDD] getSWires] 0] $via $x $y STRIPE

write_db $::env(CASE_OUT)
