# ==============================================================================
# check_floorplan.tcl : floorplan and scan targets of a placed level
# ==============================================================================

# ------------------------------------------------------------------------------
# Reports and queries
# ------------------------------------------------------------------------------

set repo [file normalize [file join [file dirname [info script]] ..]]
set results {}

proc report {verdict item detail} {
  lappend ::results $verdict
  puts [format "%-5s %-22s %s" $verdict $item $detail]
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box_of {rect} {
  return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

proc finish {} {
  set failed [llength [lsearch -all $::results FAIL]]
  set open   [llength [lsearch -all $::results SKIP]]
  set total  [llength $::results]
  if {$failed > 0 || $total == 0} {
    puts "FLOORPLAN CHECK FAIL ($failed of $total items failed, $open not judged)"
    exit 1
  }
  puts "FLOORPLAN CHECK PASS ($total items, $open not judged)"
  exit 0
}

# Cells, taps and macros of a block in um2
proc contents_um2 {block} {
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

# Source of a net: {bterm BTERM}, {iterm ITERM} or {none {}}
proc net_source {net} {
  if {$net eq "NULL"} { return {none {}} }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [list bterm $bterm] }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [list iterm $iterm] }
  }
  return {none {}}
}

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { lappend inputs $iterm }
  }
  return $inputs
}

proc is_scan_flop {master} {
  return [expr {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"}]
}

proc is_clocked {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK" && [$mterm getIoType] eq "INPUT"} { return 1 }
  }
  return 0
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    lassign [net_source $net] kind object
    if {$kind eq "bterm"} { return [$object getName] }
    if {$kind eq "none"} { return "undriven" }
    set inst [$object getInst]
    set next ""
    foreach input [signal_inputs $inst] {
      if {[[$input getMTerm] getSigType] eq "CLOCK"} { set next $input }
    }
    if {$next eq ""} {
      set inputs [signal_inputs $inst]
      if {[llength $inputs] != 1} { return "logic [$inst getName]" }
      set next [lindex $inputs 0]
    }
    set net [$next getNet]
  }
  return "too deep"
}

proc power_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "POWER"} {
      return [expr {[$iterm getNet] eq "NULL" ? "open" : [[$iterm getNet] getName]}]
    }
  }
  return "none"
}

# Whether a net reaches a scan element backwards through one-input cells: 2
# for a group's scan output or a scan input port, 1 for a scan flop, else 0
proc reaches_scan {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    lassign [net_source $net] kind object
    if {$kind eq "bterm"} { return [expr {[string match scan_in* [$object getName]] ? 2 : 0}] }
    if {$kind eq "none"} { return 0 }
    set inst [$object getInst]
    set master [$inst getMaster]
    if {[is_scan_flop $master]} { return 1 }
    if {[$master isBlock]} { return [expr {[string match scan_out* [[$object getMTerm] getName]] ? 2 : 0}] }
    set inputs [signal_inputs $inst]
    if {[llength $inputs] != 1 || [is_clocked $master]} { return 0 }
    set net [[lindex $inputs 0] getNet]
  }
  return 0
}

# Walks a chain from its scan output back to its scan input. Returns a dict
# with status (stitched, unstitched or broken), head, detail and the elements
# in shift order, each {flop INST} or {block INST PIN_INDEX}.
proc trace_chain {bterm} {
  set elements {}
  set seen [dict create]
  set net [$bterm getNet]
  for {set step 0} {$step < 200000} {incr step} {
    lassign [net_source $net] kind object
    if {$kind eq "none"} {
      if {[llength $elements] == 0} {
        return [dict create status unstitched detail "no driver" elements {}]
      }
      set after [[lindex $elements 0 1] getName]
      return [dict create status broken detail "open before $after" elements $elements]
    }
    if {$kind eq "bterm"} {
      return [dict create status stitched head [$object getName] elements $elements detail ""]
    }
    set inst [$object getInst]
    set master [$inst getMaster]
    set name [$inst getName]
    if {[string match TIE* [$master getName]]} {
      if {[llength $elements] == 0} {
        return [dict create status unstitched detail "tied by $name" elements {}]
      }
      return [dict create status broken detail "tied by $name" elements $elements]
    }
    if {[dict exists $seen $name]} {
      return [dict create status broken detail "loop at $name" elements $elements]
    }
    dict set seen $name 1
    if {[$master isBlock]} {
      if {![regexp {^scan_out\[(\d+)\]$} [[$object getMTerm] getName] -> index]} {
        return [dict create status broken detail "leaves $name by [[$object getMTerm] getName]" \
          elements $elements]
      }
      set elements [linsert $elements 0 [list block $inst $index]]
      set net [[$inst findITerm "scan_in\[$index\]"] getNet]
      continue
    }
    if {[is_scan_flop $master]} {
      set elements [linsert $elements 0 [list flop $inst]]
      set net [[$inst findITerm SI] getNet]
      continue
    }
    if {[is_clocked $master]} {
      return [dict create status broken detail "passes non-scan flop $name" elements $elements]
    }
    set candidates [signal_inputs $inst]
    # A clamp on a group's chain also takes its enable from a register, which
    # is itself a scan flop, so a group's scan output wins over a flop.
    if {[llength $candidates] > 1} {
      set best 0
      set scan_inputs {}
      foreach input $candidates {
        set reach [reaches_scan [$input getNet]]
        if {$reach > $best} {
          set best $reach
          set scan_inputs [list $input]
        } elseif {$reach == $best && $reach > 0} {
          lappend scan_inputs $input
        }
      }
      set candidates $scan_inputs
    }
    if {[llength $candidates] != 1} {
      return [dict create status broken detail "no single scan input at $name" elements $elements]
    }
    set net [[lindex $candidates 0] getNet]
  }
  return [dict create status broken detail "longer than 200,000 steps" elements $elements]
}

# Edge of a master that holds most signal pins, after the orientation
proc pin_edge {inst} {
  set master [$inst getMaster]
  set width  [$master getWidth]
  set height [$master getHeight]
  set votes [dict create W 0 E 0 S 0 N 0]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
    foreach mpin [$mterm getMPins] {
      set box [$mpin getBBox]
      set distance [dict create W [$box xMin] E [expr {$width - [$box xMax]}] \
        S [$box yMin] N [expr {$height - [$box yMax]}]]
      set nearest [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
      dict incr votes $nearest
    }
  }
  set edge [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
  set vector [dict get {W {-1 0} E {1 0} S {0 -1} N {0 1}} $edge]
  lassign $vector x y
  switch [$inst getOrient] {
    R0     { set turned [list $x $y] }
    R90    { set turned [list [expr {-$y}] $x] }
    R180   { set turned [list [expr {-$x}] [expr {-$y}]] }
    R270   { set turned [list $y [expr {-$x}]] }
    MY     { set turned [list [expr {-$x}] $y] }
    MX     { set turned [list $x [expr {-$y}]] }
    MXR90  { set turned [list $y $x] }
    MYR90  { set turned [list [expr {-$y}] [expr {-$x}]] }
  }
  return [dict get {{-1 0} W {1 0} E {0 -1} S {0 1} N} $turned]
}

# Metal of a supply shape as {routing_level box}, vias layer by layer
proc supply_metal {shape} {
  if {![$shape isVia]} {
    return [list [list [[$shape getTechLayer] getRoutingLevel] [box_of $shape]]]
  }
  set via [$shape getTechVia]
  if {$via eq "NULL"} { set via [$shape getBlockVia] }
  lassign [$shape getViaXY] x y
  set metal {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {[$layer getType] ne "ROUTING"} continue
    lappend metal [list [$layer getRoutingLevel] \
      [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]]
  }
  return $metal
}

# Group pin behind a port, through up to three cells of either direction
proc group_pin_of {bterm} {
  set nets [list [$bterm getNet]]
  set seen [dict create]
  for {set depth 0} {$depth < 4} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq "sch_input_group"} { return $iterm }
      }
      foreach iterm [$net getITerms] {
        foreach other [[$iterm getInst] getITerms] {
          if {[[$other getMTerm] getSigType] in {SIGNAL CLOCK}} { lappend next [$other getNet] }
        }
      }
    }
    set nets $next
  }
  return NULL
}

# Any error ends the check as a failure.
if {[catch {

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

if {![info exists ::env(FLOORPLAN_ODB)] || ![file readable $::env(FLOORPLAN_ODB)]} {
  report FAIL database "FLOORPLAN_ODB is unset or unreadable"
  finish
}
read_db $::env(FLOORPLAN_ODB)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set level [$block getName]
set dbu   [$block getDbUnitsPerMicron]
puts "floorplan check of $level, $::env(FLOORPLAN_ODB)"
if {$level ni {guadalope_sch sch_input_group}} {
  report FAIL database "block $level is no level of the design"
  finish
}

# Flow settings of the level
set config [file join $repo flow $level config.mk]
set settings [dict create]
if {![file readable $config]} {
  report FAIL settings "$config is missing"
} else {
  set channel [open $config]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*export\s+(MIN_ROUTING_LAYER|MAX_ROUTING_LAYER|MACRO_ROWS_HALO_[XY])\s*[:?]?=\s*(\S+)\s*$} \
        $line -> key value]} {
      dict set settings $key $value
    }
  }
  close $channel
}
foreach key {MIN_ROUTING_LAYER MAX_ROUTING_LAYER MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y} {
  if {![dict exists $settings $key]} {
    report FAIL settings "$key not found in flow/$level/config.mk"
  }
}
set halo_x [expr {[dict exists $settings MACRO_ROWS_HALO_X] ? round([dict get $settings MACRO_ROWS_HALO_X] * $dbu) : 0}]
set halo_y [expr {[dict exists $settings MACRO_ROWS_HALO_Y] ? round([dict get $settings MACRO_ROWS_HALO_Y] * $dbu) : 0}]

set die  [$block getDieArea]
set die_box [box_of $die]
lassign $die_box die_x0 die_y0 die_x1 die_y1

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# The notch corner is the one outline vertex inside the bounding box. The
# group is a plain rectangle.
set points [[$block getDieAreaPolygon] getPoints]
set vertices {}
set corners {}
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  set x [$point getX]
  set y [$point getY]
  lappend vertices [list $x $y]
  if {$x > $die_x0 && $x < $die_x1 && $y > $die_y0 && $y < $die_y1} {
    lappend corners [list $x $y]
  }
}
set corners [lsort -unique $corners]
set notch {}
if {$level eq "guadalope_sch"} {
  set width  [microns [expr {$die_x1 - $die_x0}]]
  set height [microns [expr {$die_y1 - $die_y0}]]
  if {[llength $corners] != 1} {
    report FAIL outline "[llength $corners] inner corners, an L has one"
  } else {
    lassign [lindex $corners 0] notch_x notch_y
    set notch [list $notch_x $notch_y $die_x1 $die_y1]
    set notch_width  [microns [expr {$die_x1 - $notch_x}]]
    set notch_height [microns [expr {$die_y1 - $notch_y}]]
    set aspect [expr {$width / $height}]

    # About 1.2:1 is read as 1.1 to 1.3. The notch may miss a third of the
    # width and two fifths of the height by 1 um of row and track snapping.
    set northeast [expr {[list $die_x1 $notch_y] in $vertices && [list $notch_x $die_y1] in $vertices}]
    set ok [expr {$northeast && $aspect >= 1.1 && $aspect <= 1.3 &&
                  abs($notch_width - $width / 3.0) <= 1.0 &&
                  abs($notch_height - 2.0 * $height / 5.0) <= 1.0}]
    report [expr {$ok ? "PASS" : "FAIL"}] outline [format \
      "box %.2f x %.2f um (%.3f:1), %s notch %.2f x %.2f um against %.2f x %.2f" \
      $width $height $aspect [expr {$northeast ? "northeast" : "misplaced"}] $notch_width $notch_height \
      [expr {$width / 3.0}] [expr {2.0 * $height / 5.0}]]
  }
} elseif {[llength $corners] != 0} {
  report FAIL outline "the group outline has [llength $corners] inner corners"
}

# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------

# Core area from the core polygon, which leaves out the notch
set points [[$block getCoreAreaPolygon] getPoints]
set twice 0.0
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  set next [$points get [expr {($index + 1) % [$points size]}]]
  set twice [expr {$twice + double([$point getX]) * [$next getY] - double([$next getX]) * [$point getY]}]
}
set core_um2 [expr {abs($twice) / 2.0 / $dbu / $dbu}]

# The group is judged on its own core. Its upper bound is the 69% that sizes
# it. The block's height is rounded up to whole 4.32 um steps, up to 6% of its
# 66.96 um core, and the placed database holds no hold buffers yet (five on
# each of 852 macro inputs at 0.073 um2, about 311 um2 or three points), so
# the lower bound is 60%.
if {$level eq "sch_input_group"} {
  set used [contents_um2 $block]
  set share [expr {100.0 * $used / $core_um2}]
  report [expr {$share >= 60.0 && $share <= 69.0 ? "PASS" : "FAIL"}] utilization \
    [format "%.1f%% (%.0f of %.0f um2), range 60 to 69%%" $share $used $core_um2]
}

# The top is judged flat over the L: its own cells and rate table, and each
# group block's contents in place of its footprint. With both groups at 55%
# and the planned band the L comes to 46%, so 45 to 55% is applied.
if {$level eq "guadalope_sch"} {
  set groups {}
  set own 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master getName] eq "sch_input_group"} {
      lappend groups $area
    } else {
      set own [expr {$own + $area}]
    }
  }
  # FLOORPLAN_GROUP_ODB names the placed group that the top holds twice
  set group_odb [expr {[info exists ::env(FLOORPLAN_GROUP_ODB)] ? $::env(FLOORPLAN_GROUP_ODB) : ""}]
  if {$group_odb eq "" || ![file readable $group_odb]} {
    report FAIL utilization "the placed group database (FLOORPLAN_GROUP_ODB) is missing"
  } elseif {[llength $groups] != 2} {
    report FAIL utilization "[llength $groups] sch_input_group blocks, two expected"
  } else {
    set group_db [odb::dbDatabase_create]
    odb::read_db $group_db $group_odb
    set group_block [[$group_db getChip] getBlock]
    set group_used [contents_um2 $group_block]
    set used  [expr {$own + 2 * $group_used}]
    set group_die [expr {double([[$group_block getDieArea] dx]) * [[$group_block getDieArea] dy] / $dbu / $dbu}]
    if {abs($group_die - [lindex $groups 0]) > 0.01} {
      report FAIL utilization [format "the group database is %.0f um2, its block in the top %.0f um2" \
        $group_die [lindex $groups 0]]
    }
    set share [expr {100.0 * $used / $core_um2}]
    report [expr {$share >= 45.0 && $share <= 55.0 ? "PASS" : "FAIL"}] utilization \
      [format "%.1f%% over the L (%.0f of %.0f um2), range 45 to 55%%" $share $used $core_um2]
    set rows_um2 [expr {$core_um2 - [lindex $groups 0] - [lindex $groups 1]}]
    puts [format "INFO  %-22s %.1f%% of the top's own rows (%.0f of %.0f um2)" utilization \
      [expr {100.0 * $own / $rows_um2}] $own $rows_um2]
  }
}

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst } else { lappend cells $inst }
}

if {$level eq "guadalope_sch" && [llength $notch] == 4} {
  set inside {}
  foreach inst [concat $macros $cells] {
    if {[overlaps [box_of [$inst getBBox]] $notch]} { lappend inside [$inst getName] }
  }
  set rows_in_notch {}
  foreach row [$block getRows] {
    if {[overlaps [box_of [$row getBBox]] $notch]} { lappend rows_in_notch [$row getName] }
  }
  report [expr {[llength $inside] + [llength $rows_in_notch] == 0 ? "PASS" : "FAIL"}] "keep-out notch" \
    "[llength $inside] instances and [llength $rows_in_notch] rows in the notch\
     [lrange $inside 0 2] [lrange $rows_in_notch 0 2]"
}

# Top supply metal on M1 to M6 stays 0.4 um clear of each group outline, so
# that none meets the block's own grid. Only the M6 foot of an M6 to M7 via may
# enter, where it lands on the block's M6 pin of the same net.
if {$level eq "guadalope_sch"} {
  set clearance [expr {round(0.4 * $dbu)}]
  set rings {}
  set landings {}
  foreach name {u_group_lo u_group_hi} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    lassign [box_of [$inst getBBox]] x0 y0 x1 y1
    lappend rings $name [list [expr {$x0 - $clearance}] [expr {$y0 - $clearance}] \
      [expr {$x1 + $clearance}] [expr {$y1 + $clearance}]]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer box
        if {[$layer getRoutingLevel] == 6} { lappend landings [list [[$iterm getNet] getName] [box_of $box]] }
      }
    }
  }

  set intrusions {}
  set landed 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach wire [$net getSWires] {
      foreach shape [$wire getWires] {
        set near {}
        foreach {name ring} $rings {
          if {[overlaps [box_of $shape] $ring]} { lappend near $name $ring }
        }
        if {![llength $near]} continue
        set via_foot 0
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} { set via [$shape getBlockVia] }
          set via_foot [expr {[[$via getBottomLayer] getRoutingLevel] == 6 && [[$via getTopLayer] getRoutingLevel] == 7}]
        }
        foreach metal [supply_metal $shape] {
          lassign $metal routing_level box
          if {$routing_level < 1 || $routing_level > 6} continue
          foreach {name ring} $near {
            if {![overlaps $box $ring]} continue
            set on_pin 0
            if {$via_foot && $routing_level == 6} {
              lassign $box bx0 by0 bx1 by1
              foreach landing $landings {
                lassign $landing pin_net pin_box
                lassign $pin_box px0 py0 px1 py1
                if {$pin_net eq [$net getName] && $bx0 >= $px0 && $by0 >= $py0 && $bx1 <= $px1 && $by1 <= $py1} {
                  set on_pin 1
                  break
                }
              }
            }
            if {$on_pin} {
              incr landed
            } else {
              lassign $box bx0 by0 bx1 by1
              lappend intrusions [format "%s M%d (%.3f %.3f %.3f %.3f) at %s" [$net getName] $routing_level \
                [microns $bx0] [microns $by0] [microns $bx1] [microns $by1] $name]
            }
          }
        }
      }
    }
  }
  report [expr {[llength $rings] == 4 && [llength $intrusions] == 0 ? "PASS" : "FAIL"}] "keep-out supply" \
    "[llength $intrusions] top supply shapes on M1 to M6 within 0.4 um of a group, $landed via feet on\
     the groups' own M6 pins [lrange $intrusions 0 2]"
}

# Halos are the flow's row cut-back around each macro. Global placement does
# not keep to rows, so cells are judged only once the placement is legal, and
# before that the rows show where legalization can put them.
if {[dict exists $settings MACRO_ROWS_HALO_X] && [dict exists $settings MACRO_ROWS_HALO_Y]} {
  set halos {}
  foreach inst $macros {
    lassign [box_of [$inst getBBox]] x0 y0 x1 y1
    lappend halos [list [expr {$x0 - $halo_x}] [expr {$y0 - $halo_y}] [expr {$x1 + $halo_x}] [expr {$y1 + $halo_y}]]
  }
  set size [format "%.2f x %.2f um" [microns $halo_x] [microns $halo_y]]

  set rows_inside 0
  foreach row [$block getRows] {
    set box [box_of [$row getBBox]]
    foreach halo $halos {
      if {[overlaps $box $halo]} { incr rows_inside; break }
    }
  }
  report [expr {$rows_inside == 0 ? "PASS" : "FAIL"}] "keep-out halo rows" \
    "$rows_inside rows reach into the $size halos of [llength $macros] macros"

  set intruders {}
  foreach inst $cells {
    set box [box_of [$inst getBBox]]
    foreach halo $halos {
      if {[overlaps $box $halo]} { lappend intruders [$inst getName]; break }
    }
  }
  if {[catch {check_placement}]} {
    report SKIP "keep-out halo cells" \
      "placement not legal yet, [llength $intruders] cells now within the halos"
  } else {
    report [expr {[llength $intruders] == 0 ? "PASS" : "FAIL"}] "keep-out halo cells" \
      "[llength $intruders] cells within the $size halos [lrange $intruders 0 4]"
  }
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set core_box [box_of [$block getCoreArea]]
set macro_boxes {}
foreach inst $macros { lappend macro_boxes [$inst getName] [box_of [$inst getBBox]] }

# Every RAM's pin edge must face room for its hold buffers. Five buffers on
# each input at 0.073 um2, at half density along the pin edge, give the depth
# that must stay inside the core and clear of other macros. The kit's LEFs mark
# the RAM clocks as signals, so clock pins are left out by name.
foreach inst $macros {
  set master [$inst getMaster]
  if {[$master getName] eq "sch_input_group"} continue
  set inputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] ne "INPUT" || [string match -nocase *clk [$mterm getName]]} continue
    if {[$mterm getSigType] eq "SIGNAL"} { incr inputs }
  }
  set edge [pin_edge $inst]
  lassign [box_of [$inst getBBox]] x0 y0 x1 y1
  set length [expr {$edge in {W E} ? $y1 - $y0 : $x1 - $x0}]
  set depth [expr {round($inputs * 5 * 0.073 / 0.5 / [microns $length] * $dbu)}]
  switch $edge {
    W { set room [list [expr {$x0 - $depth}] $y0 $x0 $y1] }
    E { set room [list $x1 $y0 [expr {$x1 + $depth}] $y1] }
    S { set room [list $x0 [expr {$y0 - $depth}] $x1 $y0] }
    N { set room [list $x0 $y1 $x1 [expr {$y1 + $depth}]] }
  }
  set problems {}
  lassign $room rx0 ry0 rx1 ry1
  lassign $core_box cx0 cy0 cx1 cy1
  if {($edge eq "W" && $rx0 < $cx0) || ($edge eq "E" && $rx1 > $cx1) ||
      ($edge eq "S" && $ry0 < $cy0) || ($edge eq "N" && $ry1 > $cy1)} {
    lappend problems "pins face the core edge"
  }
  foreach {other box} $macro_boxes {
    if {$other ne [$inst getName] && [overlaps $room $box]} { lappend problems "room overlaps $other" }
  }

  # Group macros sit along the group's north edge, logic to the south
  if {$level eq "sch_input_group" && abs($y1 - $cy1) > $halo_y} {
    lappend problems "not on the north edge"
  }
  report [expr {[llength $problems] ? "FAIL" : "PASS"}] "macro [$master getName]" \
    [format "%s %s, pins %s, %.1f um hold room %s" [$inst getName] [$inst getOrient] $edge \
      [microns $depth] [join $problems {, }]]
}

if {$level eq "sch_input_group"} {
  set count [llength [lsearch -all -glob [lmap inst $macros {[$inst getMaster] getName}] fakeregfile_64x64]]
  set orients [lsort -unique [lmap inst $macros {$inst getOrient}]]
  report [expr {$count == 6 ? "PASS" : "FAIL"}] "macro count" "$count fakeregfile_64x64, orientations $orients"
}

# The rate table takes the southeast corner of the east column
if {$level eq "guadalope_sch"} {
  lassign $core_box cx0 cy0 cx1 cy1
  foreach inst $macros {
    if {[[$inst getMaster] getName] ne "fakeram7_128x64"} continue
    lassign [box_of [$inst getBBox]] x0 y0 x1 y1
    set ok [expr {abs($x1 - $cx1) <= $halo_x && abs($y0 - $cy0) <= $halo_y}]
    report [expr {$ok ? "PASS" : "FAIL"}] "macro rate table" [format "%s at (%.2f, %.2f) to (%.2f, %.2f)%s" \
      [$inst getName] [microns $x0] [microns $y0] [microns $x1] [microns $y1] [expr {$ok ? "" : ", not in the southeast corner"}]]
  }
}

# The groups stand in the west leg, u_group_hi R0 at the north edge and
# u_group_lo mirrored (MX) at the south edge, each east of the 4.32 um west
# strip and west of the notch's core edge. Place snapping may move a block by
# less than a site or the pitch of its pins' tracks.
if {$level eq "guadalope_sch"} {
  set points [[$block getCoreAreaPolygon] getPoints]
  set core_notch_x $die_x1
  for {set index 0} {$index < [$points size]} {incr index} {
    set point [$points get $index]
    lassign $core_box cx0 cy0 cx1 cy1
    if {[$point getX] > $cx0 && [$point getX] < $cx1 && [$point getY] > $cy0 && [$point getY] < $cy1} {
      set core_notch_x [$point getX]
      set core_notch_y [$point getY]
    }
  }
  set site [expr {[llength [$block getRows]] ? [[[lindex [$block getRows] 0] getSite] getWidth] : 0}]
  set strip [expr {round(4.32 * $dbu)}]

  # place_macro puts every pin of a block on a track of its layer, so the
  # snap can reach the common multiple of those layers' pitches (0.144 um
  # for pins on M3 and M5).
  set snap $site
  set group_inst [$block findInst u_group_hi]
  if {$group_inst ne "NULL"} {
    set pitches {}
    foreach mterm [[$group_inst getMaster] getMTerms] {
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
      foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
          set layer [$shape getTechLayer]
          if {$layer ne "NULL" && [$layer getDirection] eq "VERTICAL"} { dict set pitches [$layer getPitchX] 1 }
        }
      }
    }
    set common 1
    foreach pitch [dict keys $pitches] {
      set a $common
      set b $pitch
      while {$b} { lassign [list $b [expr {$a % $b}]] a b }
      set common [expr {$common / $a * $pitch}]
    }
    set snap [expr {max($site, $common)}]
  }

  foreach {name orient} {u_group_hi R0 u_group_lo MX} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      report FAIL "macro $name" "not found"
      continue
    }
    lassign [box_of [$inst getBBox]] x0 y0 x1 y1
    lassign $core_box cx0 cy0 cx1 cy1
    set problems {}
    if {[$inst getOrient] ne $orient} { lappend problems "orientation [$inst getOrient], $orient expected" }
    if {$name eq "u_group_hi" && abs($y1 - $cy1) > $halo_y} { lappend problems "not on the north edge" }
    if {$name eq "u_group_lo" && abs($y0 - $cy0) > $halo_y} { lappend problems "not on the south edge" }
    if {abs($x0 - $cx0 - $strip) > $snap} {
      lappend problems [format "west strip %.3f um" [microns [expr {$x0 - $cx0}]]]
    }
    if {$x1 > $core_notch_x} { lappend problems "reaches past the notch's core edge" }
    report [expr {[llength $problems] ? "FAIL" : "PASS"}] "macro $name" \
      [format "%s at (%.2f, %.2f) %s" [$inst getOrient] [microns $x0] [microns $y0] [join $problems {, }]]
  }

  # Every group signal but the ingress channels leaves the band through its
  # east mouth, between u_group_lo and the lower of u_group_hi and the notch's
  # core edge. M2, M4 and M6 give 35 wires per um there after the router's
  # derating (run 13's congestion report: 20 in a 0.57 um cell).
  set low  [$block findInst u_group_lo]
  set high [$block findInst u_group_hi]
  if {$low ne "NULL" && $high ne "NULL" && [info exists core_notch_y]} {
    set crossing 0
    foreach inst [list $low $high] {
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {SIGNAL CLOCK} && ![string match ing_* [$mterm getName]]} { incr crossing }
      }
    }
    set band [microns [expr {min([[$high getBBox] yMin], $core_notch_y) - [[$low getBBox] yMax]}]]
    set needed [expr {$crossing / 35.0}]
    report [expr {$band >= $needed ? "PASS" : "FAIL"}] band \
      [format "%.2f um of band mouth, %d group pins need %.1f um" $band $crossing $needed]
  } elseif {$low ne "NULL" && $high ne "NULL"} {
    report FAIL band "no inner corner of the notch in the core outline"
  }
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

set tolerance [expr {round(0.01 * $dbu)}]
set groups_east $die_x0
set low_east $die_x0
set band_bottom $die_y0
set band_top $die_y1
foreach inst $macros {
  if {[[$inst getMaster] getName] ne "sch_input_group"} continue
  set box [$inst getBBox]
  set groups_east [expr {max($groups_east, [$box xMax])}]
  if {[$inst getName] eq "u_group_lo"} {
    set low_east [$box xMax]
    set band_bottom [$box yMax]
  }
  if {[$inst getName] eq "u_group_hi"} { set band_top [$box yMin] }
}
set ram_west $die_x1
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "fakeram7_128x64"} { set ram_west [expr {min($ram_west, [[$inst getBBox] xMin])}] }
}

# Channel of every ingress bit, from each bus's width over sixteen channels
set bus_width [dict create]
foreach bterm [$block getBTerms] {
  if {[regexp {^(ing_\w+?)\[\d+\]$} [$bterm getName] -> bus]} { dict incr bus_width $bus }
}
set channels [expr {$level eq "guadalope_sch" ? 16 : 8}]

# Ingress ports stand level with the group pin that they feed, and two M4
# tracks from each other. Level is read as within two tracks.
set track_step 0
set grid [$block findTrackGrid [$tech findLayer M4]]
if {$grid ne "NULL" && [$grid getNumGridPatternsY] > 0} {
  lassign [$grid getGridPatternY 0] track_origin track_count track_step
}
set crowded [dict create]
if {$level eq "guadalope_sch"} {
  set west_pins {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match ing_* $name] || [string match ing_slot* $name]} continue
    set bpins [$bterm getBPins]
    if {![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} continue
    lassign [box_of [[lindex $bpins 0] getBBox]] x0 y0 x1 y1
    if {$x0 <= $die_x0 + $tolerance} { lappend west_pins [list [expr {($y0 + $y1) / 2}] $name] }
  }
  set west_pins [lsort -integer -index 0 $west_pins]
  for {set index 1} {$index < [llength $west_pins]} {incr index} {
    lassign [lindex $west_pins [expr {$index - 1}]] below below_name
    lassign [lindex $west_pins $index] above above_name
    if {$above - $below < 2 * $track_step} {
      dict set crowded $below_name 1
      dict set crowded $above_name 1
    }
  }
}

# Rules as {name regexp edge extras}. A port takes the first rule that
# matches it, and in the top every signal port must match one.
if {$level eq "guadalope_sch"} {
  set rules {
    {"ing_ 0 to 7"    {^ing_}                         west  {channel_low level}}
    {"ing_ 8 to 15"   {^ing_}                         west  {channel_high level}}
    {"ing_slot"       {^ing_slot}                     west  band}
    {"scan_ 4 to 7"   {^scan_(in|out)\[[4-7]\]$}     west  band}
    {"test controls"  {^(test_mode|scan_en)$}         west  band}
    {"scan_ 0 to 3"   {^scan_(in|out)\[[0-3]\]$}     south east_of_low}
    {"xbar_"          {^xbar_}                        south {east_of_groups west_of_ram}}
    {"reg_"           {^reg_}                         notch {}}
    {"core_clk/rst"   {^core_(clk|rst_n)$}            south east_of_low}
  }
} else {
  set rules {
    {"ing_"           {^ing_}                         west  {}}
    {"top_"           {^top_}                         south {}}
    {"grp_"           {^grp_}                         south {}}
  }
}

set extra_words [dict create level "level with their group pins" band "in the band" \
  east_of_low "east of u_group_lo" east_of_groups "east of the groups" west_of_ram "west of the rate table"]
set claimed [dict create]
set south_x [dict create]
foreach rule $rules {
  lassign $rule label pattern edge extras
  set total 0
  set wrong {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[dict exists $claimed $name] || ![regexp $pattern $name] || [$bterm getSigType] in {POWER GROUND}} continue
    set group ""
    if {[lsearch -glob $extras channel_*] >= 0} {
      if {![regexp {^(ing_\w+?)\[(\d+)\]$} $name -> bus bit] || $bus eq "ing_slot"} continue
      set channel [expr {$bit / ([dict get $bus_width $bus] / $channels)}]
      if {("channel_low" in $extras) != ($channel < 8)} continue
      set group [expr {$channel < 8 ? "u_group_lo" : "u_group_hi"}]
    }
    dict set claimed $name 1
    incr total
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
      lappend wrong "$name (unplaced)"
      continue
    }
    lassign [box_of [[lindex $bpins 0] getBBox]] x0 y0 x1 y1
    switch $edge {
      west  { set ok [expr {$x0 <= $die_x0 + $tolerance}] }
      south { set ok [expr {$y0 <= $die_y0 + $tolerance}] }
      notch {
        set ok [expr {[llength $notch] == 4 && abs($y1 - [lindex $notch 1]) <= $tolerance &&
                      $x0 >= [lindex $notch 0] - $tolerance}]
      }
    }
    if {$edge eq "south"} { dict lappend south_x $label [expr {($x0 + $x1) / 2}] }
    set centre [expr {($y0 + $y1) / 2}]
    set problem ""
    if {"band" in $extras && ($y0 < $band_bottom || $y1 > $band_top)} { set problem "outside the band" }
    if {"east_of_low" in $extras && $x0 < $low_east} { set problem "west of u_group_lo's east edge" }
    if {"east_of_groups" in $extras && $x0 < $groups_east} { set problem "west of the groups' east edge" }
    if {"west_of_ram" in $extras && $x1 > $ram_west} { set problem "under the rate table" }
    if {"level" in $extras} {
      set iterm [group_pin_of $bterm]
      if {$iterm eq "NULL"} {
        set problem "reaches no group pin"
      } elseif {[[$iterm getInst] getName] ne $group} {
        set problem "feeds [[$iterm getInst] getName]"
      } else {
        lassign [$iterm getAvgXY] found pin_x pin_y
        if {$track_step == 0 || abs($centre - $pin_y) > 2 * $track_step} {
          set problem [format "%.3f um from %s/%s" [microns [expr {$centre - $pin_y}]] $group \
            [[$iterm getMTerm] getName]]
        } elseif {[dict exists $crowded $name]} {
          set problem "less than two tracks from a neighbour"
        }
      }
    }
    if {!$ok} {
      lappend wrong $name
    } elseif {$problem ne ""} {
      lappend wrong "$name ($problem)"
    }
  }
  set where [expr {$edge eq "notch" ? "notch south edge" : "$edge edge"}]
  foreach extra $extras {
    if {[dict exists $extra_words $extra]} { append where ", " [dict get $extra_words $extra] }
  }
  if {$total == 0} {
    report FAIL "pins $label" "no port matches $pattern"
  } else {
    report [expr {[llength $wrong] == 0 ? "PASS" : "FAIL"}] "pins $label" \
      "[expr {$total - [llength $wrong]}] of $total on the $where [lrange $wrong 0 3]"
  }
}

if {$level eq "guadalope_sch"} {
  # South edge from the elbow eastward: clock and reset, chains 0 to 3, then
  # the crossbar
  set order {"core_clk/rst" "scan_ 0 to 3" "xbar_"}
  set problems {}
  for {set index 1} {$index < [llength $order]} {incr index} {
    set west_label [lindex $order [expr {$index - 1}]]
    set east_label [lindex $order $index]
    if {![dict exists $south_x $west_label] || ![dict exists $south_x $east_label]} {
      lappend problems "$west_label or $east_label missing"
      continue
    }
    set west_end [tcl::mathfunc::max {*}[dict get $south_x $west_label]]
    set east_start [tcl::mathfunc::min {*}[dict get $south_x $east_label]]
    if {$west_end >= $east_start} { lappend problems "$west_label reaches east of $east_label" }
  }
  report [expr {[llength $problems] ? "FAIL" : "PASS"}] "pins south order" \
    "[join $order {, }] from west to east [join $problems {, }]"

  set others {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [dict exists $claimed [$bterm getName]]} continue
    lappend others [$bterm getName]
  }
  report [expr {[llength $others] ? "FAIL" : "PASS"}] "pins other" \
    "[llength $others] signal ports under no interface rule [lrange $others 0 3]"
}

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

# Signals route on M1 to M7. M8 and M9 carry power only.
set top_signal 7
foreach key {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {![dict exists $settings $key]} continue
  set layer [$tech findLayer [dict get $settings $key]]
  if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
    report FAIL "layers setting" "$key [dict get $settings $key] is no routing layer"
    continue
  }
  set routing_level [$layer getRoutingLevel]
  report [expr {$routing_level >= 1 && $routing_level <= $top_signal ? "PASS" : "FAIL"}] \
    "layers setting" "$key = [dict get $settings $key] in flow/$level/config.mk"
}

set highest [$tech findRoutingLayer [$block getMaxRoutingLayer]]
set highest_name [expr {$highest eq "NULL" ? "unset" : [$highest getName]}]
report [expr {$highest ne "NULL" && [$block getMaxRoutingLayer] <= $top_signal ? "PASS" : "FAIL"}] \
  "layers database" "highest signal routing layer $highest_name"

set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_signal} { lappend high_pins [$bterm getName] }
    }
  }
}
report [expr {[llength $high_pins] == 0 ? "PASS" : "FAIL"}] "layers pins" \
  "[llength $high_pins] signal pins above M7 [lrange $high_pins 0 3]"

# The decoder gives the layer of every path and the layer after every via.
set routed 0
set high_nets {}
set decoder [odb::dbWireDecoder]
set layer_ops [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
  $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr routed
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op ni $layer_ops} continue
    if {[[$decoder getLayer] getRoutingLevel] > $top_signal} {
      lappend high_nets [$net getName]
      break
    }
  }
}
if {$routed == 0} {
  report SKIP "layers wires" "no signal net is routed yet"
} else {
  report [expr {[llength $high_nets] == 0 ? "PASS" : "FAIL"}] "layers wires" \
    "[llength $high_nets] of $routed routed signal nets above M7 [lrange $high_nets 0 3]"
}

# ------------------------------------------------------------------------------
# Power domains
# ------------------------------------------------------------------------------

# PD_HI is u_group_hi on VDD_SW. Every other instance is on VDD.
if {$level eq "guadalope_sch"} {
  set wrong {}
  set checked 0
  foreach inst $cells {
    set net [power_net $inst]
    if {$net eq "none"} continue
    incr checked
    if {$net ne "VDD"} { lappend wrong "[$inst getName] on $net" }
  }
  foreach inst $macros {
    set net [power_net $inst]
    set expected [expr {[$inst getName] eq "u_group_hi" ? "VDD_SW" : "VDD"}]
    incr checked
    if {$net ne $expected} { lappend wrong "[$inst getName] on $net" }
  }
  report [expr {[llength $wrong] == 0 ? "PASS" : "FAIL"}] domains \
    "[expr {$checked - [llength $wrong]}] of $checked instances on their domain's supply [lrange $wrong 0 3]"
}

# ------------------------------------------------------------------------------
# Power sources
# ------------------------------------------------------------------------------

# The drop analysis of the sign-off is fed at the points that the flow's own
# generator writes from this database's bump map, and the committed list must
# be that output.
if {$level eq "guadalope_sch"} {
  set committed [file join $repo signoff guadalope_sch.sources.toml]
  set generator [file join $repo flow guadalope_sch power_sources.tcl]
  close [file tempfile generated .toml]
  set ::env(TOP_DB) [file normalize $::env(FLOORPLAN_ODB)]
  set ::env(TOP_SOURCES) $generated
  if {![file readable $committed]} {
    report FAIL "power sources" "signoff/guadalope_sch.sources.toml is missing"
  } elseif {[catch {exec timeout 300 openroad -no_init -no_splash -exit -threads 1 $generator 2>@1} output]} {
    report FAIL "power sources" "the generator failed: [lindex [split [string trim $output] \n] end]"
  } else {
    set channel [open $committed]
    set expected [split [read $channel] "\n"]
    close $channel
    set channel [open $generated]
    set written [split [read $channel] "\n"]
    close $channel
    set differ {}
    for {set index 0} {$index < max([llength $expected], [llength $written])} {incr index} {
      if {[lindex $expected $index] ne [lindex $written $index]} { lappend differ [expr {$index + 1}] }
    }
    set points [llength [lsearch -all -regexp $written {^\s*\["M}]]
    report [expr {[llength $differ] == 0 && $points > 0 ? "PASS" : "FAIL"}] "power sources" \
      "[llength $differ] lines of signoff/guadalope_sch.sources.toml differ from the $points points generated\
       [lrange $differ 0 3]"
  }
  file delete $generated
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# Expected chains as {clock domain block}. Chains 4 to 7 run inside the group
# blocks, whose own check traces them flop by flop.
if {$level eq "guadalope_sch"} {
  set plan {
    0 {core_clk VDD {}}
    1 {core_clk VDD {}}
    2 {core_clk VDD {}}
    3 {reg_clk  VDD {}}
    4 {core_clk VDD u_group_lo}
    5 {core_clk VDD u_group_lo}
    6 {core_clk VDD_SW u_group_hi}
    7 {core_clk VDD_SW u_group_hi}
  }
} else {
  set plan {
    0 {core_clk VDD {}}
    1 {core_clk VDD {}}
  }
}

set scan_flops 0
foreach inst $cells {
  if {[is_scan_flop [$inst getMaster]]} { incr scan_flops }
}

set traces [dict create]
set unstitched 0
set own_chains 0
dict for {chain expected} $plan {
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  if {$bterm eq "NULL"} {
    dict set traces $chain [dict create status broken detail "no port scan_out\[$chain\]" elements {}]
  } else {
    dict set traces $chain [trace_chain $bterm]
  }
  if {[lindex $expected 2] eq ""} {
    incr own_chains
    if {[dict get $traces $chain status] eq "unstitched"} { incr unstitched }
  }
}

# The flow stitches the level's own chains at placement. On an earlier stage,
# given FLOORPLAN_PRE_SCAN=1, all chains are left unjudged while none of the
# level's own is stitched, because the groups' chains reach their blocks from
# the floorplan on. Without it, unstitched chains fail.
if {$unstitched == $own_chains} {
  if {[info exists ::env(FLOORPLAN_PRE_SCAN)] && $::env(FLOORPLAN_PRE_SCAN) eq "1"} {
    report SKIP chains "stitched at placement, not judged before it ($scan_flops scan flops)"
  } else {
    report FAIL chains "not stitched yet ($scan_flops scan flops)"
  }
} else {
  set chained [dict create]
  set group_pins [dict create]
  dict for {chain expected} $plan {
    lassign $expected clock domain group
    set trace [dict get $traces $chain]
    if {[dict get $trace status] ne "stitched"} {
      report FAIL "chain $chain" "[dict get $trace status]: [dict get $trace detail]"
      continue
    }
    set problems {}
    if {[dict get $trace head] ne "scan_in\[$chain\]"} {
      lappend problems "starts at [dict get $trace head]"
    }
    set clocks {}
    set domains {}
    set blocks {}
    set flops 0
    set elements [dict get $trace elements]
    for {set index 0} {$index < [llength $elements]} {incr index} {
      lassign [lindex $elements $index] kind inst pin
      set name [$inst getName]
      lappend domains [power_net $inst]
      if {$kind eq "block"} {
        lappend blocks "$name/scan_in\[$pin\]"
        lappend clocks [clock_source [$inst findITerm core_clk]]
        dict lappend group_pins $name $pin
        continue
      }
      incr flops
      dict set chained $name 1
      lappend clocks [clock_source [$inst findITerm CLK]]

      # A synchronizer's first stage may only feed its own second stage
      if {[regexp {^(.*sync[./])first} $name -> prefix]} {
        set next [lindex $elements [expr {$index + 1}] 1]
        if {$next eq "" || ![string match "$prefix*" [$next getName]]} {
          lappend problems "synchronizer first stage $name ends a link"
        }
      }
    }
    set clocks  [lsort -unique $clocks]
    set domains [lsort -unique $domains]
    if {$clocks ne [list $clock]} { lappend problems "clocks $clocks, $clock expected" }
    if {$domains ne [list $domain]} { lappend problems "supplies $domains, $domain expected" }
    if {$group eq "" && [llength $blocks]} { lappend problems "passes $blocks" }
    if {$group ne "" && ($flops > 0 || [llength $blocks] != 1 || ![string match "$group/*" [lindex $blocks 0]])} {
      lappend problems "$flops top flops and blocks {$blocks}, $group alone expected"
    }
    if {$group eq "" && $flops == 0} { lappend problems "holds no flop" }
    set what [expr {$group eq "" ? "$flops flops" : [join $blocks]}]
    report [expr {[llength $problems] ? "FAIL" : "PASS"}] "chain $chain" \
      "$what, clock [join $clocks], supply [join $domains] [join $problems {, }]"
  }

  # Each group scan pin carries one chain
  dict for {name pins} $group_pins {
    if {[llength [lsort -unique $pins]] != [llength $pins]} {
      report FAIL "chain $name" "scan pins $pins used twice"
    }
  }

  set outside [expr {$scan_flops - [dict size $chained]}]
  report [expr {$outside == 0 && $scan_flops > 0 ? "PASS" : "FAIL"}] "chain coverage" \
    "[dict size $chained] of $scan_flops scan flops on a chain"
}

} message]} {
  report FAIL script "stopped: $message"
}

finish
