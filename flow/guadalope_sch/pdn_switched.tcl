# ==============================================================================
# pdn_switched.tcl : moves u_group_hi and its straps onto VDD_SW
# ==============================================================================

set block    [ord::get_db_block]
set vdd      [$block findNet VDD]
set switched [$block findNet VDD_SW]
set hi       [$block findInst u_group_hi]

[$hi findITerm VDD] disconnect
[$hi findITerm VDD] connect $switched

# ------------------------------------------------------------------------------
# Block edges
# ------------------------------------------------------------------------------

# pdngen can run a strap of the top's M1 to M6 up to a block's M7 connection,
# which put a VDD strap 0.8 um inside u_group_hi onto its VDD_SW metal (run
# 11). Every such shape of the top is cut back to 0.4 um outside each group.
set dbu   [$block getDbUnitsPerMicron]
set gap   [expr {round(0.4 * $dbu)}]
set cut   0
foreach group {u_group_lo u_group_hi} {
  set box [[$block findInst $group] getBBox]
  set edge_x0 [expr {[$box xMin] - $gap}]
  set edge_y0 [expr {[$box yMin] - $gap}]
  set edge_x1 [expr {[$box xMax] + $gap}]
  set edge_y1 [expr {[$box yMax] + $gap}]
  foreach net [list $vdd [$block findNet VSS]] {
    foreach wire [$net getSWires] {
      foreach shape [$wire getWires] {
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} { set via [$shape getBlockVia] }
          if {[[$via getTopLayer] getRoutingLevel] > 6} continue
        } elseif {[[$shape getTechLayer] getRoutingLevel] > 6} {
          continue
        }
        set x0 [$shape xMin]
        set y0 [$shape yMin]
        set x1 [$shape xMax]
        set y1 [$shape yMax]
        if {$x1 <= $edge_x0 || $x0 >= $edge_x1 || $y1 <= $edge_y0 || $y0 >= $edge_y1} continue
        if {![$shape isVia]} {
          set layer [$shape getTechLayer]
          set type  [$shape getWireShapeType]
          if {$x0 < $edge_x0} { odb::dbSBox_create $wire $layer $x0 $y0 $edge_x0 $y1 $type }
          if {$x1 > $edge_x1} { odb::dbSBox_create $wire $layer $edge_x1 $y0 $x1 $y1 $type }
          if {$y0 < $edge_y0} { odb::dbSBox_create $wire $layer [expr {max($x0, $edge_x0)}] $y0 [expr {min($x1, $edge_x1)}] $edge_y0 $type }
          if {$y1 > $edge_y1} { odb::dbSBox_create $wire $layer [expr {max($x0, $edge_x0)}] $edge_y1 [expr {min($x1, $edge_x1)}] $y1 $type }
        }
        odb::dbSBox_destroy $shape
        incr cut
      }
    }
  }
}
puts "pdn_switched: $cut shapes of the top's M1 to M6 cut back from the groups"

# The top's M6 to M7 vias stay where their M6 foot lands on a block's own M6
# pin. Any other foot within the gap is left from a strap cut above, connects
# nothing and would meet the block's metal, so its via goes too.
set feet 0
foreach group {u_group_lo u_group_hi} {
  set inst [$block findInst $group]
  set box  [$inst getBBox]
  set ring [list [expr {[$box xMin] - $gap}] [expr {[$box yMin] - $gap}] \
    [expr {[$box xMax] + $gap}] [expr {[$box yMax] + $gap}]]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      if {[$layer getName] eq "M6"} { lappend pins [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] }
    }
  }
  lassign $ring rx0 ry0 rx1 ry1
  foreach net [list $vdd [$block findNet VSS]] {
    foreach wire [$net getSWires] {
      foreach shape [$wire getWires] {
        if {![$shape isVia]} continue
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getBlockVia] }
        if {[[$via getBottomLayer] getName] ne "M6"} continue
        lassign [$shape getViaXY] x y
        foreach part [$via getBoxes] {
          if {[[$part getTechLayer] getName] ne "M6"} continue
          set x0 [expr {[$part xMin] + $x}]
          set y0 [expr {[$part yMin] + $y}]
          set x1 [expr {[$part xMax] + $x}]
          set y1 [expr {[$part yMax] + $y}]
          if {$x1 <= $rx0 || $x0 >= $rx1 || $y1 <= $ry0 || $y0 >= $ry1} break
          set on_pin 0
          foreach pin $pins {
            lassign $pin px0 py0 px1 py1
            if {$x0 >= $px0 && $y0 >= $py0 && $x1 <= $px1 && $y1 <= $py1} { set on_pin 1 }
          }
          if {!$on_pin} {
            odb::dbSBox_destroy $shape
            incr feet
          }
          break
        }
      }
    }
  }
}
puts "pdn_switched: $feet M6 to M7 vias without a block pin removed from the groups' edges"


# ------------------------------------------------------------------------------
# Switched region
# ------------------------------------------------------------------------------

# The region is u_group_hi itself. VDD straps that cross its edge are cut with
# a 0.4 um gap on each side of it, and only the M7 to M9 straps and their vias
# change net, because the top's M1 to M6 never enter the block.
set region [$hi getBBox]
set left   [$region xMin]
set bottom [$region yMin]
set right  [$region xMax]
set top    [$region yMax]

set upper_layers {M7 M8 M9}

set switched_wire [odb::dbSWire_create $switched ROUTED]
set moved 0
set split 0

foreach wire [$vdd getSWires] {
  foreach box [$wire getWires] {
    if {[$box isVia]} {
      set via [$box getTechVia]
      if {$via eq "NULL"} { set via [$box getBlockVia] }
      if {[[$via getBottomLayer] getName] ni {M6 M7 M8}} { continue }
      lassign [$box getViaXY] x y
      if {$x < $left - $gap || $x > $right + $gap || $y < $bottom - $gap || $y > $top + $gap} { continue }

      # A via array as wide as a 2 um strap reaches past its centre by 1 um,
      # and one that crossed the gap shorted a VDD M7 strap (run 20), so only
      # vias wholly inside the region move.
      if {[$box xMin] < $left + $gap || [$box xMax] > $right - $gap
          || [$box yMin] < $bottom + $gap || [$box yMax] > $top - $gap} {
        odb::dbSBox_destroy $box
        continue
      }
      odb::dbSBox_create $switched_wire $via $x $y [$box getWireShapeType]
      odb::dbSBox_destroy $box
      incr moved
      continue
    }

    set layer [$box getTechLayer]
    if {[$layer getName] ni $upper_layers} { continue }
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    if {$x1 <= $left || $x0 >= $right || $y1 <= $bottom || $y0 >= $top} { continue }

    # A strap whose centre line lies inside the region, clear of the gap,
    # moves over its length inside. A strap whose centre line lies within the
    # gap of an edge loses its length across the region, because its vias
    # there are gone and it would float over the block. Any other strap stays
    # on VDD.
    set shape [$box getWireShapeType]
    if {$x1 - $x0 > $y1 - $y0} {
      set centre [expr {($y0 + $y1) / 2}]
      if {$centre < $bottom - $gap || $centre > $top + $gap} { continue }
      set inside [expr {$centre > $bottom + $gap && $centre < $top - $gap}]
      set inner_x0 [expr {max($x0, $left + $gap)}]
      set inner_x1 [expr {min($x1, $right - $gap)}]
      if {$inner_x1 <= $inner_x0} { continue }
      if {$inside} {
        odb::dbSBox_create $switched_wire $layer $inner_x0 [expr {max($y0, $bottom + $gap)}] \
          $inner_x1 [expr {min($y1, $top - $gap)}] $shape
      }
      if {$x0 < $left - $gap}  { odb::dbSBox_create $wire $layer $x0 $y0 [expr {$left - $gap}] $y1 $shape }
      if {$x1 > $right + $gap} { odb::dbSBox_create $wire $layer [expr {$right + $gap}] $y0 $x1 $y1 $shape }
    } else {
      set centre [expr {($x0 + $x1) / 2}]
      if {$centre < $left - $gap || $centre > $right + $gap} { continue }
      set inside [expr {$centre > $left + $gap && $centre < $right - $gap}]
      set inner_y0 [expr {max($y0, $bottom + $gap)}]
      set inner_y1 [expr {min($y1, $top - $gap)}]
      if {$inner_y1 <= $inner_y0} { continue }
      if {$inside} {
        odb::dbSBox_create $switched_wire $layer [expr {max($x0, $left + $gap)}] $inner_y0 \
          [expr {min($x1, $right - $gap)}] $inner_y1 $shape
      }
      if {$y0 < $bottom - $gap} { odb::dbSBox_create $wire $layer $x0 $y0 $x1 [expr {$bottom - $gap}] $shape }
      if {$y1 > $top + $gap}    { odb::dbSBox_create $wire $layer $x0 [expr {$top + $gap}] $x1 $y1 $shape }
    }
    odb::dbSBox_destroy $box
    incr split
  }
}

puts "pdn_switched: $split straps and $moved vias moved to VDD_SW"

# A strap trimmed at the region's edge can lose every via, since only vias
# wholly inside the gap move, and would then float over the block (an M8
# strap at y = 110 um in run 24). Such a strap goes.
set switched_vias {}
foreach box [$switched_wire getWires] {
  if {![$box isVia]} continue
  set via [$box getTechVia]
  if {$via eq "NULL"} { set via [$box getBlockVia] }
  lappend switched_vias [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName] \
    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set floating 0
foreach box [$switched_wire getWires] {
  if {[$box isVia]} continue
  set layer  [[$box getTechLayer] getName]
  set joined 0
  foreach via $switched_vias {
    lassign $via bottom_layer top_layer x0 y0 x1 y1
    if {$layer ni [list $bottom_layer $top_layer]} continue
    if {$x1 <= [$box xMin] || $x0 >= [$box xMax] || $y1 <= [$box yMin] || $y0 >= [$box yMax]} continue
    set joined 1
    break
  }
  if {!$joined} {
    odb::dbSBox_destroy $box
    incr floating
  }
}
puts "pdn_switched: $floating switched straps without a via removed"
