# ==============================================================================
# guadalope_sch.toml : sign-off configuration of the top level
# ==============================================================================

include  = "signoff/guadalope_sch.limits.toml"
design   = "designs/guadalope_sch.json"
patience = 3

# The group's views come from its own flow; -D views=DIR points at others
[vars]
views = "build/views"

[files]
synth = "build/guadalope_sch/results/asap7/guadalope_sch/base/1_2_yosys.v"
odb   = "build/guadalope_sch/results/asap7/guadalope_sch/base/6_final.odb"
gds   = "build/guadalope_sch/results/asap7/guadalope_sch/base/6_final.gds"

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

# Feed points on the M9 straps of each rail under its own 16 um bump pads,
# three along each strap, as flow/guadalope_sch/ir_early.tcl lists them from
# the bump map of setup.tcl. They follow the outline, which follows the group
# block, so they are listed again whenever the block changes size.
[power.sources]
VDD    = [
  ["M9", 74.080, 34.740], ["M9", 74.080, 39.740], ["M9", 74.080, 44.740],
  ["M9", 80.080, 34.740], ["M9", 80.080, 39.740], ["M9", 80.080, 44.740],
  ["M9", 182.080, 34.740], ["M9", 182.080, 39.740], ["M9", 182.080, 44.740],
  ["M9", 176.080, 34.740], ["M9", 176.080, 39.740], ["M9", 176.080, 44.740],
  ["M9", 170.080, 34.740], ["M9", 170.080, 39.740], ["M9", 170.080, 44.740],
  ["M9", 20.080, 84.740], ["M9", 20.080, 89.740], ["M9", 20.080, 94.740],
  ["M9", 26.080, 84.740], ["M9", 26.080, 89.740], ["M9", 26.080, 94.740],
  ["M9", 32.080, 84.740], ["M9", 32.080, 89.740], ["M9", 32.080, 94.740],
  ["M9", 122.080, 84.740], ["M9", 122.080, 89.740], ["M9", 122.080, 94.740],
  ["M9", 128.080, 84.740], ["M9", 128.080, 89.740], ["M9", 128.080, 94.740],
  ["M9", 134.080, 84.740], ["M9", 134.080, 89.740], ["M9", 134.080, 94.740],
  ["M9", 230.080, 84.740], ["M9", 230.080, 89.740], ["M9", 230.080, 94.740],
  ["M9", 224.080, 84.740], ["M9", 224.080, 89.740], ["M9", 224.080, 94.740],
]
VDD_SW = [
  ["M9", 74.080, 134.740], ["M9", 74.080, 139.740], ["M9", 74.080, 144.740],
  ["M9", 80.080, 134.740], ["M9", 80.080, 139.740], ["M9", 80.080, 144.740],
  ["M9", 20.080, 184.740], ["M9", 20.080, 189.740], ["M9", 20.080, 194.740],
  ["M9", 26.080, 184.740], ["M9", 26.080, 189.740], ["M9", 26.080, 194.740],
  ["M9", 32.080, 184.740], ["M9", 32.080, 189.740], ["M9", 32.080, 194.740],
  ["M9", 122.080, 184.740], ["M9", 122.080, 189.740], ["M9", 122.080, 194.740],
  ["M9", 128.080, 184.740], ["M9", 128.080, 189.740], ["M9", 128.080, 194.740],
  ["M9", 134.080, 184.740], ["M9", 134.080, 189.740], ["M9", 134.080, 194.740],
]
VSS    = [
  ["M9", 29.080, 34.740], ["M9", 29.080, 39.740], ["M9", 29.080, 44.740],
  ["M9", 23.080, 34.740], ["M9", 23.080, 39.740], ["M9", 23.080, 44.740],
  ["M9", 131.080, 34.740], ["M9", 131.080, 39.740], ["M9", 131.080, 44.740],
  ["M9", 125.080, 34.740], ["M9", 125.080, 39.740], ["M9", 125.080, 44.740],
  ["M9", 119.080, 34.740], ["M9", 119.080, 39.740], ["M9", 119.080, 44.740],
  ["M9", 233.080, 34.740], ["M9", 233.080, 39.740], ["M9", 233.080, 44.740],
  ["M9", 227.080, 34.740], ["M9", 227.080, 39.740], ["M9", 227.080, 44.740],
  ["M9", 221.080, 34.740], ["M9", 221.080, 39.740], ["M9", 221.080, 44.740],
  ["M9", 83.080, 84.740], ["M9", 83.080, 89.740], ["M9", 83.080, 94.740],
  ["M9", 77.080, 84.740], ["M9", 77.080, 89.740], ["M9", 77.080, 94.740],
  ["M9", 71.080, 84.740], ["M9", 71.080, 89.740], ["M9", 71.080, 94.740],
  ["M9", 179.080, 84.740], ["M9", 179.080, 89.740], ["M9", 179.080, 94.740],
  ["M9", 173.080, 84.740], ["M9", 173.080, 89.740], ["M9", 173.080, 94.740],
  ["M9", 29.080, 134.740], ["M9", 29.080, 139.740], ["M9", 29.080, 144.740],
  ["M9", 23.080, 134.740], ["M9", 23.080, 139.740], ["M9", 23.080, 144.740],
  ["M9", 131.080, 134.740], ["M9", 131.080, 139.740], ["M9", 131.080, 144.740],
  ["M9", 125.080, 134.740], ["M9", 125.080, 139.740], ["M9", 125.080, 144.740],
  ["M9", 119.080, 134.740], ["M9", 119.080, 139.740], ["M9", 119.080, 144.740],
  ["M9", 83.080, 184.740], ["M9", 83.080, 189.740], ["M9", 83.080, 194.740],
  ["M9", 77.080, 184.740], ["M9", 77.080, 189.740], ["M9", 77.080, 194.740],
  ["M9", 71.080, 184.740], ["M9", 71.080, 189.740], ["M9", 71.080, 194.740],
]

# ------------------------------------------------------------------------------
# Clock crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_port.request_held", "u_csr.access_done"]
reason = "request and done levels of the register port's four-phase handshake, two stages each"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_reset_sync.*", "u_reg_port.u_request_sync.*"]
reason = "the core reset is asserted asynchronously and released through two-stage synchronisers"

[[crossing]]
scheme = "other"
from   = ["core_rst_n"]
to     = ["u_group_hi.grp_rst_n", "u_group_lo.grp_rst_n"]
reason = "each group releases its reset through its own two-stage synchroniser, which the group's crossings check judges"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.held_write", "u_reg_port.held_addr", "u_reg_port.held_wdata"]
reason = "the command is held while the request level is high and copied on the rise of its synchronised copy"

[[crossing]]
scheme = "qualified"
from   = ["u_csr.access_rdata", "u_csr.access_error"]
reason = "the read result is held while the done level is high and copied once its synchronised copy is seen"

# ------------------------------------------------------------------------------
# Coverage exclusions
# ------------------------------------------------------------------------------

[[coverage.exclude]]
module = "sch_mbist"
text   = ["checking && mismatch"]
reason = "a March C- read mismatches only on a defective macro, and no port reaches a macro while its engine holds it, so the simulation models always return the word last written"
