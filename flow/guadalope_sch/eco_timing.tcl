# ==============================================================================
# eco_timing.tcl : timing repair on the routed top
# ==============================================================================

# Repair runs on extracted parasitics of the routed database, one SPEF a
# corner. Cells that were there before stay where they are, and only nets whose
# pins changed lose their wires and are routed again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_IN) 5_1_grt.sdc
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set results $::env(RESULTS_DIR)

set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_case_analysis 0 [get_ports test_mode]
set_propagated_clock [all_clocks]
set_upper_layer_rc

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/5_2_route_eco_before.spef
foreach corner {slow fast} {
  read_spef -corner $corner $results/5_2_route_eco_before.spef
}

puts "eco: before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# ------------------------------------------------------------------------------
# Cells and nets before
# ------------------------------------------------------------------------------

proc inst_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

set before_inst [dict create]
foreach inst [$block getInsts] {
  dict set before_inst [$inst getName] [inst_state $inst]
}
set before_net [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set before_net [$net getName] [net_pins $net]
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Repair runs only where routed timing fails, and then keeps the flow's margins.
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack  [sta::time_sta_ui [sta::worst_slack_cmd min]]

remove_fillers
global_route -start_incremental

if {$setup_slack < 0} {
  repair_timing -setup -setup_margin 5 -repair_tns 100 -max_passes 200
}
if {$hold_slack < 0} {
  repair_timing -hold -hold_margin 6 -max_buffer_percent 5
}

# Only new and resized cells move in legalization.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {[dict exists $before_inst $name] && [dict get $before_inst $name] eq [inst_state $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# ------------------------------------------------------------------------------
# Nets to route again
# ------------------------------------------------------------------------------

set changed_insts [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_inst $name] || [dict get $before_inst $name] ne [inst_state $inst]} {
    dict set changed_insts $name 1
  }
}

set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set changed [expr {![dict exists $before_net $name] || [dict get $before_net $name] ne [net_pins $net]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      if {[dict exists $changed_insts [[$iterm getInst] getName]]} { set changed 1; break }
    }
  }
  if {$changed && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
utl::info FLW 9095 "eco: [dict size $changed_insts] cells new or changed, $rerouted routed nets cleared"

connect_supplies
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# The router takes the flow's own settings. With nothing changed it is not
# run, since it would still revisit every net.
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
if {[dict size $changed_insts] > 0 || $rerouted > 0} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt \
    -droute_end_iter 64 -verbose 1 {*}$route_args
}

# ------------------------------------------------------------------------------
# After
# ------------------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/5_2_route_eco_after.spef
foreach corner {slow fast} {
  read_spef -corner $corner $results/5_2_route_eco_after.spef
}
puts "eco: after repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

orfs_write_db $::env(ECO_OUT)
