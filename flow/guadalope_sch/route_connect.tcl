# ==============================================================================
# route_connect.tcl : supplies and layer reserve around global routing
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

connect_supplies

# Horizontal reserve
# The platform holds back a quarter of every layer for the detailed router.
# The credit meters' own wires overflowed the band's horizontal tracks by one
# or two a gcell (runs 15e and 15f), and M4 and M6 carry no cell pin in the
# band, so they keep a smaller reserve there. M2 and the vertical layers keep
# the platform's.
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M6 0.10
