# ==============================================================================
# floorplan_top_sources_strap.tcl : VDD M9 straps moved 1.08 um east
# ==============================================================================

# expect: ^FAIL +power sources .*lines .*differ

read_db $::env(CASE_IN)
set block [ord::get_db_block]
set layer [[[ord::get_db] getTech] findLayer M9]

set straps {}
foreach wire [[$block findNet VDD] getSWires] {
  foreach shape [$wire getWires] {
    if {[$shape isVia] || [$shape getTechLayer] ne $layer} continue
    lappend straps [list $wire [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] [$shape getWireShapeType]]
    odb::dbSBox_destroy $shape
  }
}
foreach strap $straps {
  lassign $strap wire x0 y0 x1 y1 type
  odb::dbSBox_create $wire $layer [expr {$x0 + 1080}] $y0 [expr {$x1 + 1080}] $y1 $type
}

write_db $::env(CASE_OUT)
