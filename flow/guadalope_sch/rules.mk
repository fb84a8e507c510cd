# ==============================================================================
# rules.mk : make targets of the top level
# ==============================================================================

FLOW_HOME   ?= /opt/orfs/flow
TOP_WORK    ?= $(abspath $(BUILD)/guadalope_sch)
TOP_RESULTS  = $(TOP_WORK)/results/asap7/guadalope_sch/base
TOP_VIEWS   ?= $(abspath $(VIEWS_DIR))
TOP_THREADS ?= 4
TOP_GROUP_DB = $(GROUP_RESULTS)/3_place.odb

# DFFHQx4 has no scan twin, and the platform resets DONT_USE_CELLS unless it
# comes from the command line. SLVT is barred from synthesis and repair, and
# only the matcher loop's cells are put on it (vt_plan.tcl).
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_SL

TOP_ORFS = $(MAKE) -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/guadalope_sch/config.mk \
  WORK_HOME=$(TOP_WORK) GROUP_VIEWS=$(TOP_VIEWS) \
  NUM_CORES=$(TOP_THREADS) DONT_USE_CELLS="$(TOP_DONT_USE)"

TOP_OPENROAD = timeout 3600 openroad -no_init -threads $(TOP_THREADS) -exit

.PHONY: top-views synth-top floorplan-top place-top ir-early ir-place report-top picture-top early-top ci-top \
  power-sources check-power-sources

# ------------------------------------------------------------------------------
# Implementation
# ------------------------------------------------------------------------------

# The group's views come from views-group, which rebuilds only what changed.
# Views from another folder (TOP_VIEWS=DIR) are taken as they are.
TOP_VIEW_FILES = $(addprefix $(TOP_VIEWS)/sch_input_group.,lef ss.lib ff.lib tt.lib)

ifeq ($(TOP_VIEWS),$(abspath $(VIEWS_DIR)))
top-views: views-group
	ls $(TOP_VIEW_FILES) > /dev/null
else
top-views:
	ls $(TOP_VIEW_FILES) > /dev/null
endif

synth-top: top-views
	$(TOP_ORFS) synth

floorplan-top: synth-top
	$(TOP_ORFS) floorplan

# Placement is redone from synthesis when any of its inputs changes. ORFS
# goes by file dates and does not see its hooks change, so its folders are
# emptied first. Only the group's abstract is an input here: its timing views
# change from the clock tree on.
TOP_PLACE_IN = $(wildcard rtl/*.sv) constraints/guadalope_sch.func.sdc flow/guadalope_sch/config.mk \
  $(addprefix flow/guadalope_sch/,$(addsuffix .tcl,setup outline floorplan pdn pdn_switched scan_swap \
  matcher_region matcher_release post_global_place scan_chains connect ingress_pins vt_plan test_nets)) \
  flow/lib/scan.tcl flow/lib/scan_domains.tcl

# The abstract counts by its content, wherever the views lie.
top_abstract_hash = $(shell sha256sum < $(TOP_VIEWS)/sch_input_group.lef 2> /dev/null | cut -c1-64)

place-top: top-views
	$(call stage,$(TOP_WORK)/stamps/place,$(TOP_PLACE_IN),$(TOP_DONT_USE) $(top_abstract_hash),$(TOP_RESULTS)/3_place.odb,do-place-top)

# ORFS's own timing repair after placement is step 3_6, which the later stages
# do not read, so its database becomes 3_place.odb.
.PHONY: do-place-top
do-place-top:
	rm -rf $(foreach kind,results logs objects reports,$(TOP_WORK)/$(kind)/asap7/guadalope_sch)
	$(TOP_ORFS) place place_repair_timing
	cp $(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP_RESULTS)/3_place.odb
	TOP_DB=$(TOP_RESULTS)/3_place.odb $(TOP_OPENROAD) flow/guadalope_sch/connect.tcl

# ------------------------------------------------------------------------------
# Clock tree to GDS
# ------------------------------------------------------------------------------

# From the clock tree on, the flow reads backend.mk, which includes config.mk.
# Each stage is redone when its inputs, the group's views among them, change.
TOP_STAMPS  = $(TOP_WORK)/stamps
TOP_BACKEND = flow/guadalope_sch/backend.mk
TOP_ORFS_LATE = $(MAKE) -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/$(TOP_BACKEND) \
  WORK_HOME=$(TOP_WORK) GROUP_VIEWS=$(TOP_VIEWS) \
  NUM_CORES=$(TOP_THREADS) DONT_USE_CELLS="$(TOP_DONT_USE)"

# The top can be built through detailed routing on the group's global-route
# views (TOP_BUILD_VIEWS=DIR) while the group is still routing, and finished on
# its final views (TOP_VIEWS=DIR). The clock tree, global and detailed routing
# and their timing reports read the first, the ECO rounds and the final stage
# the second, which checks that both abstracts are equal.
TOP_BUILD_VIEWS ?= $(TOP_VIEWS)
TOP_BUILD_FILES  = $(addprefix $(TOP_BUILD_VIEWS)/sch_input_group.,lef ss.lib ff.lib tt.lib)
TOP_ORFS_BUILD   = $(MAKE) -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/$(TOP_BACKEND) \
  WORK_HOME=$(TOP_WORK) GROUP_VIEWS=$(TOP_BUILD_VIEWS) \
  NUM_CORES=$(TOP_THREADS) DONT_USE_CELLS="$(TOP_DONT_USE)"

TOP_CTS_IN   = $(TOP_RESULTS)/3_place.odb $(TOP_BACKEND) $(TOP_BUILD_FILES) constraints/guadalope_sch.func.sdc \
  $(addprefix flow/guadalope_sch/,config.mk clock.tcl clock_tree.tcl setup.tcl)
TOP_GRT_IN   = $(TOP_STAMPS)/cts flow/guadalope_sch/route_connect.tcl
TOP_ROUTE_IN = $(TOP_STAMPS)/global_route
TOP_ECO_IN   = $(TOP_STAMPS)/route flow/lib/eco_round.tcl \
  constraints/guadalope_sch.func.sdc constraints/guadalope_sch.shift.sdc $(TOP_FINAL_FILES)
TOP_FINAL_IN = $(TOP_STAMPS)/eco flow/guadalope_sch/final_report.tcl $(TOP_VIEWS)/sch_input_group.gds

# Timing of a stage after the tree, one corner to a session
top_timing = REPORT_ODB=$(TOP_RESULTS)/$(1) REPORT_SDC=constraints/guadalope_sch.func.sdc \
  REPORT_SETRC=$(SETRC_TCL) REPORT_PARASITICS=$(2) REPORT_SPEF=$(TOP_RESULTS)/6_final.spef \
  REPORT_LIBS='$(TOP_$(3)_LIBS)' \
  timeout 3600 openroad -no_init -no_splash -exit -threads $(TOP_THREADS) \
  flow/lib/stage_timing.tcl > $(TOP_WORK)/$(4).log

TOP_SS_LIBS = $(SS_LIBS) $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_128x64.lib $(TOP_VIEWS)/sch_input_group.ss.lib
TOP_FF_LIBS = $(FF_LIBS) $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_128x64.lib $(TOP_VIEWS)/sch_input_group.ff.lib
TOP_BUILD_SS_LIBS = $(SS_LIBS) $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_128x64.lib $(TOP_BUILD_VIEWS)/sch_input_group.ss.lib
TOP_BUILD_FF_LIBS = $(FF_LIBS) $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_128x64.lib $(TOP_BUILD_VIEWS)/sch_input_group.ff.lib

.PHONY: cts-top global-route-top route-top eco-top final-top do-cts-top do-global-route-top do-route-top \
  do-eco-top do-final-top

cts-top: place-top
	$(call stage,$(TOP_STAMPS)/cts,$(TOP_CTS_IN),$(TOP_DONT_USE),$(TOP_RESULTS)/4_cts.odb,do-cts-top)

do-cts-top: kit-libs
	$(TOP_ORFS_BUILD) do-4_1_cts do-4_cts
	$(call top_timing,4_cts.odb,placement,BUILD_SS,cts_slow)
	$(call top_timing,4_cts.odb,placement,BUILD_FF,cts_fast)

global-route-top: cts-top
	$(call stage,$(TOP_STAMPS)/global_route,$(TOP_GRT_IN),,$(TOP_RESULTS)/5_1_grt.odb,do-global-route-top)

do-global-route-top: kit-libs
	$(TOP_ORFS_BUILD) do-5_1_grt
	$(call top_timing,5_1_grt.odb,global_routing,BUILD_SS,grt_slow)
	$(call top_timing,5_1_grt.odb,global_routing,BUILD_FF,grt_fast)

TOP_ROUTE_SETUP_FLOOR ?= -25
TOP_ROUTE_HOLD_FLOOR  ?= -5

route-top: global-route-top
	tclsh flow/lib/route_gate.tcl $(TOP_WORK)/logs/asap7/guadalope_sch/base/5_1_grt.log \
	  $(TOP_WORK)/grt_slow.log $(TOP_WORK)/grt_fast.log $(TOP_ROUTE_SETUP_FLOOR) $(TOP_ROUTE_HOLD_FLOOR)
	$(call stage,$(TOP_STAMPS)/route,$(TOP_ROUTE_IN),,$(TOP_RESULTS)/5_2_route.odb,do-route-top)

# The router's own database is kept, so that the ECO below always starts
# from it.
do-route-top:
	$(TOP_ORFS_BUILD) do-5_2_route
	cp $(TOP_RESULTS)/5_2_route.odb $(TOP_RESULTS)/5_2_route_drt.odb

# ECO rounds on the routed database (flow/lib/eco_round.tcl), on the group's
# final views: slew at FF and SS, setup at SS, then hold at FF in functional and
# shift mode, each on parasitics extracted from the routed database in a
# session that holds its corner alone. The final stage takes the last round's database.
TOP_FINAL_FILES = $(addprefix $(TOP_VIEWS)/sch_input_group.,lef ss.lib ff.lib)
TOP_ECO_ARGS = ECO_LAYERS='M2-M7 M4-M7' ECO_ADJUST='M2-M7 0.25 M2 0.20 M4 0.15 M6 0.10' ECO_DONT_USE='$(TOP_DONT_USE)'
TOP_ECO_SETUP_MARGIN ?= 5

# Hold aims 12 ps over zero: flat timing, which counts the port budgets from
# the mean of both levels' registers, read the crossbar backpressure inputs
# at -23.5 ps where the top's sign-off read -6.73 ps at FF (run 20).
TOP_ECO_HOLD_MARGIN  ?= 12

# Design rounds come first, at FF, where the matcher's long nets had the
# worst slew on extracted wires (run 24: 33 pins at FF, 17 at SS), and then
# at SS, where run 27 still left two pins 6 ps over the limit after the FF
# round had found none. The margin is in percent, as the flow's slew margin.
TOP_ECO_SLEW_MARGIN ?= 20
TOP_ECO_SLEW_CORNERS = FF SS

eco-top: route-top
	$(call stage,$(TOP_STAMPS)/eco,$(TOP_ECO_IN),$(TOP_ECO_SLEW_CORNERS) $(TOP_ECO_SLEW_MARGIN) $(TOP_ECO_SETUP_MARGIN) $(TOP_ECO_HOLD_MARGIN),$(TOP_RESULTS)/5_2_route.odb,do-eco-top)

do-eco-top: kit-libs
	$(call eco_round,$(TOP_FF_LIBS),$(TOP_RESULTS)/5_2_route_drt.odb,$(TOP_RESULTS)/5_2_eco_slew.odb,constraints/guadalope_sch.func.sdc,design,$(TOP_ECO_SLEW_MARGIN),$(TOP_WORK)/eco_slew,$(TOP_THREADS),$(TOP_ECO_ARGS))
	$(call eco_round,$(TOP_SS_LIBS),$(TOP_RESULTS)/5_2_eco_slew.odb,$(TOP_RESULTS)/5_2_eco_slew_ss.odb,constraints/guadalope_sch.func.sdc,design,$(TOP_ECO_SLEW_MARGIN),$(TOP_WORK)/eco_slew_ss,$(TOP_THREADS),$(TOP_ECO_ARGS))
	$(call eco_round,$(TOP_SS_LIBS),$(TOP_RESULTS)/5_2_eco_slew_ss.odb,$(TOP_RESULTS)/5_2_eco_setup.odb,constraints/guadalope_sch.func.sdc,setup,$(TOP_ECO_SETUP_MARGIN),$(TOP_WORK)/eco_setup,$(TOP_THREADS),$(TOP_ECO_ARGS))
	$(call eco_round,$(TOP_FF_LIBS),$(TOP_RESULTS)/5_2_eco_setup.odb,$(TOP_RESULTS)/5_2_eco_hold.odb,constraints/guadalope_sch.func.sdc,hold,$(TOP_ECO_HOLD_MARGIN),$(TOP_WORK)/eco_hold,$(TOP_THREADS),$(TOP_ECO_ARGS))
	$(call eco_round,$(TOP_FF_LIBS),$(TOP_RESULTS)/5_2_eco_hold.odb,$(TOP_RESULTS)/5_2_eco_shift.odb,constraints/guadalope_sch.shift.sdc,hold,$(TOP_ECO_HOLD_MARGIN),$(TOP_WORK)/eco_shift,$(TOP_THREADS),$(TOP_ECO_ARGS))
	cp $(TOP_RESULTS)/5_2_eco_shift.odb $(TOP_RESULTS)/5_2_route.odb

final-top: eco-top
	$(call stage,$(TOP_STAMPS)/final,$(TOP_FINAL_IN),,$(TOP_RESULTS)/6_final.gds,do-final-top)

do-final-top: kit-libs
	cmp $(TOP_BUILD_VIEWS)/sch_input_group.lef $(TOP_VIEWS)/sch_input_group.lef
	$(TOP_ORFS_LATE) do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(TOP_ORFS_LATE) do-gds
	$(call top_timing,6_final.odb,spef,SS,final_slow)
	$(call top_timing,6_final.odb,spef,FF,final_fast)

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

ir-early: floorplan-top
	TOP_DB=$(TOP_RESULTS)/2_floorplan.odb TOP_OUT=$(TOP_WORK)/ir TOP_VIEWS=$(TOP_VIEWS) \
	  TOP_GROUP_DB=$(TOP_GROUP_DB) $(TOP_OPENROAD) flow/guadalope_sch/ir_early.tcl

# Feed points of the sign-off's drop analysis from the floorplan's bump map.
# check-power-sources fails when the committed list differs.
power-sources: floorplan-top
	TOP_DB=$(TOP_RESULTS)/2_floorplan.odb TOP_SOURCES=signoff/guadalope_sch.sources.toml \
	  $(TOP_OPENROAD) flow/guadalope_sch/power_sources.tcl

check-power-sources: floorplan-top
	TOP_DB=$(TOP_RESULTS)/2_floorplan.odb TOP_SOURCES=$(TOP_WORK)/sources.toml \
	  $(TOP_OPENROAD) flow/guadalope_sch/power_sources.tcl
	diff signoff/guadalope_sch.sources.toml $(TOP_WORK)/sources.toml || \
	  { echo "signoff/guadalope_sch.sources.toml does not match the floorplan: make power-sources"; exit 1; }

# The same estimate with the placed cells in place of the tap cells
ir-place: place-top
	TOP_DB=$(TOP_RESULTS)/3_place.odb TOP_OUT=$(TOP_WORK)/ir_place TOP_VIEWS=$(TOP_VIEWS) \
	  TOP_GROUP_DB=$(TOP_GROUP_DB) $(TOP_OPENROAD) flow/guadalope_sch/ir_early.tcl

report-top: place-top
	TOP_DB=$(TOP_RESULTS)/3_place.odb TOP_OUT=$(TOP_WORK)/timing TOP_VIEWS=$(TOP_VIEWS) \
	  TOP_GROUP_DB=$(TOP_GROUP_DB) $(TOP_OPENROAD) flow/guadalope_sch/report_place.tcl

picture-top: place-top
	TOP_DB=$(TOP_RESULTS)/3_place.odb TOP_BOXES=$(TOP_WORK)/place_boxes.txt \
	  $(TOP_OPENROAD) flow/guadalope_sch/picture.tcl
	timeout 600 $(PYTHON_EXE) flow/guadalope_sch/picture.py $(TOP_WORK)/place_boxes.txt runs/guadalope_sch_place.png

# ------------------------------------------------------------------------------
# Early check
# ------------------------------------------------------------------------------

early-top: place-top
	signoff run signoff/guadalope_sch.toml --early $(TOP_RESULTS)/3_place.odb --out $(TOP_WORK)/early \
	  -D views=$(TOP_VIEWS)

# CI stops at global placement to stay within its time
ci-top: floorplan-top
	$(TOP_ORFS) 3_3_place_gp
	signoff run signoff/guadalope_sch.toml --early $(TOP_RESULTS)/3_3_place_gp.odb --out $(TOP_WORK)/early \
	  -D views=$(TOP_VIEWS)

all: place-top

# ------------------------------------------------------------------------------
# Scan hooks on bad inputs
# ------------------------------------------------------------------------------

# Each netlist in tests/cases/scan_*.v goes through the swap and the stitch.
# The good one must pass, and each other must stop with its own message.
SCAN_CASES = good:PASS clock_logic:FLW-9051 stray_clock:FLW-9060 empty_chain:FLW-9063

.PHONY: scan-selftest
scan-selftest:
	@mkdir -p $(BUILD)/scan-selftest
	@failures=0; \
	for entry in $(SCAN_CASES); do \
	  name=$${entry%%:*}; expect=$${entry#*:}; log=$(BUILD)/scan-selftest/$$name.log; \
	  if CASE_NETLIST=tests/cases/scan_$$name.v timeout 300 openroad -no_init -no_splash -exit -threads 1 \
	      tests/cases/scan_case.tcl > $$log 2>&1; then result=PASS; else result=FAIL; fi; \
	  if [ $$expect = PASS ]; then \
	    [ $$result = PASS ] || { echo "$$name: failed on a good netlist"; failures=$$((failures + 1)); continue; }; \
	  elif [ $$result = PASS ]; then \
	    echo "$$name: passed a bad netlist"; failures=$$((failures + 1)); continue; \
	  elif ! grep -q "$$expect" $$log; then \
	    echo "$$name: failed, but without $$expect"; failures=$$((failures + 1)); continue; \
	  fi; \
	  echo "$$name: $$result as expected $$(grep -m1 -o "$$expect.*" $$log || true)"; \
	done; \
	if [ $$failures -ne 0 ]; then echo "SCAN SELFTEST FAIL ($$failures cases)"; exit 1; fi; \
	echo "SCAN SELFTEST PASS"
