# ==============================================================================
# sch_input_group.limits.toml : specification limits of the input group
# ==============================================================================

kind  = "block"
kit   = "asap7"
cells = 62000                      # twice the group's estimate of 31,000 cells

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = ["core_clk"]
modes          = ["func"]
period_ns      = 1.176             # 850 MHz at SS 0.63 V 100 C
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0              # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.035]

# ------------------------------------------------------------------------------
# Layout and power
# ------------------------------------------------------------------------------

[routing]
top_layer = "M7"

# The group's share of the 2.4% full-load drop; the top grid has 2.0%.
[limits]
ir_drop_pct = 0.4

# The figure below is added to the power that the kit's Liberty view gives each
# macro in the workload. That view charges 1.345 pJ on each edge of both
# free-running clocks, about 4.7 mW at 850 MHz with the data pins, and the
# specification counts each two-port macro at 2 mW.
[power.macro_mw]
fakeregfile_64x64 = -2.7
