# ==============================================================================
# guadalope_sch.limits.toml : specification limits of the top level
# ==============================================================================

kind  = "block"
kit   = "asap7"
cells = 52000                      # twice the top's own estimate of 26,000 cells

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = ["core_clk"]
modes          = ["func"]
period_ns      = 1.176             # 850 MHz at SS 0.63 V 100 C
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = ["reg_clk"]
modes          = ["func"]
period_ns      = 10.0              # 100 MHz, asynchronous to core_clk
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0              # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.035]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# Ingress channels, far neighbours
[[timing.port]]
name      = ["ing_*"]
modes     = ["func"]
input_ns  = [0.0, 0.59]
output_ns = [0.0, 0.59]

# Crossbar interface
[[timing.port]]
name      = ["xbar_*"]
modes     = ["func"]
input_ns  = [0.0, 0.47]
output_ns = [0.0, 0.47]

# Register port on reg_clk
[[timing.port]]
name      = ["reg_*"]
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# The tester runs scan shift at the register port's rate, so it gets that port's
# 4 ns budget.
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drive and load of every port, clocks included
[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

# ------------------------------------------------------------------------------
# Layout and power
# ------------------------------------------------------------------------------

[routing]
top_layer = "M7"                   # M8 and M9 carry power only

# 3% at 1.25 times full-load power is 2.4% at full load. The top grid gets 2.0%
# of it and sch_input_group 0.4%, because the two drops add.
[limits]
ir_drop_pct = 2.0

# No figure is added to the macros' power. The kit's Liberty view of the rate
# table charges 1.345 pJ on each edge of its free-running clock, about 2.3 mW
# in the workload against the specification's 1.5 mW, and each group counts
# at its own run's power, with its register files at their Liberty figure.
# The drop at every node of a resistive grid rises with the current of each
# load, so a drop within this share at that power is within it at the
# specification's.

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

# Sixteen cells per eight-cycle slot, from the workload run's FIGURE line
[[goal]]
figure = "bench_cells_per_slot"
min    = 16.0

# Outline for 50% utilization over the L at RTL freeze: 16,590 um2 of cells
# and macros (both groups' contents and the top's) need a 33,180 um2 L core.
# The L is 13/15 of its bounding box, and the core is 98% of the die.
[[goal]]
figure = "die_area_um2"
max    = 39000.0
