# ==============================================================================
# config.mk : ORFS settings of the top level
# ==============================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_FLOW     := $(PROJECT_ROOT)/flow/guadalope_sch
GROUP_VIEWS  ?= $(PROJECT_ROOT)/build/views

export DESIGN_NAME     = guadalope_sch
export DESIGN_NICKNAME = guadalope_sch
export PLATFORM        = asap7

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# sch_input_group comes in as its abstract, so only the top's own units and
# the wrappers that both levels share are read.
TOP_UNITS = sch_pkg guadalope_sch sch_matcher sch_credit_meter sch_rate_bank \
            sch_slot_timer sch_xbar_port sch_reg_port sch_csr sch_clamp \
            sch_ram_1p128x64 sch_mbist sch_sync sch_clock_gate

export VERILOG_FILES      = $(foreach unit,$(TOP_UNITS),$(PROJECT_ROOT)/rtl/$(unit).sv)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(PROJECT_ROOT)/constraints/guadalope_sch.func.sdc

export CORNER             = WC
# Synthesis and repair map to RVT and LVT (SLVT is barred on their command
# line). SLVT is loaded for the matcher loop's cells, which vt_plan.tcl puts
# on it.
export ASAP7_USE_VT       = RVT LVT SLVT
export ADDER_MAP_FILE     =
export ABC_AREA           = 1

# The matcher and the credit meter keep their own modules, so that reports and
# the picture find their cells by name
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 1000

# ------------------------------------------------------------------------------
# Macros and the group abstract
# ------------------------------------------------------------------------------

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
                         $(GROUP_VIEWS)/sch_input_group.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib \
                         $(GROUP_VIEWS)/sch_input_group.ss.lib
export GDS_ALLOW_EMPTY = fake.*

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# outline.tcl sizes the L from the group block and the top's cells and hands
# it to initialize_floorplan as a polygon, which cuts the rows at the notch.
export PRE_FLOORPLAN_TCL = $(TOP_FLOW)/outline.tcl
export FOOTPRINT_TCL     = $(TOP_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/scan_swap.tcl
export PDN_TCL           = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL      = $(TOP_FLOW)/pdn_switched.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# LVS of the merged layout takes as taps only the masters that the top's own
# database places, and the group's are TAPCELL_ASAP7_75t_L (its first Vt).
# The top, which names RVT first, would get the R tap and leave the group's
# wells without a tap in that check (run 11).
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_L

# scan_en is left free from placement on, so that repair buffers its 3,100
# loads and the chains get hold repair. The SDC still holds test_mode.
export SCH_TEST_PINS_FREE = 1

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# The placer spreads every region to this one density, so it stays above the
# matcher region's fill as the placer counts it (matcher_region.tcl).
export PLACE_DENSITY          = 0.65
export PRE_GLOBAL_PLACE_TCL   = $(TOP_FLOW)/matcher_region.tcl
export POST_GLOBAL_PLACE_TCL  = $(TOP_FLOW)/post_global_place.tcl

# The matcher loop's cells go to SLVT before repair, and the test_mode and
# scan_en trees are built after it, while no case analysis hides them.
export PRE_RESIZE_TCL         = $(TOP_FLOW)/vt_plan.tcl
export POST_RESIZE_TCL        = $(TOP_FLOW)/test_nets.tcl
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Buffers that timing-driven placement adds belong to no region, and the
# placer keeps them off every region's rows, so the meters' and matcher's
# buffers landed east of their regions (run 19: 994 of the meters' 1,490
# east of the meters, up to x = 206 um). Placement drops them, and repair
# buffers those nets after the regions are released.
export GPL_KEEP_OVERFLOW      = 0
export TNS_END_PERCENT        = 100

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

export PRE_CTS_TCL            = $(TOP_FLOW)/clock.tcl
export POST_CTS_TCL           = $(TOP_FLOW)/clock.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_SDC                = $(SDC_FILE)

# ------------------------------------------------------------------------------
# Run time
# ------------------------------------------------------------------------------

export SKIP_REPORT_METRICS = 1
