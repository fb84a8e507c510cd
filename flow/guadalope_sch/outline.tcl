# ==============================================================================
# outline.tcl : L outline from the group block and the top's cells
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set um2   [expr {double($dbu) * $dbu}]

proc snap_up {value step} { return [expr {ceil($value / $step - 1e-9) * $step}] }

# ------------------------------------------------------------------------------
# Contents
# ------------------------------------------------------------------------------

set group [$db findMaster sch_input_group]
set group_width  [expr {[$group getWidth] / double($dbu)}]
set group_height [expr {[$group getHeight] / double($dbu)}]

set cell_area  0.0
set macro_area 0.0
set macro_inputs 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $um2}]
  if {[$master getName] eq "sch_input_group"} { continue }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} { incr macro_inputs }
    }
    continue
  }
  set cell_area [expr {$cell_area + $area}]
}

# Five hold buffers on each macro input, as planned
set buffer [$db findMaster [lindex $::env(HOLD_BUF_CELL) 0]]
set hold_area [expr {5 * $macro_inputs * [$buffer getWidth] * [$buffer getHeight] / $um2}]
set contents  [expr {$cell_area + $hold_area + $macro_area}]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# The west leg holds the strip and a group and is two thirds of the width, so
# the width is one and a half legs. The height makes the box 1.2:1, in whole
# row pairs, and leaves the band between the groups what the two blocks do not
# take. The notch takes a third of the width and two fifths of the height. The
# width grows only if the top's own rows would be used past 50%.
set margin 1.08
set leg         [expr {$margin + $::west_strip_width + $group_width + $margin}]
set die_width   [snap_up [expr {1.5 * $leg}] 0.432]
set die_height  [expr {floor($die_width / 1.2 / 0.54 + 1e-9) * 0.54}]
set band_height [expr {$die_height - 2 * $margin - 2 * $group_height}]
if {$band_height < $::band_height_min} {
  utl::error FLW 913 [format "the band between the groups is %.2f um, below %.2f um" $band_height $::band_height_min]
}

while 1 {
  set notch_left   [snap_up [expr {$die_width * 2.0 / 3.0}] 0.216]
  set notch_bottom [snap_up [expr {$die_height * 3.0 / 5.0}] 0.27]
  set core_area [expr {($die_width - 2 * $margin) * ($die_height - 2 * $margin) \
    - ($die_width - $notch_left) * ($die_height - $notch_bottom)}]
  set top_rows [expr {$core_area - 2 * $group_width * $group_height}]
  if {$contents / $top_rows <= $::top_utilization} { break }
  set die_width [expr {$die_width + 0.432}]
}

set ::env(DIE_AREA) [format "0 0  %.3f 0  %.3f %.3f  %.3f %.3f  %.3f %.3f  0 %.3f" \
  $die_width $die_width $notch_bottom $notch_left $notch_bottom $notch_left $die_height $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f  %.3f %.3f  %.3f %.3f  %.3f %.3f  %.3f %.3f  %.3f %.3f" \
  $margin $margin [expr {$die_width - $margin}] $margin \
  [expr {$die_width - $margin}] [expr {$notch_bottom - $margin}] \
  [expr {$notch_left - $margin}] [expr {$notch_bottom - $margin}] \
  [expr {$notch_left - $margin}] [expr {$die_height - $margin}] \
  $margin [expr {$die_height - $margin}]]

utl::info FLW 910 [format "outline: group %.2f x %.2f um, top cells %.0f, hold %.0f, macros %.0f um2" \
  $group_width $group_height $cell_area $hold_area $macro_area]
utl::info FLW 911 [format "outline: box %.3f x %.3f um (%.2f:1), notch %.3f x %.3f um, top rows used %.1f%%" \
  $die_width $die_height [expr {$die_width / $die_height}] [expr {$die_width - $notch_left}] \
  [expr {$die_height - $notch_bottom}] [expr {100.0 * $contents / $top_rows}]]
utl::info FLW 912 [format "outline: L core %.0f um2, group blocks %.0f um2, top rows %.0f um2" \
  $core_area [expr {2 * $group_width * $group_height}] $top_rows]
