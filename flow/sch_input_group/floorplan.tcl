# ==============================================================================
# floorplan.tcl : group macros, pins and keep-outs
# ==============================================================================

source $::env(GROUP_FLOW)/setup.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set die_x1  [expr {double([[$block getDieArea] xMax]) / $dbu}]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The macros stand in one row along the north edge, the head pair at the east
# end near the matcher. Each pair is mirrored so that both pin edges (M4, on the
# west edge of an unturned macro) face a shared channel that opens south onto
# the logic. Hold buffers go in that channel.
set macros [macro_instances $::group_macro]
if {[llength $macros] != 6} {
  utl::error FLW 9020 "expected six $::group_macro instances, found [llength $macros]"
}
set head  {}
set count {}
foreach inst $macros {
  if {[string match *head* [$inst getName]]} { lappend head $inst } else { lappend count $inst }
}
if {[llength $head] != 2 || [llength $count] != 4} {
  utl::error FLW 9021 "expected two head and four count macros, found [llength $head] and [llength $count]"
}

lassign [macro_size $::group_macro] macro_width macro_height
set pair_width [expr {2 * $macro_width + $::group_channel_um}]
set pair_step  [expr {($core_x1 - $core_x0 - $pair_width) / 2.0}]
# place_macro rounds to the M4 track pitch, so the row is set a step down
# from the north edge rather than rounded out of the core.
set macro_y    [expr {floor(($core_y1 - $macro_height) / 0.048) * 0.048}]

# The pairs are spread evenly, the first flush with the west edge and the head
# pair flush with the east edge, so that each channel has logic below it.
set x $core_x0
foreach {west east} [concat $count $head] {
  place_macro -macro_name [$west getName] -location [list $x $macro_y] -orientation MY
  place_macro -macro_name [$east getName] \
    -location [list [expr {$x + $macro_width + $::group_channel_um}] $macro_y] -orientation R0
  set x [expr {$x + $pair_step}]
}

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------

# Rows stop MACRO_ROWS_HALO short of every macro. Each channel carries a soft
# blockage, so that global placement leaves it empty and the hold buffers that
# repair adds after the tree (about five on each macro input) land beside the
# pin edges. A partial blockage here made the legalizer reject the channel rows.
set x $core_x0
for {set pair 0} {$pair < 3} {incr pair} {
  set channel_x0 [expr {$x + $macro_width}]
  keep_out $channel_x0 $macro_y [expr {$channel_x0 + $::group_channel_um}] $core_y1 1
  set x [expr {$x + $pair_step}]
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Ingress channels on the west edge, channel 0 at the south end, each channel's
# bits kept together.
for {set channel 0} {$channel < 8} {incr channel} {
  set names {}
  foreach port {ing_enq_valid ing_enq_ready ing_ack_valid ing_ack_ready ing_ack_head ing_deq_valid} {
    lappend names "$port\[$channel\]"
  }
  foreach {port width} {ing_enq_output 4 ing_enq_class 3 ing_ack_output 4 ing_ack_class 3
                        ing_deq_output 4 ing_deq_class 3 ing_ack_slot 16} {
    for {set bit 0} {$bit < $width} {incr bit} {
      lappend names "$port\[[expr {$channel * $width + $bit}]\]"
    }
  }
  set_io_pin_constraint -region left:* -group -order -pin_names $names
}

# The grant path (top_match_*) is the tightest crossing, so those pins sit on
# the south edge below the head macros. Clock and reset come up from the elbow
# at the east end; scan and test pins take the west end.
set south_east [expr {$die_x1 - 2.0}]
set_io_pin_constraint -region "bottom:[expr {$south_east - 6.0}]-$south_east" \
  -pin_names {core_clk grp_rst_n}
set_io_pin_constraint -region "bottom:[expr {$south_east - 20.0}]-[expr {$south_east - 8.0}]" \
  -pin_names [lmap port [get_ports top_match_*] {get_full_name $port}]
set_io_pin_constraint -region "bottom:2-10" \
  -pin_names [lmap port [get_ports {scan_* test_mode}] {get_full_name $port}]

# The 384 request pins run to the matcher east of the band. Placed freely they
# sat in the band's middle, and their wires overflowed the band where they
# passed the credit meters' rows (run 15). They take the 21 um next to the
# grant pins, on M3 and M5, so that they leave the band east of the meters.
set_io_pin_constraint -region "bottom:[expr {$south_east - 41.0}]-[expr {$south_east - 20.0}]" \
  -pin_names [lmap port [get_ports {grp_avail* grp_bist*}] {get_full_name $port}]
set_io_pin_constraint -region "bottom:12-[expr {$south_east - 41.0}]" \
  -pin_names [lmap port [get_ports {grp_choice* top_cycle_next* top_slot_next* top_credit_ok*
    top_bist_start}] {get_full_name $port}]

place_pins -hor_layers M4 -ver_layers {M3 M5} -corner_avoidance 1.0 -min_distance 2 -min_distance_in_tracks
