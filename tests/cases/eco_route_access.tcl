# ==============================================================================
# eco_route_access.tcl : listed pin without an access point names no instance
# ==============================================================================

# The round's route session clears the net of each pin that an earlier
# attempt's DRT-1231 named. A listed pin whose instance is not in the
# database must stop the session on FLW-9312 rather than be skipped.
read_db $::env(CASE_IN)
set block [ord::get_db_block]
set net [$block findNet $::env(CASE_NET)]
if {$net eq "NULL" || [$net getWire] eq "NULL"} {
  utl::error FLW 9390 "case: no routed net $::env(CASE_NET)"
}

write_db $::env(CASE_OUT)
set channel [open $::env(CASE_OUT).touched w]
puts $channel [$net getName]
close $channel
set channel [open $::env(CASE_OUT).access w]
puts $channel "u_no_such_instance/SE"
close $channel
