# ==============================================================================
# group_latency.tcl : mean clock latency inside the group at SS
# ==============================================================================

# The top's clock tree clocks each group's pin this much ahead of the top's
# flip-flops (flow/guadalope_sch/clock_tree.tcl). Read from the group's global
# route with propagated clocks, over every clock pin of a flip-flop or clock
# gate.

foreach lib $::env(LATENCY_LIBS) { read_liberty $lib }
read_db $::env(LATENCY_ODB)
set ::clock_tree_built 1
set ::sch_views 1
read_sdc $::env(LATENCY_SDC)
source $::env(LATENCY_SETRC)
set_propagated_clock [all_clocks]
if {![grt::have_routes]} {
  utl::error FLW 9172 "no global route in $::env(LATENCY_ODB)"
}
estimate_parasitics -global_routing

set sum 0.0
set count 0
set low  ""
set high ""
foreach pin [get_pins -hierarchical */CLK] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF"} {
    utl::error FLW 9173 "no clock arrival at [get_full_name $pin]"
  }
  set sum [expr {$sum + $arrival}]
  incr count
  set low  [expr {$low eq "" ? $arrival : min($low, $arrival)}]
  set high [expr {$high eq "" ? $arrival : max($high, $arrival)}]
}
if {$count == 0} {
  utl::error FLW 9174 "no clock pin found"
}
utl::info FLW 9175 [format "group latency: %d clock pins, mean %.1f ps (%.1f to %.1f)" \
  $count [expr {$sum / $count}] $low $high]
