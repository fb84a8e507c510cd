# ==============================================================================
# route_connect.tcl : supplies around global routing
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

connect_supplies
