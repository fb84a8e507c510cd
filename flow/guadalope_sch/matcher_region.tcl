# ==============================================================================
# matcher_region.tcl : placement regions of the matcher and credit meters
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }

# ------------------------------------------------------------------------------
# Size
# ------------------------------------------------------------------------------

# The matcher's cells fill the region to 55%. The global placer adds about 13%
# to their area for pin density and spreads every region to the one -density
# it is given, so PLACE_DENSITY must stay above the fill it sees (GPL-0302).
set matcher_fill 0.55
if {$::env(PLACE_DENSITY) < 1.13 * $matcher_fill} {
  utl::error FLW 920 "PLACE_DENSITY $::env(PLACE_DENSITY) is below the matcher region's fill of $matcher_fill"
}

set matcher_cells {}
set matcher_area  0.0
foreach inst [$block getInsts] {
  if {![string match u_matcher/* [$inst getName]]} { continue }
  lappend matcher_cells $inst
  set box [$inst getBBox]
  set matcher_area [expr {$matcher_area + [microns [$box getDX]] * [microns [$box getDY]]}]
}
if {[llength $matcher_cells] == 0} {
  utl::error FLW 921 "no cell of u_matcher found"
}

# ------------------------------------------------------------------------------
# Shape
# ------------------------------------------------------------------------------

# The region is a square in the east column against the band's east end, level
# with the band as far as the notch allows. The groups' match and request pins
# lie on their band edges near that end. A square on free rows alone keeps the
# placer's view of its area exact, because the placer takes a region's bounding
# box as its area.
set hi [[$block findInst u_group_hi] getBBox]
set lo [[$block findInst u_group_lo] getBBox]
set band_bottom [microns [$lo yMax]]
set band_top    [microns [$hi yMin]]
set band_right  [microns [expr {max([$hi xMax], [$lo xMax])}]]
set core_left   [microns [[$block getCoreArea] xMin]]
set core_bottom [microns [[$block getCoreArea] yMin]]

set notch_bottom [microns [[$block getDieArea] yMax]]
foreach blockage [$block getBlockages] {
  set notch_bottom [expr {min($notch_bottom, [microns [[$blockage getBBox] yMin]])}]
}
set column_top [expr {$notch_bottom - 1.08}]

# Edges lie on the site and row grid, or the legalized cells on them fail
# the region check (DPL-0008).
set side   [expr {sqrt($matcher_area / $matcher_fill)}]
set left   [expr {$core_left + ceil(($band_right + 1.08 - $core_left) / 0.054) * 0.054}]
set right  [expr {$core_left + ceil(($left + $side - $core_left) / 0.054) * 0.054}]
set top    [expr {min(($band_bottom + $band_top + $side) / 2.0, $column_top)}]
set top    [expr {$core_bottom + floor(($top - $core_bottom) / 0.27) * 0.27}]
set bottom [expr {$core_bottom + floor(($top - $side - $core_bottom) / 0.27) * 0.27}]
set area   [expr {($right - $left) * ($top - $bottom)}]

# ------------------------------------------------------------------------------
# Region
# ------------------------------------------------------------------------------

set region [odb::dbRegion_create $block matcher]
odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
  [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]
set group [odb::dbGroup_create $region matcher]
foreach inst $matcher_cells { $group addInst $inst }

# ------------------------------------------------------------------------------
# Credit meters
# ------------------------------------------------------------------------------

# Left free, the credit meters filled the band up to its east mouth (run 13's
# first placement), where every wire between the groups' band edges and the
# matcher leaves the band. Guided into the east column below the matcher (run
# 13's second placement), their own wires to the groups' credit and choice
# pins, about 240, crossed the mouth as well, and setup failed in their
# buckets 100 to 150 um from those pins. They get the band's rows west of its
# last 43 um instead, next to those pins, which keeps both their wires and
# their rows out of the mouth. At the band's west end (run 14c) and 15 um
# further west (run 15a) their paths from the crossbar and register ports
# missed by 211 and 121 ps. With the guide 40 um short of the mouth, global
# routing was left one track over in each gcell of the guide's east end
# (run 15e), which now stops at the groups' first request pin.
set meter_cells {}
set meter_area  0.0
foreach inst [$block getInsts] {
  if {![string match u_credit_meter/* [$inst getName]]} { continue }
  lappend meter_cells $inst
  set box [$inst getBBox]
  set meter_area [expr {$meter_area + [microns [$box getDX]] * [microns [$box getDY]]}]
}
if {[llength $meter_cells] == 0} {
  utl::error FLW 923 "no cell of u_credit_meter found"
}

# A guide sized for 45% did not spread the meters, which the placer kept at
# 55 to 60% in its east end (run 15h), so the guide stays at the matcher's
# fill.
set meter_fill   $matcher_fill
set mouth_free   43.0
set band_left    [microns [expr {max([$hi xMin], [$lo xMin])}]]
set meter_bottom [expr {$core_bottom + ceil(($band_bottom + 1.08 - $core_bottom) / 0.27) * 0.27}]
set meter_top    [expr {$core_bottom + floor(($band_top - 1.08 - $core_bottom) / 0.27) * 0.27}]
set meter_right  [expr {$core_left + floor(($band_right - $mouth_free - $core_left) / 0.054) * 0.054}]
set meter_length [expr {$meter_area / $meter_fill / ($meter_top - $meter_bottom)}]
set meter_left   [expr {$core_left + floor(($meter_right - $meter_length - $core_left) / 0.054) * 0.054}]
if {$meter_left < $band_left} {
  utl::error FLW 924 [format "the credit meters need %.1f um of the band at %.0f%%, %.1f um lie west of its mouth" \
    $meter_length [expr {100 * $meter_fill}] [expr {$meter_right - $band_left}]]
}
set meter_box    [list $meter_left $meter_bottom $meter_right $meter_top]
set meter_space  [expr {($meter_right - $meter_left) * ($meter_top - $meter_bottom)}]
set meter_region [odb::dbRegion_create $block meters]
odb::dbBox_create $meter_region {*}[lmap value $meter_box {expr {round($value * $dbu)}}]
set meter_group [odb::dbGroup_create $meter_region meters]
foreach inst $meter_cells { $meter_group addInst $inst }
utl::info FLW 925 [format "meter region: %.0f um2 of cells in %.0f um2 from (%.2f %.2f) to (%.2f %.2f) um" \
  $meter_area $meter_space {*}$meter_box]

# The global placer takes a region's free area as its bounding box less every
# placement blockage in the core, wherever it lies, so the notch alone (5,660
# um2) left the matcher a negative free area (GPL-0302). The notch blockages
# are opened for global placement and closed again by matcher_release.tcl. Cells
# still keep out of the notch, because it has no rows.
foreach blockage [$block getBlockages] { $blockage setMaxDensity 100.0 }

utl::info FLW 922 [format "matcher region: %.0f um2 of cells in %.0f um2 from (%.2f %.2f) to (%.2f %.2f) um" \
  $matcher_area $area $left $bottom $right $top]
