# ==============================================================================
# backend.mk : group settings from the clock tree to GDS
# ==============================================================================

# The stages from the clock tree on read this file in place of config.mk, so a
# change here reruns them alone.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

# Setup is repaired at SS and hold at FF in one session.
export CORNERS = slow fast

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

export PRE_CTS_TCL  = $(GROUP_FLOW)/clock.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L

# ------------------------------------------------------------------------------
# Repair after the tree
# ------------------------------------------------------------------------------

# The port budgets count from the registers' mean clock arrival, so repair
# waits for cts_repair.tcl, which reads the SDC again once the tree exists.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(GROUP_FLOW)/cts_repair.tcl

# Hold inside the group reads 4 to 6 ps worse in flat timing than alone.
export HOLD_SLACK_MARGIN  = 6
export SETUP_SLACK_MARGIN = 0

# Repair judges slew at SS, but the long nets in u_occupancy are slowest at
# FF (0.352 ns against 0.32 ns, 0.318 ns at SS in run 16), since their wire
# dominates. Repair aims a fifth under the limit.
export SLEW_MARGIN = 20
