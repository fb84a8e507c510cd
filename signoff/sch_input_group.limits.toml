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

# No figure is added to the macros' power. The kit's Liberty view of
# fakeregfile_64x64 charges 1.345 pJ on each edge of both free-running clocks,
# about 4.7 mW in the workload against the specification's 2 mW, and signoff
# can only add to a macro's figure. The drop at every node of a resistive grid
# rises with the current of each load, so a drop within this share with the
# macros at the Liberty figure is within it at the specification's.
