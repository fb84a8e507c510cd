# ==============================================================================
# m6_stripe.tcl : M6 left to the top along the block's band edge
# ==============================================================================

# Every group wire to the matcher and the east column leaves the top's band
# through its east mouth, and the band alone did not carry them (runs 13 and
# 14). The block keeps its own signals off M6 in a stripe along its band edge
# (the south edge in its own frame, which faces the band in both copies), so
# that the top's wires run east over u_group_lo below the mouth. With the
# stripe closed, run 14's block still routed globally with no overflow (run
# 14s). Its M6 straps, which are the block's supply pins, stay in the stripe.
# views.tcl opens the abstract's M6 over the stripe.

source $::env(GROUP_FLOW)/setup.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set m6    [[[ord::get_db] getTech] findLayer M6]

set top [expr {[$die yMin] + round($::group_m6_stripe_um * $dbu)}]
if {$top >= [$die yMax]} {
  utl::error FLW 9013 "the M6 stripe of $::group_m6_stripe_um um is as tall as the block"
}
odb::dbObstruction_create $block $m6 [$die xMin] [$die yMin] [$die xMax] $top
utl::info FLW 9014 [format "M6 stripe: signals kept off M6 from y = %.3f to %.3f um over the full width" \
  [expr {[$die yMin] / double($dbu)}] [expr {$top / double($dbu)}]]
