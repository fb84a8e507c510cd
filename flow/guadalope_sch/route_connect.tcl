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

# Legalizer reach
# Repair buffers long wires along their Steiner trees, some of which cut
# across a group's corner, and a buffer there can lie more than the
# legalizer's default reach of 27 um from any free row (DPL-0036 on two of the
# meters' wire buffers). Legalization in this stage may reach 80 um.
if {[info procs detailed_placement_stock] eq ""} {
  rename detailed_placement detailed_placement_stock
  proc detailed_placement {args} {
    if {"-max_displacement" ni $args} {
      lappend args -max_displacement {80 80}
    }
    uplevel 1 [list detailed_placement_stock {*}$args]
  }
}
