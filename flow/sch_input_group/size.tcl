# ==============================================================================
# size.tcl : group die and core from its synthesized contents
# ==============================================================================

source $::env(GROUP_FLOW)/setup.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set um2   [expr {double($dbu) * $dbu}]

# ------------------------------------------------------------------------------
# Contents
# ------------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
set scan_area  0.0
set macros     0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $um2}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_([A-Z]+)$} [$master getName] -> drive vt]} {
    set scan [$db findMaster "SDFHx${drive}_ASAP7_75t_$vt"]
    set scan_area [expr {$scan_area + [$scan getWidth] * [$scan getHeight] / $um2 - $area}]
  }
}

# Every macro input is planned with five hold buffers.
set hold_buffer [$db findMaster [lindex $::env(HOLD_BUF_CELL) 0]]
set macro_inputs 0
foreach mterm [[$db findMaster $::group_macro] getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} { incr macro_inputs }
}
set hold_area [expr {$macros * $macro_inputs * 5 * [$hold_buffer getWidth] * [$hold_buffer getHeight] / $um2}]

# ------------------------------------------------------------------------------
# Core
# ------------------------------------------------------------------------------

# Utilization counts cells, scan growth, hold buffers and macros over the core.
# The width is the top's west leg less its strip and margins: two thirds of a
# 216 um box (the 39,000 um2 outline at 1.2:1) leave 137.376 um. The height
# follows from the utilization, in whole 4.32 um steps (rows in pairs and M4
# tracks), so that the top can place the block mirrored with its pins on
# track. Two blocks and the matcher band then fill the leg's 177.66 um. Every
# one of the groups' 1,150 band-edge wires leaves the band through its east
# mouth, where M2, M4 and M6 give 35 tracks per um after the router's
# derating (run 13's congestion report: 20 in a 0.57 um cell). At 65% the
# band was 30.78 um, about 1,080 tracks, and global routing overflowed there
# (run 13). At 69% the block is one step lower (68.2% planned) and the band
# 39.42 um, about 1,380 tracks.
set utilization 0.69
set die_width   137.376
set margin      1.08
set core_area   [expr {($cell_area + $scan_area + $hold_area + $macro_area) / $utilization}]

# The macro row sets the least width: three mirrored pairs, each with its own
# pin channel, and a halo gap between the backs of neighbouring pairs.
lassign [macro_size $::group_macro] macro_width macro_height
set ::group_channel_um 10.0
set ::group_pair_gap_um 4.0
set row_width  [expr {3 * (2 * $macro_width + $::group_channel_um) + 2 * $::group_pair_gap_um}]
set core_width [expr {$die_width - 2 * $margin}]
if {$core_width < $row_width} {
  utl::error FLW 9012 "the macro row needs $row_width um, the core is $core_width um wide"
}
set die_height [expr {ceil(($core_area / $core_width + 2 * $margin) / 4.32 - 1e-9) * 4.32}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$die_width - $margin}] [expr {$die_height - $margin}]]

utl::info FLW 9010 [format "size: cells %.1f, scan %.1f, hold %.1f, macros %.1f um2" \
  $cell_area $scan_area $hold_area $macro_area]
utl::info FLW 9011 [format "size: die %.3f x %.3f um, planned utilization %.1f%%" $die_width $die_height \
  [expr {100.0 * ($cell_area + $scan_area + $hold_area + $macro_area) / \
    (($die_width - 2 * $margin) * ($die_height - 2 * $margin))}]]
