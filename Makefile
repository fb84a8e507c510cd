# ==============================================================================
# Makefile : every build of Guadalope-SCH from the checkout
# ==============================================================================

SHELL         := /bin/bash
.SHELLFLAGS   := -eo pipefail -c
.DEFAULT_GOAL := all

NUM_CORES ?= 4
FLOW_HOME ?= /opt/orfs/flow
BUILD     ?= build
VIEWS_DIR ?= $(BUILD)/views

export NUM_CORES

# ------------------------------------------------------------------------------
# Stage stamps
# ------------------------------------------------------------------------------

# A stage is redone when the content of its inputs or settings changes. Its
# stamp holds their hash rather than a date, because build/ can come back from
# an earlier session with any dates.
stage_hash = { sha256sum $(1); echo '$(2)'; } | sha256sum | cut -c1-64

# stage STAMP, INPUTS, SETTINGS, RESULT, RECIPE TARGET
define stage
	@mkdir -p $(dir $(1))
	@hash=$$($(call stage_hash,$(2),$(3))); \
	if [ -f $(1) ] && [ -e $(4) ] && [ "$$(cat $(1))" = "$$hash" ]; then \
	  echo "$(notdir $(1)): inputs unchanged"; \
	else \
	  rm -f $(1); \
	  $(MAKE) --no-print-directory $(5); \
	  echo "$$hash" > $(1); \
	fi
endef

# ------------------------------------------------------------------------------
# Kit
# ------------------------------------------------------------------------------

ASAP7_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SETRC_TCL := $(FLOW_HOME)/platforms/asap7/setRC.tcl
KIT_DIR   := $(BUILD)/kit

# The clock gate's falling arc carries a condition that disables it while SE
# or ENA is held at 1, so OpenSTA sees no clock behind a gate that test mode
# holds open. The project's own timing reads run-time copies of the sequential
# libraries with that condition removed; the flow's steps read the kit's.
SEQ_FIX   := perl -0pe 's/(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";/$$1/g'
# The kit holds a second SIMPLE_RVT_FF view of a later date with the same
# cells; the flow's platform reads the 211120 one, and so does this list.
kit_libs   = $(sort $(filter-out $(ASAP7_LIB)/asap7sc7p5t_SEQ_% %_nldm_250407.lib.gz,$(wildcard $(ASAP7_LIB)/asap7sc7p5t_*VT_$(1)_nldm_2*)) \
  $(patsubst $(ASAP7_LIB)/%,$(KIT_DIR)/%,$(wildcard $(ASAP7_LIB)/asap7sc7p5t_SEQ_*VT_$(1)_nldm_2*)))
SS_LIBS   := $(call kit_libs,SS)
FF_LIBS   := $(call kit_libs,FF)
TT_LIBS   := $(call kit_libs,TT)

$(KIT_DIR)/asap7sc7p5t_SEQ_%.lib: $(ASAP7_LIB)/asap7sc7p5t_SEQ_%.lib
	@mkdir -p $(KIT_DIR)
	$(SEQ_FIX) $< > $@

.PHONY: kit-libs
kit-libs: $(filter $(KIT_DIR)/%,$(SS_LIBS) $(FF_LIBS) $(TT_LIBS))
REGFILE   := fakeregfile_64x64

# ------------------------------------------------------------------------------
# Input group
# ------------------------------------------------------------------------------

GROUP_DIR      ?= $(BUILD)/sch_input_group
GROUP_WORK     := $(abspath $(GROUP_DIR))
GROUP_RESULTS  := $(GROUP_WORK)/results/asap7/sch_input_group/base
GROUP_REPORTS  := $(GROUP_WORK)/reports/asap7/sch_input_group/base
GROUP_STAMPS   := $(GROUP_WORK)/stamps
GROUP_RTL      := $(shell jq -r '.files[]' designs/sch_input_group.json)
GROUP_CONFIG   := flow/sch_input_group/config.mk
GROUP_BACKEND  := flow/sch_input_group/backend.mk
GROUP_SDC      := constraints/sch_input_group.func.sdc
GROUP_SHIFT    := constraints/sch_input_group.shift.sdc
GROUP_SS_LIBS  := $(SS_LIBS) $(ASAP7_LIB)/$(REGFILE).lib
GROUP_FF_LIBS  := $(FF_LIBS) $(ASAP7_LIB)/$(REGFILE).lib
GROUP_TT_LIBS  := $(TT_LIBS) $(ASAP7_LIB)/$(REGFILE).lib

# The platform sets DONT_USE_CELLS with '=', so the list must come from the
# command line. DFFHQx4 has no scan twin.
GROUP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Mapped with SLVT, the first synthesis had 41% SLVT cells against the 35%
# limit. Synthesis now maps to LVT and RVT, and repair may still use SLVT.
GROUP_SYNTH_DONT_USE := $(GROUP_DONT_USE) *_ASAP7_75t_SL

GROUP_ORFS_BASE = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath $(GROUP_CONFIG)) WORK_HOME=$(GROUP_WORK) NUM_CORES=$(NUM_CORES) \
  VERILOG_FILES='$(abspath $(GROUP_RTL))'
GROUP_ORFS = $(GROUP_ORFS_BASE) DONT_USE_CELLS='$(GROUP_DONT_USE)'

# From the clock tree on, the flow reads backend.mk, which includes config.mk.
GROUP_ORFS_LATE = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath $(GROUP_BACKEND)) WORK_HOME=$(GROUP_WORK) NUM_CORES=$(NUM_CORES) \
  VERILOG_FILES='$(abspath $(GROUP_RTL))' DONT_USE_CELLS='$(GROUP_DONT_USE)'

GROUP_SYNTH_IN = $(GROUP_RTL) $(GROUP_CONFIG) flow/lib/unit_cells.tcl
GROUP_FLOOR_IN = $(GROUP_STAMPS)/synth $(GROUP_SDC) flow/lib/macros.tcl flow/lib/scan.tcl \
  $(addprefix flow/sch_input_group/,setup.tcl size.tcl floorplan.tcl scan_swap.tcl pdn.tcl m6_stripe.tcl)
GROUP_GPL_IN   = $(GROUP_STAMPS)/floorplan flow/sch_input_group/scan_chains.tcl
GROUP_PLACE_IN = $(GROUP_STAMPS)/global_place flow/lib/timing_report.tcl
GROUP_VIEWS_IN = $(GROUP_STAMPS)/place flow/sch_input_group/views.tcl $(GROUP_SHIFT)
GROUP_CTS_IN   = $(GROUP_STAMPS)/place $(GROUP_BACKEND) flow/lib/stage_timing.tcl flow/lib/clock_leaves.tcl \
  $(addprefix flow/sch_input_group/,clock.tcl cts_repair.tcl)
GROUP_GRT_IN   = $(GROUP_STAMPS)/cts
GROUP_ROUTE_IN = $(GROUP_STAMPS)/global_route
GROUP_ECO_IN   = $(GROUP_STAMPS)/route flow/lib/eco_round.tcl $(GROUP_SDC) $(GROUP_SHIFT)
GROUP_FINAL_IN = $(GROUP_STAMPS)/eco

.PHONY: group synth-group floorplan-group global-place-group place-group views-group ci-group
.PHONY: cts-group global-route-group route-group eco-group final-group
group: views-group

# Synthesis
synth-group:
	$(call stage,$(GROUP_STAMPS)/synth,$(GROUP_SYNTH_IN),$(GROUP_SYNTH_DONT_USE),$(GROUP_RESULTS)/1_synth.odb,do-synth-group)

.PHONY: do-synth-group
do-synth-group:
	rm -rf $(GROUP_RESULTS) $(GROUP_REPORTS)
	$(GROUP_ORFS_BASE) DONT_USE_CELLS='$(GROUP_SYNTH_DONT_USE)' do-yosys-canonicalize do-yosys do-1_synth
	tclsh flow/lib/unit_cells.tcl $(GROUP_REPORTS)/synth_stat.txt | tee $(GROUP_REPORTS)/synth_units.txt

# Floorplan, macros, pins, taps, grid and scan flops. Synthesis takes only the
# clock period from the SDC, so the SDC is read afresh here and a change to it
# costs no new synthesis. The stock macro placer is replaced by floorplan.tcl,
# so its step only carries the database on.
floorplan-group: synth-group
	$(call stage,$(GROUP_STAMPS)/floorplan,$(GROUP_FLOOR_IN),$(GROUP_DONT_USE),$(GROUP_RESULTS)/2_floorplan.odb,do-floorplan-group)

.PHONY: do-floorplan-group
do-floorplan-group:
	cp $(GROUP_SDC) $(GROUP_RESULTS)/1_synth.sdc
	$(GROUP_ORFS) do-2_1_floorplan
	cp $(GROUP_RESULTS)/2_1_floorplan.odb $(GROUP_RESULTS)/2_2_floorplan_macro.odb
	$(GROUP_ORFS) do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

# Global placement, with the scan chains stitched by location at its end
global-place-group: floorplan-group
	$(call stage,$(GROUP_STAMPS)/global_place,$(GROUP_GPL_IN),,$(GROUP_RESULTS)/3_3_place_gp.odb,do-global-place-group)

.PHONY: do-global-place-group
do-global-place-group:
	$(GROUP_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# Repair, detailed placement and the slow-corner timing report
place-group: global-place-group
	$(call stage,$(GROUP_STAMPS)/place,$(GROUP_PLACE_IN),,$(GROUP_RESULTS)/3_place.odb,do-place-group)

.PHONY: do-place-group
do-place-group: kit-libs
	$(GROUP_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	REPORT_LIBS='$(GROUP_SS_LIBS)' REPORT_ODB=$(GROUP_RESULTS)/3_place.odb REPORT_SDC=$(GROUP_SDC) \
	  REPORT_SETRC=$(SETRC_TCL) timeout 1800 openroad -no_init -no_splash -exit -threads $(NUM_CORES) \
	  -log $(GROUP_REPORTS)/place_timing.log flow/lib/timing_report.tcl

# Timing of a stage after the tree, one corner to a session
group_timing = REPORT_ODB=$(GROUP_RESULTS)/$(1) REPORT_SDC=$(GROUP_SDC) REPORT_SETRC=$(SETRC_TCL) \
  REPORT_PARASITICS=$(2) REPORT_SPEF=$(GROUP_RESULTS)/6_final.spef REPORT_LIBS='$(GROUP_$(3)_LIBS)' \
  timeout 1800 openroad -no_init -no_splash -exit -threads $(NUM_CORES) \
  flow/lib/stage_timing.tcl > $(GROUP_REPORTS)/$(4).log

# Clock tree, macro clocks and repair at both corners
cts-group: place-group
	$(call stage,$(GROUP_STAMPS)/cts,$(GROUP_CTS_IN),,$(GROUP_RESULTS)/4_cts.odb,do-cts-group)

.PHONY: do-cts-group
do-cts-group: kit-libs
	$(GROUP_ORFS_LATE) do-4_1_cts do-4_cts
	$(call group_timing,4_cts.odb,placement,SS,cts_slow)
	$(call group_timing,4_cts.odb,placement,FF,cts_fast)

# Global route with repair at both corners
global-route-group: cts-group
	$(call stage,$(GROUP_STAMPS)/global_route,$(GROUP_GRT_IN),,$(GROUP_RESULTS)/5_1_grt.odb,do-global-route-group)

.PHONY: do-global-route-group
do-global-route-group: kit-libs
	$(GROUP_ORFS_LATE) do-5_1_grt
	$(call group_timing,5_1_grt.odb,global_routing,SS,grt_slow)
	$(call group_timing,5_1_grt.odb,global_routing,FF,grt_fast)

# Detailed routing starts only with no overflow and timing nearly met, since
# the router takes most of an hour and recovers only tens of ps.
GROUP_ROUTE_SETUP_FLOOR ?= -25
GROUP_ROUTE_HOLD_FLOOR  ?= -5
GROUP_ROUTE_GATE = tclsh flow/lib/route_gate.tcl $(GROUP_WORK)/logs/asap7/sch_input_group/base/5_1_grt.log \
  $(GROUP_REPORTS)/grt_slow.log $(GROUP_REPORTS)/grt_fast.log

route-group: global-route-group
	$(GROUP_ROUTE_GATE) $(GROUP_ROUTE_SETUP_FLOOR) $(GROUP_ROUTE_HOLD_FLOOR)
	$(call stage,$(GROUP_STAMPS)/route,$(GROUP_ROUTE_IN),,$(GROUP_RESULTS)/5_2_route.odb,do-route-group)

# The router's own database is kept, so that the ECO below always starts
# from it.
.PHONY: do-route-group
do-route-group:
	$(GROUP_ORFS_LATE) do-5_2_route
	cp $(GROUP_RESULTS)/5_2_route.odb $(GROUP_RESULTS)/5_2_route_drt.odb

# ECO rounds on the routed database (flow/lib/eco_round.tcl): slew at FF and
# SS, setup at SS, then hold at FF in functional and shift mode, each on parasitics extracted
# from the routed database in a session that holds its corner alone. The
# final stage takes the last round's database.
# The router's session is repeated while each attempt stops on a new pin
# without an access point (DRT-1231); the next attempt clears that pin's net.
eco_env = $(9) ECO_LIBS='$(1)' ECO_SDC=$(4) ECO_REPAIR=$(5) ECO_MARGIN=$(6) ECO_SETRC=$(SETRC_TCL) \
  ECO_RCX=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules ECO_DRC=$(7).drc.rpt
eco_run = timeout 5400 openroad -no_init -no_splash -exit -threads $(1) flow/lib/eco_round.tcl > $(2).log 2>&1
eco_round = $(eco_env) ECO_PHASE=extract ECO_IN=$(2) ECO_OUT=$(3) ECO_SPEF=$(7).before.spef \
    $(call eco_run,$(8),$(7)_extract) && \
  rm -f $(3:.odb=_repair.odb).unwired && \
  for attempt in 1 2 3 4 5 6; do \
    $(eco_env) ECO_PHASE=repair ECO_IN=$(2) ECO_OUT=$(3:.odb=_repair.odb) ECO_SPEF=$(7).before.spef \
      $(call eco_run,$(8),$(7)_repair_$$attempt) && break; \
    [ $$attempt -lt 6 ] && [ $$(cat $(3:.odb=_repair.odb).unwired 2> /dev/null | wc -l) -eq $$attempt ] || exit 1; \
  done && \
  rm -f $(3:.odb=_repair.odb).access && \
  for attempt in 1 2 3 4 5 6; do \
    $(eco_env) ECO_PHASE=route ECO_IN=$(3:.odb=_repair.odb) ECO_OUT=$(3) ECO_SPEF=none \
      $(call eco_run,$(8),$(7)_route_$$attempt) && break; \
    sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$$/\1/p' $(7)_route_$$attempt.log \
      >> $(3:.odb=_repair.odb).access; \
    [ $$attempt -lt 6 ] && [ $$(sort -u $(3:.odb=_repair.odb).access | wc -l) -eq $$attempt ] || exit 1; \
  done && \
  $(eco_env) ECO_PHASE=report ECO_IN=$(3) ECO_OUT=$(3) ECO_SPEF=$(7).after.spef \
    $(call eco_run,$(8),$(7)_report)

GROUP_ECO_ARGS = ECO_LAYERS='M2-M6 M4-M6' ECO_ADJUST='M2-M6 0.25' ECO_DONT_USE='$(GROUP_DONT_USE)'

.PHONY: eco-group do-eco-group
eco-group: route-group
	$(call stage,$(GROUP_STAMPS)/eco,$(GROUP_ECO_IN),$(GROUP_ECO_SLEW_MARGIN) $(GROUP_ECO_SETUP_MARGIN) $(GROUP_ECO_HOLD_MARGIN) $(GROUP_ECO_SHIFT_MARGIN),$(GROUP_RESULTS)/5_2_route.odb,do-eco-group)

# Design rounds come first, at FF and then SS, as in the top. Run 36's group
# left 16 pins of one u_occupancy net up to 351 ps at FF against 320 ps after
# routing. The margin is in percent, as the flow's slew margin.
GROUP_ECO_SLEW_MARGIN  ?= 20
GROUP_ECO_SETUP_MARGIN ?= 5
GROUP_ECO_HOLD_MARGIN  ?= 2
# The shift round's worst endpoints are input ports (top_match_output to
# match_output). Run 33 repaired them to +2.09 ps on global routes, read
# +0.55 ps after routing in the round's own timing, and sign-off read
# -0.91 ps: its launch at the port counts from the clock arrival at a
# register (148.6 ps), where the round's SDC session counts 150.0 ps.
# The shift round therefore aims 3 ps higher. None of these input paths is
# among the worst setup paths at SS of that sign-off (all internal).
GROUP_ECO_SHIFT_MARGIN ?= 5

do-eco-group: kit-libs
	$(call eco_round,$(GROUP_FF_LIBS),$(GROUP_RESULTS)/5_2_route_drt.odb,$(GROUP_RESULTS)/5_2_eco_slew.odb,$(GROUP_SDC),design,$(GROUP_ECO_SLEW_MARGIN),$(GROUP_REPORTS)/eco_slew,$(NUM_CORES),$(GROUP_ECO_ARGS))
	$(call eco_round,$(GROUP_SS_LIBS),$(GROUP_RESULTS)/5_2_eco_slew.odb,$(GROUP_RESULTS)/5_2_eco_slew_ss.odb,$(GROUP_SDC),design,$(GROUP_ECO_SLEW_MARGIN),$(GROUP_REPORTS)/eco_slew_ss,$(NUM_CORES),$(GROUP_ECO_ARGS))
	$(call eco_round,$(GROUP_SS_LIBS),$(GROUP_RESULTS)/5_2_eco_slew_ss.odb,$(GROUP_RESULTS)/5_2_eco_setup.odb,$(GROUP_SDC),setup,$(GROUP_ECO_SETUP_MARGIN),$(GROUP_REPORTS)/eco_setup,$(NUM_CORES),$(GROUP_ECO_ARGS))
	$(call eco_round,$(GROUP_FF_LIBS),$(GROUP_RESULTS)/5_2_eco_setup.odb,$(GROUP_RESULTS)/5_2_eco_hold.odb,$(GROUP_SDC),hold,$(GROUP_ECO_HOLD_MARGIN),$(GROUP_REPORTS)/eco_hold,$(NUM_CORES),$(GROUP_ECO_ARGS))
	$(call eco_round,$(GROUP_FF_LIBS),$(GROUP_RESULTS)/5_2_eco_hold.odb,$(GROUP_RESULTS)/5_2_eco_shift.odb,$(GROUP_SHIFT),hold,$(GROUP_ECO_SHIFT_MARGIN),$(GROUP_REPORTS)/eco_shift,$(NUM_CORES),$(GROUP_ECO_ARGS))
	cp $(GROUP_RESULTS)/5_2_eco_shift.odb $(GROUP_RESULTS)/5_2_route.odb

# The gate must refuse a route with overflow and failing slack.
.PHONY: route-gate-bad-input
route-gate-bad-input:
	! tclsh flow/lib/route_gate.tcl $(foreach log,1 2 3,tests/cases/sch_input_group.route_gate_bad.log) -25 -5

# The round's route session must stop on a touched net that it leaves without
# wires (FLW-9307), on a violation that it cannot clear (FLW-9306) and on a
# listed pin without an access point that names no instance (FLW-9312). Each
# case edits a copy of a routed database (ECO_CASE_DB, the top's by default)
# around one of its nets.
ECO_CASE_DB  ?= $(TOP_RESULTS)/5_2_route_drt.odb
ECO_CASE_NET ?= u_matcher/net8219
ECO_CASE_DIR  = $(BUILD)/eco-bad-input
ECO_CASES    ?= unguided:9307 short:9306 access:9312

.PHONY: eco-bad-input
eco-bad-input:
	@mkdir -p $(ECO_CASE_DIR)
	@failures=0; \
	for case in $(ECO_CASES); do \
	  name=$${case%:*}; code=$${case#*:}; \
	  CASE_IN=$(ECO_CASE_DB) CASE_NET=$(ECO_CASE_NET) CASE_OUT=$(ECO_CASE_DIR)/$$name.odb \
	    timeout 1800 openroad -no_init -no_splash -exit tests/cases/eco_route_$$name.tcl \
	    > $(ECO_CASE_DIR)/$$name.case.log 2>&1 || { echo "FAIL $$name: the case was not built"; failures=1; continue; }; \
	  ECO_LIBS=none ECO_SDC=none ECO_REPAIR=setup ECO_MARGIN=0 ECO_SETRC=none ECO_RCX=none ECO_SPEF=none \
	    ECO_DRC=$(ECO_CASE_DIR)/$$name.drc.rpt $(TOP_ECO_ARGS) ECO_PHASE=route \
	    ECO_IN=$(ECO_CASE_DIR)/$$name.odb ECO_OUT=$(ECO_CASE_DIR)/$$name.out.odb \
	    $(call eco_run,$(TOP_THREADS),$(ECO_CASE_DIR)/$$name) || true; \
	  if grep -q "FLW-$$code" $(ECO_CASE_DIR)/$$name.log; then echo "pass $$name: stopped on FLW-$$code"; \
	  else echo "FAIL $$name: no FLW-$$code in $(ECO_CASE_DIR)/$$name.log"; failures=1; fi; \
	done; \
	exit $$failures

# Fillers, metal fill, extraction, GDS and the final timing at both corners
final-group: eco-group
	$(call stage,$(GROUP_STAMPS)/final,$(GROUP_FINAL_IN),,$(GROUP_RESULTS)/6_final.gds,do-final-group)

.PHONY: do-final-group
do-final-group: kit-libs
	$(GROUP_ORFS_LATE) do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(GROUP_ORFS_LATE) do-gds
	$(call group_timing,6_final.odb,spef,SS,final_slow)
	$(call group_timing,6_final.odb,spef,FF,final_fast)

# Abstract and timing views for the top, one corner to a session
views-group: place-group
	$(call stage,$(GROUP_STAMPS)/views,$(GROUP_VIEWS_IN),,$(VIEWS_DIR)/sch_input_group.tt.lib,do-views-group)

GROUP_VIEW = VIEW_ODB=$(GROUP_RESULTS)/3_place.odb VIEW_SDC=$(GROUP_SDC) VIEW_SETRC=$(SETRC_TCL) \
  timeout 1800 openroad -no_init -no_splash -exit -threads $(NUM_CORES)

.PHONY: do-views-group
do-views-group: kit-libs
	mkdir -p $(VIEWS_DIR)
	VIEW_KIND=lef VIEW_LIBS='$(GROUP_SS_LIBS)' VIEW_OUT=$(VIEWS_DIR)/sch_input_group.lef \
	  $(GROUP_VIEW) -log $(GROUP_REPORTS)/views_lef.log flow/sch_input_group/views.tcl
	VIEW_KIND=lib VIEW_LIBS='$(GROUP_SS_LIBS)' VIEW_OUT=$(VIEWS_DIR)/sch_input_group.ss.lib \
	  $(GROUP_VIEW) -log $(GROUP_REPORTS)/views_ss.log flow/sch_input_group/views.tcl
	VIEW_KIND=lib VIEW_LIBS='$(GROUP_FF_LIBS)' VIEW_OUT=$(VIEWS_DIR)/sch_input_group.ff.lib \
	  $(GROUP_VIEW) -log $(GROUP_REPORTS)/views_ff.log flow/sch_input_group/views.tcl
	VIEW_KIND=lib VIEW_LIBS='$(GROUP_TT_LIBS)' VIEW_OUT=$(VIEWS_DIR)/sch_input_group.tt.lib \
	  $(GROUP_VIEW) -log $(GROUP_REPORTS)/views_tt.log flow/sch_input_group/views.tcl

# Timing views of the group's global route, for the top's clock tree and
# global route while the group is still in detailed routing. The abstract
# stays the placement one, whose pins and obstructions are the same. Each
# corner is written in a session of its own.
VIEWS_GRT_DIR ?= $(BUILD)/views_grt
GROUP_GRT_VIEW = VIEW_ODB=$(GROUP_RESULTS)/5_1_grt.odb VIEW_PARASITICS=global_routing \
  VIEW_SDC=$(GROUP_SDC) VIEW_SETRC=$(SETRC_TCL) timeout 1800 openroad -no_init -no_splash -exit -threads $(NUM_CORES)

.PHONY: views-grt-group do-views-grt-group
views-grt-group: global-route-group views-group
	$(call stage,$(GROUP_STAMPS)/views_grt,$(GROUP_STAMPS)/global_route $(GROUP_STAMPS)/views flow/sch_input_group/views.tcl,,$(VIEWS_GRT_DIR)/sch_input_group.tt.lib,do-views-grt-group)

do-views-grt-group: kit-libs
	mkdir -p $(VIEWS_GRT_DIR)
	cp $(VIEWS_DIR)/sch_input_group.lef $(VIEWS_GRT_DIR)/sch_input_group.lef
	VIEW_KIND=lib VIEW_LIBS='$(GROUP_SS_LIBS)' VIEW_OUT=$(VIEWS_GRT_DIR)/sch_input_group.ss.lib \
	  $(GROUP_GRT_VIEW) -log $(GROUP_REPORTS)/views_grt_ss.log flow/sch_input_group/views.tcl
	VIEW_KIND=lib VIEW_LIBS='$(GROUP_FF_LIBS)' VIEW_OUT=$(VIEWS_GRT_DIR)/sch_input_group.ff.lib \
	  $(GROUP_GRT_VIEW) -log $(GROUP_REPORTS)/views_grt_ff.log flow/sch_input_group/views.tcl
	VIEW_KIND=lib VIEW_LIBS='$(GROUP_TT_LIBS)' VIEW_OUT=$(VIEWS_GRT_DIR)/sch_input_group.tt.lib \
	  $(GROUP_GRT_VIEW) -log $(GROUP_REPORTS)/views_grt_tt.log flow/sch_input_group/views.tcl

# Mean clock latency behind the group's clock port, which the top's tree
# takes as ::group_internal_latency
.PHONY: group-latency
group-latency: kit-libs
	LATENCY_LIBS='$(GROUP_SS_LIBS)' LATENCY_ODB=$(GROUP_RESULTS)/5_1_grt.odb LATENCY_SDC=$(GROUP_SDC) \
	  LATENCY_SETRC=$(SETRC_TCL) timeout 1200 openroad -no_init -no_splash -exit -threads 1 scripts/group_latency.tcl

# Hand-off views of the routed group: abstract, GDS, netlist and one timing
# model a corner, each corner in a session of its own so that no corner's
# delays leak into another's view.
VIEWS_FINAL_DIR ?= $(BUILD)/views_final
GROUP_FINAL_VIEW = VIEW_ODB=$(GROUP_RESULTS)/6_final.odb VIEW_PARASITICS=spef VIEW_SPEF=$(GROUP_RESULTS)/6_final.spef \
  VIEW_SDC=$(GROUP_SDC) VIEW_SETRC=$(SETRC_TCL) timeout 1800 openroad -no_init -no_splash -exit -threads $(NUM_CORES)

.PHONY: views-final-group do-views-final-group
views-final-group: final-group
	$(call stage,$(GROUP_STAMPS)/views_final,$(GROUP_STAMPS)/final flow/sch_input_group/views.tcl,,$(VIEWS_FINAL_DIR)/sch_input_group.gds,do-views-final-group)

do-views-final-group: kit-libs
	mkdir -p $(VIEWS_FINAL_DIR)
	VIEW_KIND=lef VIEW_LIBS='$(GROUP_SS_LIBS)' VIEW_OUT=$(VIEWS_FINAL_DIR)/sch_input_group.lef \
	  $(GROUP_FINAL_VIEW) -log $(GROUP_REPORTS)/views_final_lef.log flow/sch_input_group/views.tcl
	VIEW_KIND=lib VIEW_LIBS='$(GROUP_SS_LIBS)' VIEW_OUT=$(VIEWS_FINAL_DIR)/sch_input_group.ss.lib \
	  $(GROUP_FINAL_VIEW) -log $(GROUP_REPORTS)/views_final_ss.log flow/sch_input_group/views.tcl
	VIEW_KIND=lib VIEW_LIBS='$(GROUP_FF_LIBS)' VIEW_OUT=$(VIEWS_FINAL_DIR)/sch_input_group.ff.lib \
	  $(GROUP_FINAL_VIEW) -log $(GROUP_REPORTS)/views_final_ff.log flow/sch_input_group/views.tcl
	VIEW_KIND=lib VIEW_LIBS='$(GROUP_TT_LIBS)' VIEW_OUT=$(VIEWS_FINAL_DIR)/sch_input_group.tt.lib \
	  $(GROUP_FINAL_VIEW) -log $(GROUP_REPORTS)/views_final_tt.log flow/sch_input_group/views.tcl
	cp $(GROUP_RESULTS)/6_final.v $(VIEWS_FINAL_DIR)/sch_input_group.v
	cp $(GROUP_RESULTS)/6_final.gds $(VIEWS_FINAL_DIR)/sch_input_group.gds

# CI: the flow through global placement, then constraints, macros and supplies
# in both modes. Each check reads its own log, and a missing section fails.
GROUP_CHECK = CHECK_LIBS='$(GROUP_SS_LIBS)' CHECK_ODB=$(GROUP_RESULTS)/3_3_place_gp.odb \
  CHECK_MACROS=6 CHECK_MACRO_ORIENTS='R0 MY' CHECK_SUPPLIES='VDD VSS' \
  timeout 1200 openroad -no_init -no_splash -exit -threads $(NUM_CORES)

ci-group: global-place-group kit-libs
	mkdir -p $(GROUP_REPORTS)
	rm -f $(GROUP_REPORTS)/ci_func.log $(GROUP_REPORTS)/ci_shift.log
	-CHECK_SDC=$(GROUP_SDC) $(GROUP_CHECK) -log $(GROUP_REPORTS)/ci_func.log flow/lib/ci_check.tcl > /dev/null
	-CHECK_SDC=$(GROUP_SHIFT) $(GROUP_CHECK) -log $(GROUP_REPORTS)/ci_shift.log flow/lib/ci_check.tcl > /dev/null
	tclsh flow/lib/ci_verdict.tcl $(GROUP_REPORTS)/ci_func.log
	tclsh flow/lib/ci_verdict.tcl $(GROUP_REPORTS)/ci_shift.log

# The same check on an SDC with a constraint that matches nothing must fail.
.PHONY: ci-group-bad-input
ci-group-bad-input: global-place-group kit-libs
	mkdir -p $(GROUP_REPORTS)
	-CHECK_SDC=tests/cases/sch_input_group.unmatched.sdc $(GROUP_CHECK) \
	  -log $(GROUP_REPORTS)/ci_bad.log flow/lib/ci_check.tcl > /dev/null
	! tclsh flow/lib/ci_verdict.tcl $(GROUP_REPORTS)/ci_bad.log

# Picture of the placed group: DEF from the database, drawn by KLayout
GROUP_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(FLOW_HOME)/platforms/asap7/lef/$(REGFILE).lef

.PHONY: picture-group
picture-group: place-group
	PICTURE_ODB=$(GROUP_RESULTS)/3_place.odb PICTURE_BOXES=$(GROUP_WORK)/place_boxes.txt \
	  timeout 600 openroad -no_init -no_splash -exit flow/sch_input_group/picture.tcl > /dev/null
	PICTURE_BOXES=$(GROUP_WORK)/place_boxes.txt PICTURE_OUT=runs/sch_input_group_place.png \
	  timeout 600 $(PYTHON_EXE) flow/lib/picture.py

# ------------------------------------------------------------------------------
# Top level
# ------------------------------------------------------------------------------

# The top's own rules add their targets to 'all'.
-include flow/guadalope_sch/rules.mk

.PHONY: all
all: group

# ------------------------------------------------------------------------------
# Landing checks
# ------------------------------------------------------------------------------

include scripts/ci.mk
include scripts/netlist.mk
include scripts/timing.mk
include scripts/ir.mk
include scripts/signoff.mk
include scripts/handoff.mk
include scripts/powerup.mk
