# ==============================================================================
# setup.tcl : regions, bump map and layer settings of the top
# ==============================================================================

# ------------------------------------------------------------------------------
# Regions
# ------------------------------------------------------------------------------

set ::west_strip_width   4.32
set ::band_height_min    30.0
set ::top_utilization    0.50

# ------------------------------------------------------------------------------
# Bump map
# ------------------------------------------------------------------------------

# Sites are 50 um apart and carry 16 um pads. The grid is centred on
# u_group_hi, as far as every pad stays on the die and clear of the notch, so
# that three columns and two rows of sites lie over the block. Sites alternate
# supply and ground like a chessboard: VDD_SW and VSS over u_group_hi, VDD and
# VSS elsewhere. VSS then has as many sites as both supplies together, because
# it returns the current of both domains.
set ::bump_pitch 50.0
set ::bump_pad   16.0

# Returns {x y net} for every site of the placed design
proc bump_map {} {
  set block  [ord::get_db_block]
  set dbu    [expr {double([$block getDbUnitsPerMicron])}]
  set die    [$block getDieArea]
  set hi     [[$block findInst u_group_hi] getBBox]
  set half   [expr {$::bump_pad / 2.0}]
  set pitch  $::bump_pitch
  set width  [expr {[$die xMax] / $dbu}]
  set height [expr {[$die yMax] / $dbu}]

  # The notch is the placement blockage in the die's northeast corner
  set notch_left   $width
  set notch_bottom $height
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
      set notch_left   [expr {[$box xMin] / $dbu}]
      set notch_bottom [expr {[$box yMin] / $dbu}]
    }
  }

  set hi_left   [expr {[$hi xMin] / $dbu}]
  set hi_bottom [expr {[$hi yMin] / $dbu}]
  set hi_right  [expr {[$hi xMax] / $dbu}]
  set hi_top    [expr {[$hi yMax] / $dbu}]
  set x0 [expr {min(($hi_left + $hi_right) / 2.0 - $pitch, $notch_left - $half - 2 * $pitch)}]
  set y1 [expr {min(($hi_bottom + $hi_top) / 2.0 - $pitch / 2.0, $height - $half - $pitch)}]
  set x0 [expr {$x0 - $pitch * floor(($x0 - $half) / $pitch)}]
  set y0 [expr {$y1 - $pitch * floor(($y1 - $half) / $pitch)}]
  set row1 [expr {round(($y1 - $y0) / $pitch)}]

  set sites {}
  for {set row 0} {$y0 + $row * $pitch + $half <= $height} {incr row} {
    set y [expr {$y0 + $row * $pitch}]
    for {set column 0} {$x0 + $column * $pitch + $half <= $width} {incr column} {
      set x [expr {$x0 + $column * $pitch}]
      if {$x + $half > $notch_left && $y + $half > $notch_bottom} { continue }
      set over_hi [expr {$x > $hi_left && $x < $hi_right && $y > $hi_bottom && $y < $hi_top}]
      set supply [expr {($column + $row - $row1 + 1) % 2 == 0}]
      if {$over_hi} {
        set net [expr {$supply ? "VDD_SW" : "VSS"}]
      } else {
        set net [expr {$supply ? "VDD" : "VSS"}]
      }
      lappend sites [list [format %.2f $x] [format %.2f $y] $net]
    }
  }
  return $sites
}

# ------------------------------------------------------------------------------
# Layer resistance
# ------------------------------------------------------------------------------

# The platform leaves M8 and M9 without resistance, which stops the grid
# analysis (PSM-0021). Both take the 0.01 ohm/um of the sign-off drop analysis,
# slightly above the extraction rules' 8.4e-3 and 8.9e-3.
proc set_upper_layer_rc {} {
  set_layer_rc -layer M8 -resistance 1.0e-2
  set_layer_rc -layer M9 -resistance 1.0e-2
}

# ------------------------------------------------------------------------------
# Supplies of added cells
# ------------------------------------------------------------------------------

# Buffers from placement, the tree and repair join no supply net. The global
# rules name every VDD pin, so u_group_hi goes back onto VDD_SW afterwards.
proc connect_supplies {} {
  set block [ord::get_db_block]
  global_connect
  set hi_supply [[$block findInst u_group_hi] findITerm VDD]
  $hi_supply disconnect
  $hi_supply connect [$block findNet VDD_SW]
}
