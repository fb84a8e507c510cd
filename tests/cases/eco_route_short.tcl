# ==============================================================================
# eco_route_short.tcl : touched net whose pin is shorted to VSS
# ==============================================================================

# A VSS shape on M2 covers one pin of the net with 0.2 um to spare, so that
# every via onto the pin shorts to it. No routing can clear that, and the
# round's route session must stop on FLW-9306. A VSS shape on M1 over the pin
# was not seen as a violation by the router.
read_db $::env(CASE_IN)
set block [ord::get_db_block]
set net [$block findNet $::env(CASE_NET)]
if {$net eq "NULL" || [$net getWire] eq "NULL"} {
  utl::error FLW 9390 "case: no routed net $::env(CASE_NET)"
}
odb::dbWire_destroy [$net getWire]

set pin  [lindex [$net getITerms] 0]
set box  [$pin getBBox]
set wire [odb::dbSWire_create [$block findNet VSS] ROUTED]
set spare [expr {[$block getDbUnitsPerMicron] / 5}]
odb::dbSBox_create $wire [[ord::get_db_tech] findLayer M2] \
  [expr {[$box xMin] - $spare}] [expr {[$box yMin] - $spare}] \
  [expr {[$box xMax] + $spare}] [expr {[$box yMax] + $spare}] STRIPE

write_db $::env(CASE_OUT)
set channel [open $::env(CASE_OUT).touched w]
puts $channel [$net getName]
close $channel
