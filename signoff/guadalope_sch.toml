# ==============================================================================
# guadalope_sch.toml : sign-off configuration of the top level
# ==============================================================================

include  = ["signoff/guadalope_sch.limits.toml", "signoff/guadalope_sch.sources.toml"]
design   = "designs/guadalope_sch.json"
patience = 3

# The group's views and the top's work folder come from the flow's defaults
# (-D views=DIR -D build=DIR for others)
[vars]
views = "build/views"
build = "build/guadalope_sch"

[files]
synth = "$build/results/asap7/guadalope_sch/base/1_2_yosys.v"
odb   = "$build/results/asap7/guadalope_sch/base/6_final.odb"
gds   = "$build/results/asap7/guadalope_sch/base/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/guadalope_sch.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/guadalope_sch.shift.sdc"]

# ------------------------------------------------------------------------------
# Macros and the input group
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "sch_input_group"
lef  = "$views/sch_input_group.lef"
gds  = "$views/sch_input_group.gds"
lib  = { slow = "$views/sch_input_group.ss.lib", typical = "$views/sch_input_group.tt.lib", fast = "$views/sch_input_group.ff.lib" }

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# The scan ports carry no transfer in functional mode and get half a period of
# their chain's clock, as the group's do.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.588]
output_ns = [0.0, 0.588]

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement, and the RTL ties scan_out low"

# ------------------------------------------------------------------------------
# Layout and power
# ------------------------------------------------------------------------------

[routing]
top_supply_layer = "M9"

# Feed points on the M9 straps of each rail under its own 16 um bump pads
# come from the floorplan's bump map in a generated file, which the floorplan
# check compares with the placed design.

# ------------------------------------------------------------------------------
# Clock crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_port.request_open", "u_csr.access_done", "u_core_reset_sync.q"]
reason = "request and done levels of the register port's four-phase handshake, and the released core reset that tells the port the core is running, two stages each"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_reset_sync.*", "u_reg_port.u_request_sync.*", "u_reg_port.u_core_ready_sync.*"]
reason = "the core reset is asserted asynchronously and released through two-stage synchronisers, and on reg_clk it clears the core-ready synchroniser, whose input is still low when the pin rises"

[[crossing]]
scheme = "reset"
from   = ["reg_rst_n"]
to     = ["u_reg_reset_sync.*", "u_reg_port.u_done_sync.*"]
reason = "the register reset is asserted asynchronously and released through the two-stage synchroniser on reg_clk"

[[crossing]]
scheme = "other"
from   = ["core_rst_n"]
to     = ["u_group_hi.grp_rst_n", "u_group_lo.grp_rst_n"]
reason = "each group releases its reset through its own two-stage synchroniser, which the group's crossings check judges"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.held_write", "u_reg_port.held_addr", "u_reg_port.held_wdata"]
reason = "the command is loaded only as the request level rises, held while it is high, and copied on the rise of its synchronised copy"

[[crossing]]
scheme = "qualified"
from   = ["u_csr.access_rdata", "u_csr.access_error"]
reason = "the read result is written as the done level rises and holds until the next access starts, through a core reset too, and the port takes it while the synchronised done is high and the request is open"

# ------------------------------------------------------------------------------
# Coverage exclusions
# ------------------------------------------------------------------------------

[[coverage.exclude]]
module = "sch_mbist"
text   = ["checking && mismatch"]
reason = "a March C- read mismatches only on a defective macro, and no port reaches a macro while its engine holds it, so the simulation models always return the word last written"
