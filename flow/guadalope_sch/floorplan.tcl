# ==============================================================================
# floorplan.tcl : L outline, blocks, macros and pins of the top
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

set die  [$block getDieArea]
set core [$block getCoreArea]
set die_width   [microns [$die xMax]]
set die_height  [microns [$die yMax]]
set core_left   [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right  [microns [$core xMax]]
set core_top    [microns [$core yMax]]

# The notch corner is the outline's one point inside the bounding box
set notch_left   $die_width
set notch_bottom $die_height
foreach {x y} $::env(DIE_AREA) {
  if {$x > 0 && $x < $die_width}  { set notch_left   [expr {min($notch_left, $x)}] }
  if {$y > 0 && $y < $die_height} { set notch_bottom [expr {min($notch_bottom, $y)}] }
}
puts "floorplan: die $die_width x $die_height um, notch from ($notch_left, $notch_bottom)"

# The notch is closed to cells and to wires on every layer as well, so that
# no tool that works on the bounding box can use it.
set notch [list [expr {round($notch_left * $dbu)}] [expr {round($notch_bottom * $dbu)}] [$die xMax] [$die yMax]]
odb::dbBlockage_create $block {*}$notch
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} { continue }
  odb::dbObstruction_create $block $layer {*}$notch
}

# ------------------------------------------------------------------------------
# Input groups
# ------------------------------------------------------------------------------

# u_group_hi takes the west leg's top with its macros on the die's north edge.
# u_group_lo is its mirror image in the southwest corner, and the matcher band
# lies between them.
set group_master [[$block findInst u_group_hi] getMaster]
set group_width  [microns [$group_master getWidth]]
set group_height [microns [$group_master getHeight]]
set group_left   [expr {$core_left + $::west_strip_width}]
set band_bottom  [expr {$core_bottom + $group_height}]
set band_top     [expr {$core_top - $group_height}]

if {$group_left + $group_width > $notch_left + 1e-6} {
  utl::error FLW 901 "sch_input_group is $group_width um wide, the west leg holds [expr {$notch_left - $group_left}]"
}
if {$band_top - $band_bottom < $::band_height_min} {
  utl::error FLW 902 "the matcher band is [expr {$band_top - $band_bottom}] um, below $::band_height_min um"
}

place_macro -macro_name u_group_hi -location [list $group_left $band_top] -orientation R0
place_macro -macro_name u_group_lo -location [list $group_left $core_bottom] -orientation MX
set band_bottom [microns [[[$block findInst u_group_lo] getBBox] yMax]]
set band_top    [microns [[[$block findInst u_group_hi] getBBox] yMin]]
puts "floorplan: groups $group_width x $group_height um, band $band_bottom to $band_top um"

# ------------------------------------------------------------------------------
# Rate table
# ------------------------------------------------------------------------------

# The rate table sits in the east column's southeast corner with its pin edge
# facing the credit meters.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_128x64"} { continue }
  set ram_width [microns [[$inst getMaster] getWidth]]
  place_macro -macro_name [$inst getName] \
    -location [list [expr {$core_right - $ram_width}] $core_bottom] -orientation R0
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Places a list of pins in a row along one edge, from a start point and a step
proc place_row {pins layer x y dx dy size} {
  foreach pin $pins {
    place_pin -pin_name $pin -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
    set x [expr {$x + $dx}]
    set y [expr {$y + $dy}]
  }
}

# The notch's south edge is no edge of the bounding box, which is all that
# -force_to_die_boundary knows. Pins there are set on their track by hand,
# with their upper end on the edge.
proc place_notch_row {pins layer x y dx size} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set grid  [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  lassign [$grid getGridPatternX 0] origin count step
  foreach pin $pins {
    set track [expr {round(($x * $dbu - $origin) / double($step)) * $step + $origin}]
    place_pin -pin_name $pin -layer $layer -location [list [expr {$track / double($dbu)}] \
      [expr {$y - [lindex $size 1] / 2.0}]] -pin_size $size
    set x [expr {$x + $dx}]
  }
}

# Ingress ports level with the group pins that they feed
source [file join [file dirname [info script]] ingress_pins.tcl]

set shared_slot {}
foreach bterm [$block getBTerms] {
  if {[string match {ing_slot*} [$bterm getName]]} { lappend shared_slot [$bterm getName] }
}
place_row [lsort -dictionary $shared_slot] M4 0 [expr {$band_bottom + 4.0}] 0 0.48 {0.096 0.024}

# The east column's south edge, west to east: clock and reset at the elbow,
# the top's scan chains 0 to 3, then the crossbar with each output's valid,
# index and backpressure together. The row must end short of the rate table
# in the southeast corner.
set south_left [expr {[microns [[[$block findInst u_group_lo] getBBox] xMax]] + 0.96}]
place_row {core_clk core_rst_n} M5 $south_left 0 0.96 0 {0.024 0.096}

# Scan pins by chain owner. The groups' scan and test pins sit at the west
# end of their band edges, so chains 4 to 7 and the test controls enter the
# band from the west. Chains 0 to 3 leave from the south edge beside the
# clock pins, close to the top's logic.
set group_scan {test_mode scan_en}
set top_scan {}
foreach bus {scan_in scan_out} {
  for {set bit 0} {$bit < 4} {incr bit} { lappend top_scan "$bus\[$bit\]" }
  for {set bit 4} {$bit < 8} {incr bit} { lappend group_scan "$bus\[$bit\]" }
}
place_row $group_scan M4 0 [expr {$band_top - 4.0}] 0 -0.48 {0.096 0.024}

set top_scan_left [expr {$south_left + 1.92}]
place_row $top_scan M5 $top_scan_left 0 0.96 0 {0.024 0.096}

set crossbar {}
for {set output 0} {$output < 16} {incr output} {
  lappend crossbar "xbar_valid\[$output\]"
  for {set bit 0} {$bit < 4} {incr bit} { lappend crossbar "xbar_input\[[expr {4 * $output + $bit}]\]" }
  lappend crossbar "xbar_bp\[$output\]"
}
set crossbar_left  [expr {$top_scan_left + 0.96 * [llength $top_scan]}]
set crossbar_right [expr {$crossbar_left + 0.432 * ([llength $crossbar] - 1)}]
set ram_left $core_right
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_128x64"} {
    set ram_left [expr {min($ram_left, [microns [[$inst getBBox] xMin]])}]
  }
}
if {$crossbar_right > $ram_left - 1.0} {
  utl::error FLW 903 "crossbar pins reach x = $crossbar_right um, under the rate table at $ram_left um"
}
place_row $crossbar M5 $crossbar_left 0 0.432 0 {0.024 0.096}

# Register port on the notch's south edge, facing the telemetry block
set register {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match reg_* $name] && $name ni {reg_clk reg_rst_n}} { lappend register $name }
}
set register [lsort -dictionary $register]
set register_inputs  [lsearch -all -inline -regexp $register {^reg_(req|write|addr|wdata)}]
set register_outputs [lsearch -all -inline -regexp $register {^reg_(ack|error|rdata)}]
place_notch_row [concat $register_inputs {reg_clk reg_rst_n} $register_outputs] M5 \
  [expr {$notch_left + 2.0}] $notch_bottom 0.576 {0.024 0.096}

# Every port must have a place
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
    utl::error FLW 904 "port [$bterm getName] has no place on the outline"
  }
}
