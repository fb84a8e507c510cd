# ==============================================================================
# floorplan_top_notch_row.tcl : a row of cell sites inside the notch
# ==============================================================================

# expect: ^FAIL +keep-out notch .*1 rows

read_db $::env(CASE_IN)
set block [ord::get_db_block]

set site [[lindex [$block getRows] 0] getSite]
set die [$block getDieArea]
odb::dbRow_create $block notch_row $site [expr {[$die xMax] - 20000}] [expr {[$die yMax] - 20000}] R0 HORIZONTAL \
  100 [$site getWidth]

write_db $::env(CASE_OUT)
