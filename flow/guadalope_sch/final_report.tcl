# ==============================================================================
# final_report.tcl : layer resistance ahead of the final report
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

set_upper_layer_rc
connect_supplies

# The L outline's notch is held by obstructions that the database reserves
# for itself, and the flow's final step, which deletes every routing
# obstruction ahead of the DEF, stops at the first of them (ODB-1111). Those
# are passed over.
if {[info commands ::odb::dbObstruction_destroy_any] eq ""} {
  rename ::odb::dbObstruction_destroy ::odb::dbObstruction_destroy_any
  proc ::odb::dbObstruction_destroy {obstruction} {
    if {[$obstruction isSystemReserved]} { return }
    ::odb::dbObstruction_destroy_any $obstruction
  }
}
