# ==============================================================================
# ingress_pins.tcl : ingress ports level with the group pins
# ==============================================================================

# u_group_lo is mirrored, so its channel pins run in the opposite order to
# channel order, and with ports in channel order every wire of channels 0 to 7
# climbed the 4 um west strip, which global routing could not clear (run 09).
# Each ingress port is set level with the group pin that it feeds, on a free
# M4 track, and a port buffer already placed follows it.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set grid  [$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]]
lassign [$grid getGridPatternY 0] track_origin track_count track_step

# ------------------------------------------------------------------------------
# Target of every ingress port
# ------------------------------------------------------------------------------

set width [dict create]
foreach bterm [$block getBTerms] {
  if {[regexp {^(ing_\w+?)\[\d+\]$} [$bterm getName] -> bus] && $bus ne "ing_slot"} {
    dict incr width $bus
  }
}

set targets {}
foreach bterm [$block getBTerms] {
  if {![regexp {^(ing_\w+?)\[(\d+)\]$} [$bterm getName] -> bus index] || $bus eq "ing_slot"} { continue }
  set per_channel [expr {[dict get $width $bus] / 16}]
  set channel [expr {$index / $per_channel}]
  set group [expr {$channel < 8 ? "u_group_lo" : "u_group_hi"}]
  set pin_index [expr {$index - ($channel < 8 ? 0 : 8 * $per_channel)}]
  set iterm [[$block findInst $group] findITerm "$bus\[$pin_index\]"]
  if {$iterm eq "NULL"} {
    utl::error FLW 9080 "no pin $bus\[$pin_index\] on $group for port [$bterm getName]"
  }
  lassign [$iterm getAvgXY] found x y
  lappend targets [list $y $bterm]
}

# ------------------------------------------------------------------------------
# Ports on free tracks, in the order of their group pins
# ------------------------------------------------------------------------------

# Ports stand two tracks apart, as the group's own pins do.
set taken [dict create]
set moved 0
set buffers 0
foreach target [lsort -integer -index 0 $targets] {
  lassign $target y bterm
  set track [expr {round(($y - $track_origin) / double($track_step))}]
  while {[dict exists $taken $track] || [dict exists $taken [expr {$track - 1}]]} { incr track }
  dict set taken $track 1
  set track_y [expr {$track_origin + $track * $track_step}]
  place_pin -pin_name [$bterm getName] -layer M4 -location [list 0 [expr {double($track_y) / $dbu}]] \
    -pin_size {0.096 0.024} -force_to_die_boundary

  # The port's own buffer moves level with it, at the same distance from the edge
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { continue }
    lassign [$inst getLocation] inst_x inst_y
    $inst setLocation $inst_x $track_y
    incr buffers
  }
  incr moved
}
utl::info FLW 9081 "ingress pins: $moved ports level with their group pins, $buffers buffers moved"

if {$buffers > 0} {
  detailed_placement
  check_placement -verbose
}
