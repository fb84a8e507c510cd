# ==============================================================================
# backend.mk : top settings from the clock tree to GDS
# ==============================================================================

# The stages from the clock tree on read this file in place of config.mk, so a
# change here reruns them alone.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

# Setup is repaired at SS and hold at FF in one session. The rate table has a
# single view, and the group has one view a corner.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib \
                        $(GROUP_VIEWS)/sch_input_group.ss.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib \
                        $(GROUP_VIEWS)/sch_input_group.ff.lib

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L

# The builder's double-spaced root nets of the meters' 80 gated clocks met in
# the band, where global routing overflowed (run 15c), so the tree is built
# without them. CTS_ARGS replaces the flow's flags, which are repeated here.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} -apply_ndr none

# Hold at the group crossings reads a few ps worse in flat timing.
export HOLD_SLACK_MARGIN  = 6
export SETUP_SLACK_MARGIN = 0

# Routed, 89 pins in u_matcher read up to 0.407 ns of slew at SS against
# 0.32 ns (run 20), so repair aims a fifth under the limit, as the group's.
export SLEW_MARGIN = 20

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Over the stock 30 rounds of rip-up the overflow fell from 997 to 115, all
# of it at the credit meters' east end (run 15d), so the router gets 60.
# The nets that it sent round the die to reach no overflow were the meters'
# bucket nets, the design's most critical (-2,291 ps in run 15g), so the worst
# tenth of the nets by slack keep their routes in the rip-up rounds.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 60 -congestion_report_iter_step 5 \
  -critical_nets_percentage 10 -verbose

export PRE_GLOBAL_ROUTE_TCL  = $(TOP_FLOW)/route_connect.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/route_connect.tcl

# ------------------------------------------------------------------------------
# Final
# ------------------------------------------------------------------------------

# The group's GDS is merged in place of its abstract. The rate table has no
# layout.
export ADDITIONAL_GDS       = $(GROUP_VIEWS)/sch_input_group.gds
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/final_report.tcl
