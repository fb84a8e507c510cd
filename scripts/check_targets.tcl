# ==============================================================================
# check_targets.tcl : utilization, SLVT and layer targets of both levels
# ==============================================================================

set results {}

proc report {verdict item detail} {
  lappend ::results $verdict
  puts [format "%-5s %-26s %s" $verdict $item $detail]
}

proc finish {} {
  set failed [llength [lsearch -all $::results FAIL]]
  set total  [llength [lsearch -all -regexp $::results {^(PASS|FAIL)$}]]
  if {$failed > 0 || $total == 0} {
    puts "TARGETS CHECK FAIL ($failed of $total items failed)"
    exit 1
  }
  puts "TARGETS CHECK PASS ($total items)"
  exit 0
}

proc range_verdict {value low high} {
  return [expr {$value >= $low && $value <= $high ? "PASS" : "FAIL"}]
}

proc um2 {block dx dy} {
  set dbu [$block getDbUnitsPerMicron]
  return [expr {double($dx) * $dy / $dbu / $dbu}]
}

# Fillers and decaps are spacers and take no share. Tap cells count as area
# but not as logic cells.
proc is_spacer {master} {
  return [expr {[$master getType] eq "CORE_SPACER"}]
}

proc is_logic_cell {master} {
  return [expr {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP ENDCAP}}]
}

# Contents in um2 of a block: cells and macros, without spacers and without
# the group blocks, which are counted from their own database
proc contents_um2 {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_spacer $master] || [$master getName] eq "sch_input_group"} continue
    set area [expr {$area + [um2 $block [$master getWidth] [$master getHeight]]}]
  }
  return $area
}

# Area of the core polygon in um2
proc core_um2 {block} {
  set points [[$block getCoreAreaPolygon] getPoints]
  set twice 0.0
  for {set index 0} {$index < [$points size]} {incr index} {
    set point [$points get $index]
    set next  [$points get [expr {($index + 1) % [$points size]}]]
    set twice [expr {$twice + double([$point getX]) * [$next getY] - double([$next getX]) * [$point getY]}]
  }
  return [um2 $block [expr {abs($twice) / 2.0}] 1]
}

# Logic cells and SLVT cells of a block
proc cell_mix {block} {
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_logic_cell $master]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
  }
  return [list $cells $slvt]
}

# Routing levels of every signal shape: net wires, special wires and pins.
# Returns the number of routed signal nets and the nets above the limit.
proc signal_layers {block limit} {
  set decoder [odb::dbWireDecoder]
  set layer_ops [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
    $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]
  set routed 0
  set high {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set above 0
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      incr routed
      $decoder begin $wire
      while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op ni $layer_ops} continue
        if {[[$decoder getLayer] getRoutingLevel] > $limit} { set above 1; break }
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit} { set above 1 }
      }
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getRoutingLevel] > $limit} { set above 1 }
        }
      }
    }
    if {$above} { lappend high [$net getName] }
  }
  return [list $routed $high]
}

# Supply nets with special wires on M8 or M9
proc supply_high {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] >= 8} { lappend nets [$net getName]; break }
      }
    }
  }
  return [lsort -unique $nets]
}

# Any error ends the check as a failure.
if {[catch {

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

foreach name {TARGETS_TOP_ODB TARGETS_GROUP_ODB} {
  if {![info exists ::env($name)]} {
    report FAIL database "$name is unset"
  } elseif {![file readable $::env($name)]} {
    report FAIL database "$name $::env($name) is unreadable"
  }
}
if {[llength $results]} finish

read_db $::env(TARGETS_TOP_ODB)
set top [ord::get_db_block]
set group_db [odb::dbDatabase_create]
odb::read_db $group_db $::env(TARGETS_GROUP_ODB)
set group [[$group_db getChip] getBlock]
puts "targets of [$top getName], $::env(TARGETS_TOP_ODB)"
puts "targets of [$group getName], $::env(TARGETS_GROUP_ODB)"
if {[$top getName] ne "guadalope_sch" || [$group getName] ne "sch_input_group"} {
  report FAIL database "blocks [$top getName] and [$group getName], guadalope_sch and sch_input_group expected"
  finish
}

set group_blocks {}
foreach name {u_group_hi u_group_lo} {
  set inst [$top findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne "sch_input_group"} {
    report FAIL database "no sch_input_group instance $name in the top"
    finish
  }
  lappend group_blocks $inst
}

# The top must hold the block as the group database has it.
set footprint [um2 $top [[[lindex $group_blocks 0] getMaster] getWidth] [[[lindex $group_blocks 0] getMaster] getHeight]]
set group_die [um2 $group [[$group getDieArea] dx] [[$group getDieArea] dy]]
if {abs($footprint - $group_die) > 0.01} {
  report FAIL database [format "the group database is %.0f um2, its block in the top %.0f um2" $group_die $footprint]
}

# ------------------------------------------------------------------------------
# Utilization over the L
# ------------------------------------------------------------------------------

# Cells and macros of the top and of both groups over the L's core. The
# target is 50%, and the regions' sizing rule caps it at 55%.
set group_used [contents_um2 $group]
set top_used   [contents_um2 $top]
set l_core     [core_um2 $top]
set l_share    [expr {100.0 * ($top_used + 2 * $group_used) / $l_core}]
report [range_verdict $l_share 50.0 55.0] "utilization L" \
  [format "%.1f%% (%.0f of %.0f um2: top %.0f, groups 2 x %.0f), range 50 to 55%%" \
    $l_share [expr {$top_used + 2 * $group_used}] $l_core $top_used $group_used]

# ------------------------------------------------------------------------------
# SLVT share
# ------------------------------------------------------------------------------

lassign [cell_mix $top] top_cells top_slvt
lassign [cell_mix $group] group_cells group_slvt
foreach {item cells slvt} [list "slvt guadalope_sch" $top_cells $top_slvt \
    "slvt sch_input_group" $group_cells $group_slvt \
    "slvt design" [expr {$top_cells + 2 * $group_cells}] [expr {$top_slvt + 2 * $group_slvt}]] {
  if {$cells == 0} {
    report FAIL $item "no logic cell"
    continue
  }
  set share [expr {100.0 * $slvt / $cells}]
  report [range_verdict $share 0.0 35.0] $item [format "%.1f%% (%d of %d cells), at most 35%%" $share $slvt $cells]
}

# ------------------------------------------------------------------------------
# Regions
# ------------------------------------------------------------------------------

# Both group regions are the one block, judged on its own core. It is
# planned at 68%, and repair and hold buffers add a few points.
set group_core  [core_um2 $group]
set group_share [expr {100.0 * $group_used / $group_core}]
foreach inst $group_blocks {
  report [range_verdict $group_share 62.0 72.0] "region [$inst getName]" \
    [format "%.1f%% (%.0f of %.0f um2), range 62 to 72%%" $group_share $group_used $group_core]
}

# The band lies between the groups, and the east column east of them below
# the notch. The notch corner is the one inner corner of the core polygon.
set core [$top getCoreArea]
set notch_x [$core xMax]
set notch_y [$core yMax]
set points [[$top getCoreAreaPolygon] getPoints]
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  if {[$point getX] > [$core xMin] && [$point getX] < [$core xMax] &&
      [$point getY] > [$core yMin] && [$point getY] < [$core yMax]} {
    set notch_x [$point getX]
    set notch_y [$point getY]
  }
}
set hi [[$top findInst u_group_hi] getBBox]
set lo [[$top findInst u_group_lo] getBBox]
set groups_west [expr {min([$hi xMin], [$lo xMin])}]
set groups_east [expr {max([$hi xMax], [$lo xMax])}]
set regions [list \
  "matcher band" [list $groups_west [$lo yMax] $groups_east [$hi yMin]] \
  "east column"  [list $groups_east [$core yMin] [$core xMax] $notch_y] \
  "west strip"   [list [$core xMin] [$core yMin] $groups_west [$core yMax]]]

foreach {name box} $regions {
  lassign $box x0 y0 x1 y1

  # Core area of the box, less any part of it in the notch
  set area [expr {max(0, min($x1, [$core xMax]) - max($x0, [$core xMin])) *
                  double(max(0, min($y1, [$core yMax]) - max($y0, [$core yMin])))}]
  set area [expr {$area - max(0, $x1 - max($x0, $notch_x)) * double(max(0, $y1 - max($y0, $notch_y)))}]
  set area [um2 $top $area 1]

  set used 0.0
  foreach inst [$top getInsts] {
    set master [$inst getMaster]
    if {[is_spacer $master] || [$master getName] eq "sch_input_group"} continue
    set bbox [$inst getBBox]
    set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
    set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
    if {$x < $x0 || $x >= $x1 || $y < $y0 || $y >= $y1} continue
    set used [expr {$used + [um2 $top [$master getWidth] [$master getHeight]]}]
  }
  if {$area <= 0} {
    report FAIL "region $name" "no core area"
    continue
  }
  set share [expr {100.0 * $used / $area}]
  set detail [format "%.1f%% (%.0f of %.0f um2)" $share $used $area]

  # The strip is 4 um wide for the port buffers and clamps. The band holds
  # the credit meters and the column the matcher and the rest of the top's
  # logic, each about a third of its rows (specification, section 14.8),
  # since the band's height is set by the wires that leave it.
  if {$name eq "west strip"} {
    report INFO "region $name" "$detail, sized by its width, not judged"
  } else {
    report [range_verdict $share 25.0 60.0] "region $name" "$detail, range 25 to 60%"
  }
}

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

# Signals route on M1 to M7 at the top and M1 to M6 in the group, whose grid
# and pins stop at M6. M8 and M9 carry power only.
foreach {block tech limit} [list $top [[ord::get_db] getTech] 7 $group [$group_db getTech] 6] {
  set name [$block getName]
  lassign [signal_layers $block $limit] routed high
  if {$routed == 0} {
    report FAIL "layers $name" "no signal net is routed"
  } else {
    report [expr {[llength $high] == 0 ? "PASS" : "FAIL"}] "layers $name" \
      "[llength $high] of $routed routed signal nets above [[$tech findRoutingLayer $limit] getName] [lrange $high 0 3]"
  }
  set supplies [supply_high $block]
  report INFO "layers $name supply" "supply nets on M8 and M9: [expr {[llength $supplies] ? [join $supplies] : "none"}]"
}

} message]} {
  report FAIL script "stopped: [string map {"\n" " "} $message]"
}

finish
