# ==============================================================================
# handoff_lef.tcl : abstract of the L-shaped top
# ==============================================================================

source [file join [file dirname [info script]] .. flow guadalope_sch setup.tcl]

read_db $::env(HANDOFF_ODB)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set die   [$block getDieArea]
set name  [$block getName]

proc um {value} { return [format %.3f [expr {$value / $::dbu}]] }

if {[$die xMin] != 0 || [$die yMin] != 0} {
  utl::error FLW 9301 "the die of $name does not start at the origin"
}

# ------------------------------------------------------------------------------
# Outline as rectangles
# ------------------------------------------------------------------------------

# The die polygon is cut into horizontal slabs at every vertex height, and
# slabs with the same span are joined, which gives two rectangles for the L.
set vertices [[$block getDieAreaPolygon] getPoints]
set points {}
for {set i 0} {$i < [$vertices size]} {incr i} {
  set point [$vertices get $i]
  lappend points [list [$point x] [$point y]]
}
if {[lindex $points 0] eq [lindex $points end]} {
  set points [lrange $points 0 end-1]
}
set edges {}
set count [llength $points]
for {set i 0} {$i < $count} {incr i} {
  lassign [lindex $points $i] x1 y1
  lassign [lindex $points [expr {($i + 1) % $count}]] x2 y2
  if {$x1 == $x2 && $y1 != $y2} {
    lappend edges [list $x1 [expr {min($y1, $y2)}] [expr {max($y1, $y2)}]]
  }
}
set heights [lsort -integer -unique [lmap point $points { lindex $point 1 }]]

set outline {}
foreach bottom [lrange $heights 0 end-1] top [lrange $heights 1 end] {
  set middle [expr {($bottom + $top) / 2.0}]
  set crossings [lsort -integer [lmap edge $edges {
    lassign $edge x low high
    if {$low < $middle && $high > $middle} { set x } else { continue }
  }]]
  foreach {left right} $crossings {
    set last [lindex $outline end]
    if {[llength $last] && [lindex $last 0] == $left && [lindex $last 2] == $right && [lindex $last 3] == $bottom} {
      lset outline end 3 $top
    } else {
      lappend outline [list $left $bottom $right $top]
    }
  }
}
if {[llength $outline] == 0} {
  utl::error FLW 9302 "no outline could be read from the die polygon of $name"
}

# The notch is the bounding box's part outside the outline
set notch_left   [$die xMax]
set notch_bottom [$die yMax]
foreach rect $outline {
  lassign $rect left bottom right top
  if {$top < [$die yMax]} { set notch_bottom [expr {min($notch_bottom, $top)}] }
  if {$right < [$die xMax]} { set notch_left [expr {min($notch_left, $right)}] }
}

# ------------------------------------------------------------------------------
# Signal pins
# ------------------------------------------------------------------------------

proc edge_of {box} {
  global die notch_left notch_bottom
  if {[$box xMin] == 0} { return west }
  if {[$box yMin] == 0} { return south }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMax] == $notch_bottom && [$box xMin] >= $notch_left} { return "notch south" }
  if {[$box xMax] == $notch_left && [$box yMin] >= $notch_bottom} { return "notch west" }
  return inside
}

set lef [open $::env(HANDOFF_OUT) w]
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef "UNITS"
puts $lef "  DATABASE MICRONS [expr {int($dbu)}] ;"
puts $lef "END UNITS"
puts $lef ""
puts $lef "MACRO $name"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  FOREIGN $name 0 0 ;"
puts $lef "  SIZE [um [$die xMax]] BY [um [$die yMax]] ;"

set buses {}
foreach bterm [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} [$block getBTerms]] {
  set pin [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] { lappend boxes $box }
  }
  if {[llength $boxes] == 0} {
    utl::error FLW 9303 "port $pin has no pin shape"
  }
  set use [expr {$pin in $::env(HANDOFF_CLOCKS) ? "CLOCK" : "SIGNAL"}]
  puts $lef "  PIN $pin"
  puts $lef "    DIRECTION [$bterm getIoType] ;"
  puts $lef "    USE $use ;"
  puts $lef "    PORT"
  foreach box $boxes {
    puts $lef "      LAYER [[$box getTechLayer] getName] ;"
    puts $lef "        RECT [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] ;"
  }
  puts $lef "    END"
  puts $lef "  END $pin"

  set box  [lindex $boxes 0]
  set bus  [regsub {\[[0-9]+\]$} $pin {}]
  set key  [list $bus [edge_of $box] [[$box getTechLayer] getName] [$bterm getIoType]]
  set x    [expr {([$box xMin] + [$box xMax]) / 2}]
  set y    [expr {([$box yMin] + [$box yMax]) / 2}]
  if {![dict exists $buses $key]} {
    dict set buses $key [list 0 $x $x $y $y]
  }
  lassign [dict get $buses $key] bits x_low x_high y_low y_high
  dict set buses $key [list [incr bits] [expr {min($x_low, $x)}] [expr {max($x_high, $x)}] \
    [expr {min($y_low, $y)}] [expr {max($y_high, $y)}]]
}

# ------------------------------------------------------------------------------
# Supply pins at the bumps
# ------------------------------------------------------------------------------

# Each rail's pin is the part under the 16 um pad of every M9 strap of its own
# whose centre line the pad covers, at every bump site of that rail, so the
# chip's bump vias land on the pin.
set half [expr {round($::bump_pad / 2.0 * $dbu)}]
set sites [bump_map]
set supply_rects {}
foreach site $sites {
  lassign $site site_x site_y net_name
  set x [expr {round($site_x * $dbu)}]
  set y [expr {round($site_y * $dbu)}]
  set found 0
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} { continue }
      set center [expr {([$wire xMin] + [$wire xMax]) / 2}]
      if {$center <= $x - $half || $center >= $x + $half} { continue }
      if {[$wire yMax] <= $y - $half || [$wire yMin] >= $y + $half} { continue }
      dict lappend supply_rects $net_name [list [expr {max([$wire xMin], $x - $half)}] \
        [expr {max([$wire yMin], $y - $half)}] [expr {min([$wire xMax], $x + $half)}] \
        [expr {min([$wire yMax], $y + $half)}]]
      incr found
    }
  }
  if {$found == 0} {
    utl::error FLW 9304 "no $net_name strap on M9 under the bump at ($site_x, $site_y)"
  }
}

foreach net_name {VDD VDD_SW VSS} {
  if {![dict exists $supply_rects $net_name]} {
    utl::error FLW 9305 "$net_name has no bump site"
  }
  set use [expr {$net_name eq "VSS" ? "GROUND" : "POWER"}]
  puts $lef "  PIN $net_name"
  puts $lef "    DIRECTION INOUT ;"
  puts $lef "    USE $use ;"
  puts $lef "    PORT"
  puts $lef "      LAYER M9 ;"
  foreach rect [lsort -unique [dict get $supply_rects $net_name]] {
    lassign $rect left bottom right top
    puts $lef "        RECT [um $left] [um $bottom] [um $right] [um $top] ;"
  }
  puts $lef "    END"
  puts $lef "  END $net_name"
}

# ------------------------------------------------------------------------------
# Obstructions
# ------------------------------------------------------------------------------

# Every routing layer up to M9 is taken over the L, and the notch stays open
# for the neighbouring block.
puts $lef "  OBS"
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || ![regexp {^M[1-9]$} [$layer getName]]} { continue }
  puts $lef "    LAYER [$layer getName] ;"
  foreach rect $outline {
    lassign $rect left bottom right top
    puts $lef "      RECT [um $left] [um $bottom] [um $right] [um $top] ;"
  }
}
puts $lef "  END"
puts $lef "END $name"
puts $lef ""
puts $lef "END LIBRARY"
close $lef

# ------------------------------------------------------------------------------
# Pin map by edge
# ------------------------------------------------------------------------------

set report [open $::env(HANDOFF_PINS) w]
puts $report [format "%-14s %-12s %-6s %-7s %5s  %s" edge port layer dir bits "span (um)"]
foreach key [lsort -index 1 [lsort -index 0 [dict keys $buses]]] {
  lassign $key bus edge layer direction
  lassign [dict get $buses $key] bits x_low x_high y_low y_high
  if {$edge in {west east "notch west"}} {
    set span "x [um $x_low], y [um $y_low] to [um $y_high]"
  } else {
    set span "y [um $y_low], x [um $x_low] to [um $x_high]"
  }
  puts $report [format "%-14s %-12s %-6s %-7s %5d  %s" [string map {" " _} $edge] $bus $layer \
    [string tolower $direction] $bits $span]
}
foreach site $sites {
  lassign $site site_x site_y net_name
  puts $report [format "%-14s %-12s %-6s %-7s %5s  %s" bump $net_name M9 inout 1 "x $site_x, y $site_y"]
}
puts $report [format "outline %s x %s um, notch from x %s, y %s" [um [$die xMax]] [um [$die yMax]] \
  [um $notch_left] [um $notch_bottom]]
close $report

utl::info FLW 9300 "abstract of $name: [llength [$block getBTerms]] signal pins, [llength $sites] bump sites, [llength $outline] outline rectangles"
