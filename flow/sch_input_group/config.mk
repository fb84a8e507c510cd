# ==============================================================================
# config.mk : ORFS settings of the input group
# ==============================================================================

GROUP_FLOW   := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(GROUP_FLOW)/../..)

export DESIGN_NAME     = sch_input_group
export DESIGN_NICKNAME = sch_input_group
export PLATFORM        = asap7

# ------------------------------------------------------------------------------
# Sources and constraints
# ------------------------------------------------------------------------------

# The file list is the design description's, so that synthesis and sign-off
# read the same sources.
export VERILOG_FILES      ?= $(addprefix $(PROJECT_ROOT)/,$(shell jq -r '.files[]' \
                             $(PROJECT_ROOT)/designs/sch_input_group.json))
export SYNTH_HDL_FRONTEND  = slang
export SDC_FILE            = $(PROJECT_ROOT)/constraints/sch_input_group.func.sdc
export GROUP_SDC           = $(SDC_FILE)
export GROUP_SHIFT_SDC     = $(PROJECT_ROOT)/constraints/sch_input_group.shift.sdc
export FLOW_LIB            = $(PROJECT_ROOT)/flow/lib
export GROUP_FLOW

# The flow times shift paths along with the functional ones (see the SDC).
export SCH_TEST_PINS_FREE  = 1

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# The register file has no layout, so the GDS merge must accept its empty cell.
export GDS_ALLOW_EMPTY = fake.*

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# Map at the slow corner with low Vt first; SLVT is held to 35% of cells.
export CORNER                  = WC
export ASAP7_USE_VT            = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS  = 1176

# The stock full-adder map and the first ABC pass give slow carry chains here.
export ADDER_MAP_FILE          :=
export SYNTH_ARGS              = -noabc

# Keep every unit as its own module so that cells and area can be read per unit.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# ------------------------------------------------------------------------------
# Timing corners
# ------------------------------------------------------------------------------

export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Setup repair on the wireless synthesized netlist ground on for tens of
# minutes without gain; synthesis buffers are dropped instead, and timing is
# repaired once the cells are placed.
export REMOVE_ABC_BUFFERS = 1

export PRE_FLOORPLAN_TCL  = $(GROUP_FLOW)/size.tcl
export FOOTPRINT_TCL      = $(GROUP_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(GROUP_FLOW)/scan_swap.tcl
export PDN_TCL            = $(GROUP_FLOW)/pdn.tcl
export POST_PDN_TCL       = $(GROUP_FLOW)/m6_stripe.tcl

# Rows stop 2 um short of each macro, and the tap cells then fence them.
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# The pin step of global placement places the pins again, and the request
# pins need M3 as well as M5 on the band edge (floorplan.tcl).
export IO_PLACER_V = M3 M5

export PLACE_DENSITY        = 0.74
export POST_GLOBAL_PLACE_TCL = $(GROUP_FLOW)/scan_chains.tcl

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# M7 is left to the top, whose straps cross the group to reach its M6 pins.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

export SKIP_REPORT_METRICS = 0
