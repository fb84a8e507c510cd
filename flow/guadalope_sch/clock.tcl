# ==============================================================================
# clock.tcl : clock tree settings and post-tree timing of the top
# ==============================================================================

# The flow sources this file before and after clock_tree_synthesis

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]

# ------------------------------------------------------------------------------
# Before the tree
# ------------------------------------------------------------------------------

if {![info exists ::clock_tree_started]} {
  set ::clock_tree_started 1

  # The platform estimates clock wires at 51 ohm/um, while M5, which the tree
  # uses, has 19.
  set_wire_rc -clock -layer M5

  set block [ord::get_db_block]
  set root  [$block findNet core_clk]

  # Group and macro pins
  # The group and rate table clock pins leave the net and get branches of
  # their own after the tree. Left on it, the builder puts them on a macro tree
  # that clocks the group pins and the rate table far from their targets.
  set ::clock_group_pins {}
  set ::clock_macro_pins {}
  foreach iterm [$root getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {$master eq "sch_input_group"} {
      lappend ::clock_group_pins $iterm
    } elseif {$master eq "fakeram7_128x64"} {
      lappend ::clock_macro_pins $iterm
    }
  }
  if {[llength $::clock_group_pins] != 2 || [llength $::clock_macro_pins] != 1} {
    utl::error FLW 9159 [format "clock: %d group and %d macro clock pins on core_clk, 2 and 1 expected" \
      [llength $::clock_group_pins] [llength $::clock_macro_pins]]
  }
  foreach iterm [concat $::clock_group_pins $::clock_macro_pins] {
    $iterm disconnect
  }

  # Matcher subtree
  # Every matcher flip-flop moves to a root buffer of its own, so that the
  # iteration loop is clocked from one subtree that the builder balances alone.
  # The root is hung at the top's mean latency after the tree.
  set matcher_pins {}
  foreach iterm [$root getITerms] {
    set inst [$iterm getInst]
    if {[string match u_matcher/* [$inst getName]] && [clock_is_register $inst]} {
      lappend matcher_pins $iterm
    }
  }
  if {![llength $matcher_pins]} {
    utl::error FLW 9160 "clock: no u_matcher flip-flop on core_clk"
  }
  set matcher_net [clock_net core_clk_matcher]
  lassign [clock_centre $matcher_pins] x y
  clock_buffer clock_matcher_root $root $matcher_net $x $y
  foreach iterm $matcher_pins {
    $iterm disconnect
    $iterm connect $matcher_net
  }
  utl::info FLW 9151 "clock: [llength $matcher_pins] matcher flip-flops on core_clk_matcher"
  return
}

# ------------------------------------------------------------------------------
# After the tree
# ------------------------------------------------------------------------------

connect_supplies
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
set root  [$block findNet core_clk]

# Root buffer
# The SDC drives core_clk from a BUFx4, which would otherwise drive the whole
# root net and its long runs at about 150 ps of slew. A buffer beside the port
# takes every load of the port.
set port_box [[$block findBTerm core_clk] getBBox]
set port_x   [$port_box xMin]
set port_y   [$port_box yMax]
set root_net [clock_net core_clk_root]
set root_buffer [clock_buffer clock_root $root $root_net $port_x $port_y]
foreach iterm [$root getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] ne $root_buffer} {
    $iterm disconnect
    $iterm connect $root_net
  }
}
set port_net $root
set root     $root_net

set matcher_root [$block findInst clock_matcher_root]
set matcher_pins [clock_register_pins [[$matcher_root findITerm Y] getNet]]
set top_pins {}
foreach iterm [clock_register_pins $root] {
  if {![string match u_matcher/* [[$iterm getInst] getName]]} {
    lappend top_pins $iterm
  }
}

# Group feed
# Each group's clock pin gets a chain of buffers from the port, apart from the
# tree, so that the pin comes early enough for the group's flip-flops to land
# with the top's. The chain starts beside the root buffer and ends at the pin.
# Its stages stand at most 75 um apart, because a single buffer driving the
# 110 to 150 um run leaves about 200 ps of slew at the pin.
set feeds {}
foreach iterm $::clock_group_pins {
  set name [[$iterm getInst] getName]
  lassign [$iterm getAvgXY] found x y
  set chain [clock_repeaters clock_$name $port_net $port_x $port_y $x $y 75.0]
  $iterm connect [[[lindex $chain end] findITerm Y] getNet]
  lappend feeds [lindex $chain end] $iterm
}
detailed_placement
estimate_parasitics -placement
utl::info FLW 9156 [format "clock: group pins at %.1f ps from the port" [clock_mean_arrival $::clock_group_pins]]

# Group target
# The groups' pins are due the group's internal latency ahead of the top's
# mean. While the later pin cannot come that early, the top's tree starts a
# stage later. The earlier pin then gets buffers in front of its own.
set target [clock_mean_arrival $top_pins]
set group_target [expr {$target - $::group_internal_latency}]
set top_pads 0
while {$top_pads < 4 && [lindex [clock_spread $::clock_group_pins] 1] > $group_target + 6.0} {
  set name clock_top_pad_$top_pads
  set net [clock_net clknet_$name]
  set pad [clock_buffer $name $root $net $port_x $port_y]
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $pad} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  estimate_parasitics -placement
  set target [clock_mean_arrival $top_pins]
  set group_target [expr {$target - $::group_internal_latency}]
  incr top_pads
  utl::info FLW 9157 [format "clock: top tree a stage later, at %.1f ps" $target]
}
foreach {last iterm} $feeds {
  clock_pad_branch $last [list $iterm] $group_target
}
utl::info FLW 9152 [format "clock: top flip-flops at %.1f ps mean (%.1f to %.1f), group pins due at %.1f" \
  $target {*}[clock_spread $top_pins] $group_target]

# Matcher subtree
set tree [clock_tree_nets $root]
utl::info FLW 9158 [format "clock: matcher flip-flops at %.1f ps as built" [clock_mean_arrival $matcher_pins]]
if {abs([clock_mean_arrival $matcher_pins] - $target) > 6.0} {
  clock_hang_branch $matcher_root $matcher_pins $target $tree
  clock_pad_branch $matcher_root $matcher_pins $target
}

# Rate table
set number 0
foreach iterm $::clock_macro_pins {
  lassign [$iterm getAvgXY] found x y
  set net [clock_net core_clk_macro_$number]
  set buffer [clock_buffer clock_macro_$number $root $net $x $y]
  $iterm connect $net
  estimate_parasitics -placement
  clock_hang_branch $buffer [list $iterm] $target $tree
  clock_pad_branch $buffer [list $iterm] $target
  incr number
}

# Far sinks
set moved [clock_near_leaves $top_pins 40.0]
utl::info FLW 9161 "clock: $moved flip-flops moved to a nearer leaf"

detailed_placement
connect_supplies
estimate_parasitics -placement
foreach {label pins} [list matcher $matcher_pins top $top_pins] {
  utl::info FLW 9153 [format "clock: %s flip-flops %.1f ps mean, %.1f to %.1f" $label \
    [clock_mean_arrival $pins] {*}[clock_spread $pins]]
}
foreach iterm [concat $::clock_macro_pins $::clock_group_pins] {
  utl::info FLW 9154 [format "clock: %s at %.1f ps, slew %.1f ps" [clock_pin_of $iterm] [clock_arrival $iterm] \
    [get_property [get_pins [clock_pin_of $iterm]] slew_max_rise]]
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# The port budgets count from the tree's mean arrival, so the constraints are
# read again once the tree exists, before timing repair. test_mode is held at
# 0, as in the group, and scan_en stays free for shift hold.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement

repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose
connect_supplies
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
