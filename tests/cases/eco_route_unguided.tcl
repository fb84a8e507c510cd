# ==============================================================================
# eco_route_unguided.tcl : touched net left without wires or guides
# ==============================================================================

# The router gets no global route for the net, so it stays without wires and
# the round's route session must stop on FLW-9307.
read_db $::env(CASE_IN)
set block [ord::get_db_block]
set net [$block findNet $::env(CASE_NET)]
if {$net eq "NULL" || [$net getWire] eq "NULL"} {
  utl::error FLW 9390 "case: no routed net $::env(CASE_NET)"
}

odb::dbWire_destroy [$net getWire]
$net clearGuides

write_db $::env(CASE_OUT)
set channel [open $::env(CASE_OUT).touched w]
puts $channel [$net getName]
close $channel
