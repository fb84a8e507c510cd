# ==============================================================================
# route_connect.tcl : supplies and layer reserve around global routing
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

connect_supplies

# Horizontal reserve
# The platform holds back a quarter of every layer for the detailed router.
# The credit meters' own wires overflowed the band's horizontal tracks by one
# or two a gcell (runs 15e and 15f), and M4 and M6 carry no cell pin in the
# band, so they keep a smaller reserve there. With those alone the router
# reached no overflow only by sending 156 meter nets round the die (run
# 15g), and spreading the meters cost their buckets 150 ps (run 18), so M2
# gives up a fifth of its reserve too. The vertical layers keep the
# platform's.
set_global_routing_layer_adjustment M2 0.20
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M6 0.10

# Legalizer reach
# A few of the meters' nets are routed round the band across a group's
# corner, and repair buffers them where they run. The resizer legalizes its
# new buffers itself, with the legalizer's default reach of 27 um, which two
# of them over the group exceeded (DPL-0036 in run 15g). Repair is resumed
# after those cells are legalized with a reach of 80 um, and every later
# legalization in this stage gets the same reach.
if {[info procs detailed_placement_stock] eq ""} {
  rename detailed_placement detailed_placement_stock
  proc detailed_placement {args} {
    if {"-max_displacement" ni $args} {
      lappend args -max_displacement {80 80}
    }
    uplevel 1 [list detailed_placement_stock {*}$args]
  }

  rename repair_design repair_design_stock
  proc repair_design {args} {
    for {set attempt 1} {$attempt <= 4} {incr attempt} {
      if {![catch {uplevel 1 [list repair_design_stock {*}$args]} message]} {
        return
      }
      if {![string match *DPL-0036* $message]} {
        error $message
      }
      utl::warn FLW 9190 "repair_design stopped on DPL-0036, legalizing with a reach of 80 um (attempt $attempt)"
      detailed_placement_stock -max_displacement {80 80}
    }
    utl::error FLW 9191 "repair_design still stops on DPL-0036 after $attempt attempts"
  }
}
