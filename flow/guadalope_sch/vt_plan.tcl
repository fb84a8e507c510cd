# ==============================================================================
# vt_plan.tcl : SLVT on the matcher's iteration loop
# ==============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# Buffering first
# The matcher's slot-boundary enables reach hundreds of flip-flops, and their
# unbuffered nets read as 16 ns of setup miss, which would put every cell
# behind them on SLVT. The flow's own repair_design follows and finds the
# nets already buffered.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design_helper
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Loop cells
# ------------------------------------------------------------------------------

# Every request-grant-accept iteration starts and ends at the matcher's own
# state registers, one iteration per clock. A loop cell is a combinational
# cell of u_matcher reached forward from a matcher register's output and
# backward from a matcher register's D input.
proc matcher_logic {inst} {
  return [expr {[string match u_matcher/* [$inst getName]] && ![[$inst getMaster] isSequential]
                && ![[$inst getMaster] isBlock]}]
}

set registers {}
foreach inst [$block getInsts] {
  if {[string match u_matcher/* [$inst getName]] && [[$inst getMaster] isSequential]} { lappend registers $inst }
}
if {[llength $registers] == 0} {
  utl::error FLW 940 "no register of u_matcher found"
}

# Forward from the registers' outputs
set downstream {}
set nets {}
foreach inst $registers {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
  }
}
while {[llength $nets]} {
  set net  [lindex $nets end]
  set nets [lreplace $nets end end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![matcher_logic $inst] || [dict exists $downstream [$inst getName]]} continue
    dict set downstream [$inst getName] 1
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
    }
  }
}

# Backward from the registers' D inputs
set upstream {}
set loop_inputs {}
set nets {}
foreach inst $registers {
  set iterm [$inst findITerm D]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  lappend loop_inputs [sta::find_pin [$inst getName]/D]
  lappend nets [$iterm getNet]
}
while {[llength $nets]} {
  set net  [lindex $nets end]
  set nets [lreplace $nets end end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] || ![matcher_logic $inst] || [dict exists $upstream [$inst getName]]} continue
    dict set upstream [$inst getName] 1
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend nets [$input getNet] }
    }
  }
}

proc worst_setup_slack {pins} {
  set worst ""
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF"} continue
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

# Only cells within a twentieth of the period of failing are swapped, because
# every SLVT cell adds power that the top's drop has no margin for. A wider
# window doubles the cells without gaining slack after the tree.
set period [get_property [get_clocks core_clk] period]
set window [expr {0.05 * $period}]

set loop_cells {}
foreach name [dict keys $upstream] {
  if {![dict exists $downstream $name]} continue
  set inst [$block findInst $name]
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { lappend outputs [sta::find_pin $name/[[$iterm getMTerm] getName]] }
  }
  set slack [worst_setup_slack $outputs]
  if {$slack ne "" && $slack < $window} { lappend loop_cells $inst }
}
if {[llength $loop_cells] == 0} {
  utl::error FLW 941 "no cell of the matcher loop within [format %.0f $window] of failing"
}

# ------------------------------------------------------------------------------
# Swap to SLVT
# ------------------------------------------------------------------------------

# The SLVT twin has the same footprint and pins, so placement stays legal.
set slack_before [worst_setup_slack $loop_inputs]
set swapped 0
set already 0
foreach inst $loop_cells {
  set master [$inst getMaster]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr already
    continue
  }
  if {![regsub {_ASAP7_75t_[RL]$} [$master getName] _ASAP7_75t_SL twin_name]} {
    utl::error FLW 942 "[$inst getName] has master [$master getName] of no known threshold voltage"
  }
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    utl::error FLW 943 "no master $twin_name: ASAP7_USE_VT must list SLVT"
  }
  $inst swapMaster $twin
  incr swapped
}
estimate_parasitics -placement
set slack_after [worst_setup_slack $loop_inputs]

# ------------------------------------------------------------------------------
# Share
# ------------------------------------------------------------------------------

set cells 0
set slvt  0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}

utl::info FLW 944 [format "matcher loop: %d cells within %.0f ps of failing, %d swapped to SLVT, %d already SLVT" \
  [llength $loop_cells] $window $swapped $already]
utl::info FLW 945 [format "matcher loop setup slack %.1f ps before, %.1f ps after" $slack_before $slack_after]
utl::info FLW 946 [format "SLVT share of the top: %.1f%% (%d of %d cells)" [expr {100.0 * $slvt / $cells}] $slvt $cells]
