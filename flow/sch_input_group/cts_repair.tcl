# ==============================================================================
# cts_repair.tcl : macro clocks, port budgets and repair after the tree
# ==============================================================================

source $::env(GROUP_FLOW)/setup.tcl

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Macro clocks
# ------------------------------------------------------------------------------

source $::env(FLOW_LIB)/clock_leaves.tcl

# Hung on the nearest leaf, the head macros' pins put 62 to 72 um of wire on
# it and 150 ps of slew on its flip-flops (run 10). Each macro pair gets its
# own buffer at the leaves' level instead.
clock_macro_buffers $::group_macro_clocks [clock_register_leaves core_clk] 30.0

# ------------------------------------------------------------------------------
# Port budgets and repair
# ------------------------------------------------------------------------------

# The budgets count from the registers' mean arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(GROUP_SDC)

# test_mode is held at 0 from here on. Left free, it reaches the reset bypass
# and the ready gates 588 ps into a 1.176 ns cycle, so repair ground on 4,436
# endpoints at -407 ps that no mode has. scan_en stays free for shift hold.
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
