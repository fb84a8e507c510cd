# ==============================================================================
# ci.mk : checks run on every landing
# ==============================================================================

CI_MAKEFILE    := $(firstword $(MAKEFILE_LIST))
CI_DIR         := $(BUILD)/ci
CI_LOGS        := $(CI_DIR)/logs
CI_GROUP       := $(abspath $(CI_DIR))/sch_input_group
CI_TOP         := $(abspath $(CI_DIR))/guadalope_sch
CI_VIEWS       := $(abspath $(CI_DIR))/views
CI_GROUP_GP    := $(CI_GROUP)/results/asap7/sch_input_group/base/3_3_place_gp.odb
CI_TOP_NETLIST := $(CI_TOP)/results/asap7/guadalope_sch/base/1_2_yosys.v
CI_TOP_PLAN    := $(CI_TOP)/results/asap7/guadalope_sch/base/2_floorplan.odb
CI_TOP_PLACED  := $(CI_TOP)/results/asap7/guadalope_sch/base/3_place.odb

# Mutants join the function checks once the testbench passes (CI_MUTANTS=1),
# and coverage from the RTL freeze on.
# The top goes through its floorplan stage in CI, and is placed only with
# CI_PLACE_TOP=1.
CI_MUTANTS   ?= 1
CI_PLACE_TOP ?= 0

comma := ,
CI_FUNCTION_CHECKS := lock,design,bench,coverage$(if $(filter 1,$(CI_MUTANTS)),$(comma)mutants)

# Threads: the function checks take 8, the flow 4, and the group's checks 2
# at a time, so the three branches that can overlap stay under the machine's
# 15 cores.
CI_FUNCTION_JOBS := 8
CI_FLOW_THREADS  := 4
CI_CHECK_THREADS := 2

# ci_flow THREADS: the flow's own make in CI's folders. It gets -j1 because
# the flow names several ORFS stages in one call, and they must run in order.
ci_flow = $(MAKE) -f $(CI_MAKEFILE) --no-print-directory -j1 GROUP_DIR=$(CI_GROUP) VIEWS_DIR=$(CI_VIEWS) \
  NUM_CORES=$(1) TOP_WORK=$(CI_TOP) TOP_VIEWS=$(CI_VIEWS) TOP_THREADS=$(1)

FLOORPLAN_CHECK = timeout 900 openroad -no_init -no_splash -exit -threads 1 scripts/check_floorplan.tcl

# ------------------------------------------------------------------------------
# Steps
# ------------------------------------------------------------------------------

# ci_step NAME, COMMAND: runs one step into its own log and records its
# verdict and wall time for the summary. Under 'make ci' (CI_KEEP_GOING=1) a
# failed step still lets the steps after it run, and the summary fails.
define ci_step
	@mkdir -p $(CI_LOGS)
	@echo "ci: $(1) started"
	@start=$$(date +%s); \
	if ( $(2) ) > $(CI_LOGS)/$(1).log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "$(1) $$verdict $$seconds" > $(CI_LOGS)/$(1).result; \
	echo "ci: $(1) $$verdict in $$seconds s"; \
	if [ $$verdict = FAIL ]; then tail -n 25 $(CI_LOGS)/$(1).log; [ "$(CI_KEEP_GOING)" = 1 ] || exit 1; fi
endef

# signoff_verdict LOG, VERDICTS: the last line of a signoff run must be one of
# the given verdicts.
signoff_verdict = tail -n 1 $(1) | grep -Eq '^SIGNOFF ($(2))' || \
  { echo "verdict: $$(tail -n 1 $(1))"; exit 1; }

.PHONY: ci ci-function ci-group-function ci-scan-selftest ci-group-place ci-group-checks ci-group-early ci-group-floorplan \
  ci-group-views ci-top-synth ci-top-plan ci-top-place ci-top-early ci-top-floorplan check-floorplan-selftest

ci-function:
	$(call ci_step,function,signoff run signoff/guadalope_sch.toml --only $(CI_FUNCTION_CHECKS) \
	  --out $(CI_DIR)/top-function -j $(CI_FUNCTION_JOBS) \
	  && $(call signoff_verdict,$(CI_LOGS)/function.log,PARTIAL|OPEN))

# The group's coverage and mutants are drawn over its own modules.
ci-group-function: ci-function
	$(call ci_step,group-function,signoff run signoff/sch_input_group.toml --only $(CI_FUNCTION_CHECKS) \
	  --out $(CI_DIR)/group-function -j $(CI_FUNCTION_JOBS) \
	  && $(call signoff_verdict,$(CI_LOGS)/group-function.log,PARTIAL|OPEN))

# The top's scan hooks on small netlists
ci-scan-selftest:
	$(call ci_step,scan-selftest,$(MAKE) -f $(CI_MAKEFILE) --no-print-directory scan-selftest)

# Flow of the group through global placement, then its constraint, macro and
# supply checks. The later steps need only the placed database, so a failed
# check stops none of them.
ci-group-place:
	$(call ci_step,group-place,$(call ci_flow,$(CI_FLOW_THREADS)) global-place-group)

ci-group-checks: ci-group-place
	$(call ci_step,group-checks,$(call ci_flow,$(CI_CHECK_THREADS)) ci-group)

ci-group-early: ci-group-checks
	$(call ci_step,group-early,signoff run signoff/sch_input_group.toml --early $(CI_GROUP_GP) \
	  -D build=$(CI_GROUP) --out $(CI_DIR)/early-sch_input_group -j $(CI_CHECK_THREADS) \
	  && $(call signoff_verdict,$(CI_LOGS)/group-early.log,PARTIAL))

# The group's chains are stitched at global placement, so they are judged.
# Items that the check could not judge yet are shown with the verdict.
ci-group-floorplan: ci-group-early
	$(call ci_step,group-floorplan,FLOORPLAN_ODB=$(CI_GROUP_GP) $(FLOORPLAN_CHECK))
	@grep '^SKIP' $(CI_LOGS)/group-floorplan.log || true

# The top's synthesis reads the group's abstract and Liberty, so the group is
# placed in full and its views written.
ci-group-views: ci-group-place
	$(call ci_step,group-views,$(call ci_flow,$(CI_FLOW_THREADS)) views-group)

ci-top-synth: ci-group-views
	$(call ci_step,top-synth,$(call ci_flow,$(CI_FLOW_THREADS)) synth-top)

ci-top-place: ci-group-views
	$(call ci_step,top-place,$(call ci_flow,$(CI_FLOW_THREADS)) place-top)

ifeq ($(CI_PLACE_TOP),1)
ci-top-early: ci-top-place
	$(call ci_step,top-early,signoff run signoff/guadalope_sch.toml --early $(CI_TOP_PLACED) \
	  -D views=$(CI_VIEWS) --out $(CI_DIR)/early-guadalope_sch -j $(CI_FLOW_THREADS) \
	  && $(call signoff_verdict,$(CI_LOGS)/top-early.log,PARTIAL))

ci-top-floorplan: ci-top-early
	$(call ci_step,top-floorplan,FLOORPLAN_ODB=$(CI_TOP_PLACED) FLOORPLAN_GROUP_ODB=$(CI_GROUP_GP) \
	  $(FLOORPLAN_CHECK))
	@grep '^SKIP' $(CI_LOGS)/top-floorplan.log || true
else
ci-top-early: ci-top-synth
	$(call ci_step,top-early,signoff run signoff/guadalope_sch.toml --early $(CI_TOP_NETLIST) \
	  -D views=$(CI_VIEWS) --out $(CI_DIR)/early-guadalope_sch -j $(CI_FLOW_THREADS) \
	  && $(call signoff_verdict,$(CI_LOGS)/top-early.log,PARTIAL))

# The floorplan stage runs beside the early check of the netlist. It is
# mostly one thread, so it takes the checks' share.
ci-top-plan: ci-top-synth
	$(call ci_step,top-plan,$(call ci_flow,$(CI_CHECK_THREADS)) floorplan-top)

# The top's own chains are stitched at placement, so on the floorplan they
# are shown as not judged.
ci-top-floorplan: ci-top-plan
	$(call ci_step,top-floorplan,FLOORPLAN_ODB=$(CI_TOP_PLAN) FLOORPLAN_GROUP_ODB=$(CI_GROUP_GP) \
	  FLOORPLAN_PRE_SCAN=1 $(FLOORPLAN_CHECK))
	@grep '^SKIP' $(CI_LOGS)/top-floorplan.log || true
endif

# ------------------------------------------------------------------------------
# Landing check
# ------------------------------------------------------------------------------

# The branches run side by side, and every step runs before the summary.
CI_STEPS := function group-function scan-selftest group-place group-checks group-early group-floorplan group-views \
  $(if $(filter 1,$(CI_PLACE_TOP)),top-place,top-synth top-plan) top-early top-floorplan

ci:
	@rm -rf $(CI_LOGS)
	@mkdir -p $(CI_LOGS)
	@start=$$(date +%s); status=0; \
	$(MAKE) -f $(CI_MAKEFILE) --no-print-directory -j4 CI_KEEP_GOING=1 ci-group-function ci-group-floorplan \
	  ci-top-early ci-top-floorplan ci-scan-selftest || status=1; \
	echo; printf '%-18s %-8s %8s\n' step verdict seconds; \
	for step in $(CI_STEPS); do \
	  if [ -f $(CI_LOGS)/$$step.result ]; then \
	    read name verdict seconds < $(CI_LOGS)/$$step.result; \
	    printf '%-18s %-8s %8s\n' $$step $$verdict $$seconds; \
	    [ $$verdict != FAIL ] || status=1; \
	  else \
	    printf '%-18s %-8s %8s\n' $$step NOT-RUN -; status=1; \
	  fi; \
	done; \
	echo "ci: wall time $$(( $$(date +%s) - start )) s"; \
	if [ $$status -ne 0 ]; then echo "CI FAIL"; exit 1; fi; \
	echo "CI PASS"

# ------------------------------------------------------------------------------
# Floorplan check on bad inputs
# ------------------------------------------------------------------------------

# Each case edits a copy of a database and names, in its expect lines, the
# failures that the check must then report. The unchanged database must pass.
# Group cases edit the group after global placement, and the top's cases
# (floorplan_top_*) the top's floorplan stage.
GROUP_FLOORPLAN_CASES := $(filter-out tests/cases/floorplan_top_%,$(sort $(wildcard tests/cases/floorplan_*.tcl)))
TOP_FLOORPLAN_CASES   := $(sort $(wildcard tests/cases/floorplan_top_*.tcl))
SELFTEST_DIR          := $(CI_DIR)/floorplan-selftest

# floorplan_cases NAME, CASES, DATABASE, CHECK_SETTINGS: a shell fragment
# that counts each miss in $$failures
define floorplan_cases
FLOORPLAN_ODB=$(3) $(4) $(FLOORPLAN_CHECK) > $(SELFTEST_DIR)/$(1)_baseline.log 2>&1 \
  || { echo "$(1) baseline: the unchanged database fails"; grep -E '^FAIL|^FLOORPLAN' $(SELFTEST_DIR)/$(1)_baseline.log; \
       failures=$$((failures + 1)); }; \
for case in $(2); do \
  name=$$(basename $$case .tcl); \
  expects=$$(sed -n 's/^# expect: //p' $$case); \
  if [ -z "$$expects" ]; then echo "$$name: no expect line"; failures=$$((failures + 1)); continue; fi; \
  CASE_IN=$(3) CASE_OUT=$(abspath $(SELFTEST_DIR))/$$name.odb \
    timeout 600 openroad -no_init -no_splash -exit -threads 1 $$case > $(SELFTEST_DIR)/$$name.apply.log 2>&1 \
    || true; \
  if [ ! -f $(SELFTEST_DIR)/$$name.odb ]; then \
    echo "$$name: the case did not apply"; failures=$$((failures + 1)); continue; fi; \
  if FLOORPLAN_ODB=$(SELFTEST_DIR)/$$name.odb $(4) $(FLOORPLAN_CHECK) > $(SELFTEST_DIR)/$$name.log 2>&1; then \
    echo "$$name: the check passed a bad input"; failures=$$((failures + 1)); continue; fi; \
  while read -r expect; do \
    if grep -Eq "$$expect" $(SELFTEST_DIR)/$(1)_baseline.log; then \
      echo "$$name: the unchanged database already fails with /$$expect/"; failures=$$((failures + 1)); \
    elif ! grep -Eq "$$expect" $(SELFTEST_DIR)/$$name.log; then \
      echo "$$name: the check failed, but not with /$$expect/"; failures=$$((failures + 1)); \
    else \
      echo "$$name: failed as expected: $$(grep -E "$$expect" $(SELFTEST_DIR)/$$name.log | head -n 1 | cut -c1-150)"; \
    fi; \
  done <<< "$$expects"; \
  rm -f $(SELFTEST_DIR)/$$name.odb; \
done;
endef

check-floorplan-selftest:
	$(call ci_flow,$(CI_FLOW_THREADS)) global-place-group floorplan-top
	rm -rf $(SELFTEST_DIR)
	mkdir -p $(SELFTEST_DIR)
	@failures=0; \
	$(call floorplan_cases,group,$(GROUP_FLOORPLAN_CASES),$(CI_GROUP_GP),) \
	$(call floorplan_cases,top,$(TOP_FLOORPLAN_CASES),$(CI_TOP_PLAN),FLOORPLAN_GROUP_ODB=$(CI_GROUP_GP) FLOORPLAN_PRE_SCAN=1) \
	cases=$(words $(GROUP_FLOORPLAN_CASES) $(TOP_FLOORPLAN_CASES)); \
	if [ $$failures -ne 0 ]; then echo "FLOORPLAN SELFTEST FAIL ($$failures misses in $$cases cases)"; exit 1; fi; \
	echo "FLOORPLAN SELFTEST PASS ($$cases cases)"
