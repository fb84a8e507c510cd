# ==============================================================================
# timing.mk : flat timing and the own target checks
# ==============================================================================

# ------------------------------------------------------------------------------
# Flat timing
# ------------------------------------------------------------------------------

FLAT_DIR           ?= $(BUILD)/flat_timing
# The netlists and parasitics that sign-off writes from each level's final
# database, one SPEF a corner (CORNER stands for SS, TT or FF)
FLAT_TOP_NETLIST   ?= $(BUILD)/signoff/guadalope_sch/layout/final.v
FLAT_TOP_SPEF      ?= $(BUILD)/signoff/guadalope_sch/parasitics/CORNER.spef
FLAT_GROUP_NETLIST ?= $(BUILD)/signoff/sch_input_group/layout/final.v
FLAT_GROUP_SPEF    ?= $(BUILD)/signoff/sch_input_group/parasitics/CORNER.spef
flat_corner_spef    = $(subst CORNER,$(if $(filter ss,$(2)),SS,$(if $(filter tt,$(2)),TT,FF)),$(1))
FLAT_PARASITICS    ?= spef
FLAT_THREADS       ?= 2
FLAT_TIMEOUT       ?= 3600

FLAT_MODES    := func shift
FLAT_CORNERS  := ss tt ff
FLAT_SESSIONS := $(foreach mode,$(FLAT_MODES),$(addprefix $(mode)_,$(FLAT_CORNERS)))

# The kit has one view of each macro for every corner.
FLAT_MACRO_LIBS := $(ASAP7_LIB)/$(REGFILE).lib $(ASAP7_LIB)/fakeram7_128x64.lib
FLAT_LIBS_ss    := $(SS_LIBS) $(FLAT_MACRO_LIBS)
FLAT_LIBS_tt    := $(TT_LIBS) $(FLAT_MACRO_LIBS)
FLAT_LIBS_ff    := $(FF_LIBS) $(FLAT_MACRO_LIBS)

# FLAT_RUN MODE, CORNER, SDC, LOG, SETTINGS: one sta session, with any
# further settings last. Its exit status goes into the log, which the summary
# reads.
define FLAT_RUN
	FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_LIBS='$(FLAT_LIBS_$(2))' FLAT_SDC=$(3) \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_GROUP_NETLIST=$(FLAT_GROUP_NETLIST) \
	  FLAT_TOP_SPEF=$(call flat_corner_spef,$(FLAT_TOP_SPEF),$(2)) \
	  FLAT_GROUP_SPEF=$(call flat_corner_spef,$(FLAT_GROUP_SPEF),$(2)) FLAT_PARASITICS=$(FLAT_PARASITICS) $(5) \
	  timeout $(FLAT_TIMEOUT) sta -no_init -no_splash -exit -threads $(FLAT_THREADS) scripts/flat_timing.tcl \
	  > $(4) 2>&1 && status=0 || status=$$?; echo "FLAT-EXIT $$status" >> $(4)

endef

.PHONY: flat-timing flat-timing-dev flat-timing-bad-input

flat-timing: kit-libs
	mkdir -p $(FLAT_DIR)
	rm -f $(FLAT_DIR)/summary.txt $(foreach session,$(FLAT_SESSIONS),$(FLAT_DIR)/$(session).log)
	$(foreach session,$(FLAT_SESSIONS),$(call FLAT_RUN,$(word 1,$(subst _, ,$(session))),$(word 2,$(subst _, ,$(session))),constraints/guadalope_sch.$(word 1,$(subst _, ,$(session))).sdc,$(FLAT_DIR)/$(session).log))
	tclsh scripts/flat_timing.tcl $(FLAT_DIR) '$(FLAT_SESSIONS)'

# Development run on the placed group and the top's synthesized netlist,
# without parasitics. Its verdict is never a pass.
FLAT_DEV_GROUP_ODB ?= $(GROUP_RESULTS)/3_place.odb
FLAT_DEV_DIR        = $(FLAT_DIR)/netlists
FLAT_PHYSICAL       = set cells {}; foreach lib [[ord::get_db] getLibs] { foreach master [$$lib getMasters] { \
  if {[$$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} { lappend cells [$$master getName] } } }

flat-timing-dev: FLAT_TOP_NETLIST   = $(TOP_RESULTS)/1_2_yosys.v
flat-timing-dev: FLAT_GROUP_NETLIST = $(FLAT_DEV_DIR)/sch_input_group.v
flat-timing-dev: FLAT_PARASITICS    = none
flat-timing-dev:
	mkdir -p $(FLAT_DEV_DIR)
	echo 'read_db $(FLAT_DEV_GROUP_ODB); $(FLAT_PHYSICAL); write_verilog -remove_cells $$cells $(FLAT_GROUP_NETLIST)' \
	  | timeout 600 openroad -no_init -no_splash -exit -threads 1 /dev/stdin > $(FLAT_DEV_DIR)/netlist.log 2>&1
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat-timing FLAT_DIR=$(FLAT_DIR) \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_GROUP_NETLIST=$(FLAT_GROUP_NETLIST) FLAT_PARASITICS=none

# Bad inputs, each in one functional session on the configured netlists: an
# SDC tightened beyond the design, a SPEF of no net of the design, and a copy
# of the group's SPEF without the net between the stages of its reset
# synchroniser. Each must fail in its own way, and the run on the committed
# inputs must not fail that way. FLAT_BAD_CORNER=tt serves while the slow
# corner still fails.
FLAT_BAD_CORNER  ?= ss
FLAT_BAD_DIR      = $(FLAT_DIR)/bad_input
FLAT_BAD_SESSION  = func_$(FLAT_BAD_CORNER)
FLAT_FUNC_SDC     = constraints/guadalope_sch.func.sdc
FLAT_FOREIGN      = FLAT_PARASITICS=spef FLAT_TOP_SPEF=tests/cases/flat_foreign.spef \
  FLAT_GROUP_SPEF=tests/cases/flat_foreign.spef
FLAT_DROPPED_NET  = u_reset_sync/first
FLAT_DROPPED_SPEF = $(FLAT_BAD_DIR)/dropped/sch_input_group.spef
FLAT_UNANNOTATED  = ^FAIL $(FLAT_BAD_SESSION): [0-9]+ unannotated and [0-9]+ partly annotated drivers

flat-timing-bad-input: kit-libs
	rm -rf $(FLAT_BAD_DIR)
	mkdir -p $(FLAT_BAD_DIR)/baseline $(FLAT_BAD_DIR)/tight $(FLAT_BAD_DIR)/foreign $(FLAT_BAD_DIR)/dropped
	tclsh tests/cases/flat_dropped_net.tcl $(call flat_corner_spef,$(FLAT_GROUP_SPEF),$(FLAT_BAD_CORNER)) \
	  $(FLAT_DROPPED_SPEF) $(FLAT_DROPPED_NET)
	$(call FLAT_RUN,func,$(FLAT_BAD_CORNER),$(FLAT_FUNC_SDC),$(FLAT_BAD_DIR)/baseline/$(FLAT_BAD_SESSION).log)
	$(call FLAT_RUN,func,$(FLAT_BAD_CORNER),tests/cases/flat_tight.sdc,$(FLAT_BAD_DIR)/tight/$(FLAT_BAD_SESSION).log)
	$(call FLAT_RUN,func,$(FLAT_BAD_CORNER),$(FLAT_FUNC_SDC),$(FLAT_BAD_DIR)/foreign/$(FLAT_BAD_SESSION).log,$(FLAT_FOREIGN))
	$(call FLAT_RUN,func,$(FLAT_BAD_CORNER),$(FLAT_FUNC_SDC),$(FLAT_BAD_DIR)/dropped/$(FLAT_BAD_SESSION).log,FLAT_GROUP_SPEF=$(FLAT_DROPPED_SPEF))
	tclsh scripts/flat_timing.tcl $(FLAT_BAD_DIR)/baseline $(FLAT_BAD_SESSION) > /dev/null || true
	! tclsh scripts/flat_timing.tcl $(FLAT_BAD_DIR)/tight $(FLAT_BAD_SESSION)
	! tclsh scripts/flat_timing.tcl $(FLAT_BAD_DIR)/foreign $(FLAT_BAD_SESSION)
	! tclsh scripts/flat_timing.tcl $(FLAT_BAD_DIR)/dropped $(FLAT_BAD_SESSION)
	! grep '^FAIL $(FLAT_BAD_SESSION): setup WNS' $(FLAT_BAD_DIR)/baseline/summary.txt
	! grep -E '$(FLAT_UNANNOTATED)' $(FLAT_BAD_DIR)/baseline/summary.txt
	grep '^FAIL $(FLAT_BAD_SESSION): setup WNS' $(FLAT_BAD_DIR)/tight/summary.txt
	grep '^FAIL $(FLAT_BAD_SESSION): the SPEF of top annotated no driver' $(FLAT_BAD_DIR)/foreign/summary.txt
	grep -E '$(FLAT_UNANNOTATED) \(u_group_(lo|hi)/u_reset_sync\\?/' $(FLAT_BAD_DIR)/dropped/summary.txt
	@echo "flat timing failed on all three bad inputs as expected"

# ------------------------------------------------------------------------------
# Target checks
# ------------------------------------------------------------------------------

TARGETS_DIR       ?= $(BUILD)/targets
TARGETS_TOP_ODB   ?= $(TOP_RESULTS)/6_final.odb
TARGETS_GROUP_ODB ?= $(GROUP_RESULTS)/6_final.odb
TARGETS_CASES     := $(sort $(wildcard tests/cases/targets_*.tcl))

TARGETS_CHECK = timeout 1800 openroad -no_init -no_splash -exit -threads 1 scripts/check_targets.tcl

.PHONY: check-targets check-targets-bad-input

check-targets:
	mkdir -p $(TARGETS_DIR)
	TARGETS_TOP_ODB=$(TARGETS_TOP_ODB) TARGETS_GROUP_ODB=$(TARGETS_GROUP_ODB) $(TARGETS_CHECK) 2>&1 \
	  | tee $(TARGETS_DIR)/check.log

# Each case edits a copy of the group database and names, in its expect line,
# the failure that the check must then report. The check of the unchanged
# databases must not report it.
check-targets-bad-input:
	rm -rf $(TARGETS_DIR)/bad_input
	mkdir -p $(TARGETS_DIR)/bad_input
	TARGETS_TOP_ODB=$(TARGETS_TOP_ODB) TARGETS_GROUP_ODB=$(TARGETS_GROUP_ODB) $(TARGETS_CHECK) \
	  > $(TARGETS_DIR)/bad_input/baseline.log 2>&1 || true
	grep -q '^TARGETS CHECK' $(TARGETS_DIR)/bad_input/baseline.log
	@failures=0; \
	for case in $(TARGETS_CASES); do \
	  name=$$(basename $$case .tcl); \
	  output=$(abspath $(TARGETS_DIR))/bad_input/$$name; \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  if [ -z "$$expect" ]; then echo "$$name: no expect line"; failures=$$((failures + 1)); continue; fi; \
	  CASE_IN=$(TARGETS_GROUP_ODB) CASE_OUT=$$output.odb \
	    timeout 600 openroad -no_init -no_splash -exit -threads 1 $$case > $$output.apply.log 2>&1 || true; \
	  if [ ! -f $$output.odb ]; then echo "$$name: the case did not apply"; failures=$$((failures + 1)); continue; fi; \
	  if TARGETS_TOP_ODB=$(TARGETS_TOP_ODB) TARGETS_GROUP_ODB=$$output.odb $(TARGETS_CHECK) > $$output.log 2>&1; then \
	    echo "$$name: the check passed a bad input"; failures=$$((failures + 1)); continue; fi; \
	  if grep -Eq "$$expect" $(TARGETS_DIR)/bad_input/baseline.log; then \
	    echo "$$name: the unchanged databases already fail this way"; failures=$$((failures + 1)); continue; fi; \
	  if ! grep -Eq "$$expect" $$output.log; then \
	    echo "$$name: the check failed, but not with /$$expect/"; failures=$$((failures + 1)); continue; fi; \
	  echo "$$name: failed as expected: $$(grep -E "$$expect" $$output.log | head -n 1)"; \
	done; \
	if [ -z "$(TARGETS_CASES)" ]; then echo "no case in tests/cases"; failures=1; fi; \
	if [ $$failures -ne 0 ]; then echo "TARGETS BAD INPUT FAIL ($$failures cases)"; exit 1; fi; \
	echo "TARGETS BAD INPUT SHOWN ($(words $(TARGETS_CASES)) cases)"
