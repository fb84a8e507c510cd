# ==============================================================================
# sch_input_group.toml : sign-off of the input group
# ==============================================================================

include = "signoff/sch_input_group.limits.toml"
design  = "designs/sch_input_group.json"

[vars]
build = "build/sch_input_group"

[files]
synth = "$build/results/asap7/sch_input_group/base/1_2_yosys.v"
odb   = "$build/results/asap7/sch_input_group/base/6_final.odb"
gds   = "$build/results/asap7/sch_input_group/base/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/sch_input_group.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sch_input_group.shift.sdc"]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# Grant path: what the top's matcher logic delivers (the functional SDC's
# grant path budgets)
[[timing.port]]
name     = ["top_match_output*"]
modes    = ["func"]
input_ns = [0.10, 0.48]

[[timing.port]]
name     = ["top_match_valid*"]
modes    = ["func"]
input_ns = [0.10, 0.725]

# Ingress channels: 590 ps outside the chip and 60 ps of the top's port logic
[[timing.port]]
name      = ["ing_*"]
modes     = ["func"]
input_ns  = [0.0, 0.65]
output_ns = [0.0, 0.65]

# Registered crossings to the top: half a period each
[[timing.port]]
name      = ["top_*", "grp_*", "scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.588]
output_ns = [0.0, 0.588]

# The tester's 4 ns in scan shift
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# The rate table is simulated in the top's bench, which tests the group.
[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# ------------------------------------------------------------------------------
# Scan and reset
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops become scan flops before placement and the chains are stitched after global placement"

[[crossing]]
scheme = "reset"
from   = ["grp_rst_n"]
modes  = ["func"]
reason = "the group's reset is asserted asynchronously and released through its own two-stage synchroniser"

[[crossing]]
scheme = "other"
from   = ["grp_rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses the synchroniser, and the tester holds the reset steady while it shifts"

# ------------------------------------------------------------------------------
# Coverage exclusions
# ------------------------------------------------------------------------------

[[coverage.exclude]]
module = "sch_mbist"
text   = ["checking && mismatch"]
reason = "a March C- read mismatches only on a defective macro, and no port reaches a macro while its engine holds it, so the simulation models always return the word last written"
