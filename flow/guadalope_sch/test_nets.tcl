# ==============================================================================
# test_nets.tcl : buffer trees of test_mode and scan_en
# ==============================================================================

set block      [ord::get_db_block]
set test_ports {test_mode scan_en}

# Nets of a port's tree: the port's own net and every net behind a buffer or
# inverter on it
proc tree_nets {port} {
  set block [ord::get_db_block]
  set nets  [list [[$block findBTerm $port] getNet]]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || ![passes_level [$master getName]]} continue
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      }
    }
  }
  return $nets
}

proc passes_level {master_name} {
  if {![dict exists $::level_cells $master_name]} {
    set cell [get_lib_cells */$master_name]
    dict set ::level_cells $master_name \
      [expr {[llength $cell] > 0 && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
  }
  return [dict get $::level_cells $master_name]
}
set ::level_cells {}

# ------------------------------------------------------------------------------
# Case analysis lifted
# ------------------------------------------------------------------------------

# Repair skips every net that case analysis holds constant, and functional
# mode holds both ports low, so the values are lifted while the trees are
# built and set again afterwards.
set held {}
foreach port $test_ports {
  set value [sta::pin_case_logic_value [sta::get_port_pin [get_ports $port]]]
  if {$value in {0 1}} {
    dict set held $port $value
    unset_case_analysis [get_ports $port]
  }
}

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------

# Every other net is held as the flow's own repair left it, so that the
# margins below apply to the test nets alone.
set tree {}
foreach port $test_ports {
  foreach net [tree_nets $port] { dict set tree [$net getName] 1 }
}
set held_nets {}
foreach net [$block getNets] {
  if {[dict exists $tree [$net getName]] || [$net isDoNotTouch]} continue
  $net setDoNotTouch 1
  lappend held_nets $net
}

# Later repair never sees these nets again, because case analysis holds them
# constant from here on, so they keep a fifth of the limits for the routed
# wires.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20

foreach net $held_nets { $net setDoNotTouch 0 }

# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

# Slew, capacitance and fanout against the Liberty and SDC limits, on every
# net of both trees, at the placement estimate
estimate_parasitics -placement
set failed 0
foreach port $test_ports {
  set nets      [tree_nets $port]
  set loads     0
  set worst_slew 0.0
  set widest    0
  set violators {}
  foreach net $nets {
    set fanout 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr fanout }
      set slew [get_property [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
      if {$slew > $worst_slew} { set worst_slew $slew }
    }
    set widest [expr {max($widest, $fanout)}]
    set report [sta::redirect_string_begin]
    report_check_types -max_slew -max_capacitance -max_fanout -violators -net [sta::find_net [$net getName]]
    set report [sta::redirect_string_end]
    if {[string match *VIOLATED* $report]} { lappend violators [$net getName] }
  }
  utl::info FLW 950 [format "%s tree: %d nets, worst slew %.1f ps, widest fanout %d, %d nets over a limit %s" \
    $port [llength $nets] $worst_slew $widest [llength $violators] [lrange $violators 0 3]]
  if {[llength $violators]} { incr failed }
}

dict for {port value} $held { set_case_analysis $value [get_ports $port] }

if {$failed} {
  utl::error FLW 951 "$failed test net trees over a limit"
}
