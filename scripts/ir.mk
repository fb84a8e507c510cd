# ==============================================================================
# ir.mk : own static drop check of both levels
# ==============================================================================

IR_DIR      ?= $(BUILD)/ir_drop
IR_THREADS  ?= 3
IR_TIMEOUT  ?= 3600
IR_OPENROAD  = timeout $(IR_TIMEOUT) openroad -no_init -no_splash -exit -threads $(IR_THREADS) scripts/ir_drop.tcl

IR_GROUP_ODB   ?= $(BUILD)/sch_input_group/results/asap7/sch_input_group/base/6_final.odb
IR_TOP_ODB     ?= $(BUILD)/guadalope_sch/results/asap7/guadalope_sch/base/6_final.odb

# The instance tables that sign-off's power check writes before it stops
IR_GROUP_POWER ?= $(BUILD)/signoff/sch_input_group/power/instances.tsv
IR_TOP_POWER   ?= $(BUILD)/signoff/guadalope_sch/power/instances.tsv

# Specification's macro figures, the load factor and the typical supply
IR_SETTINGS = IR_SETRC=$(FLOW_HOME)/platforms/asap7/setRC.tcl \
  IR_MACRO_MW='fakeregfile_64x64 2.0 fakeram7_128x64 1.5' \
  IR_SCALE=1.25 IR_SUPPLY=0.70

# ir_group_run POWER, LIMITS
ir_group_run = $(IR_SETTINGS) IR_LEVEL=group IR_ODB=$(IR_GROUP_ODB) IR_POWER=$(1) IR_LIMITS=$(2) $(IR_OPENROAD)
IR_GROUP_LIMITS := signoff/sch_input_group.limits.toml

IR_TOP_RUN = $(IR_SETTINGS) IR_LEVEL=top IR_ODB=$(IR_TOP_ODB) IR_POWER=$(IR_TOP_POWER) \
  IR_LIMITS=signoff/guadalope_sch.limits.toml IR_SOURCES=signoff/guadalope_sch.sources.toml \
  IR_BLOCK=sch_input_group IR_GROUP_POWER=$(IR_GROUP_POWER) IR_GROUP_LIMITS=$(IR_GROUP_LIMITS) \
  IR_GROUP_ODB=$(IR_GROUP_ODB) IR_LEFS='$(GROUP_LEFS)' $(IR_OPENROAD)

.PHONY: ir-drop ir-drop-group ir-drop-top ir-drop-top-flat ir-drop-bad-input

ir-drop: ir-drop-group ir-drop-top

ir-drop-group:
	mkdir -p $(IR_DIR)/group
	IR_OUT=$(IR_DIR)/group $(call ir_group_run,$(IR_GROUP_POWER),$(IR_GROUP_LIMITS)) 2>&1 | tee $(IR_DIR)/group/check.log
	grep -q '^IR DROP PASS' $(IR_DIR)/group/check.log

# The top as sign-off sees it, each group one load on its pins
ir-drop-top:
	mkdir -p $(IR_DIR)/top
	IR_OUT=$(IR_DIR)/top IR_MODEL=abstract $(IR_TOP_RUN) 2>&1 | tee $(IR_DIR)/top/check.log
	grep -q '^IR DROP PASS' $(IR_DIR)/top/check.log

# The top with both groups' grids and cells copied in
ir-drop-top-flat:
	mkdir -p $(IR_DIR)/top_flat
	IR_OUT=$(IR_DIR)/top_flat IR_MODEL=flat $(IR_TOP_RUN) 2>&1 | tee $(IR_DIR)/top_flat/check.log
	grep -q '^IR DROP PASS' $(IR_DIR)/top_flat/check.log

# Each case writes a changed copy of the group's power table or limits and
# names, in its expect line, the failure that the check must then report.
# The check of the unchanged inputs must not report it.
IR_CASES := $(sort $(wildcard tests/cases/ir_*.tcl))

ir-drop-bad-input:
	rm -rf $(IR_DIR)/bad_input
	mkdir -p $(IR_DIR)/bad_input/baseline
	IR_OUT=$(IR_DIR)/bad_input/baseline $(call ir_group_run,$(IR_GROUP_POWER),$(IR_GROUP_LIMITS)) > $(IR_DIR)/bad_input/baseline.log 2>&1 || true
	grep -q '^IR DROP' $(IR_DIR)/bad_input/baseline.log
	@failures=0; \
	for case in $(IR_CASES); do \
	  name=$$(basename $$case .tcl); \
	  folder=$(abspath $(IR_DIR))/bad_input/$$name; \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  if [ -z "$$expect" ]; then echo "$$name: no expect line"; failures=$$((failures + 1)); continue; fi; \
	  mkdir -p $$folder; \
	  CASE_POWER=$(IR_GROUP_POWER) CASE_LIMITS=$(IR_GROUP_LIMITS) CASE_OUT=$$folder \
	    tclsh $$case > $$folder.apply.log 2>&1 || true; \
	  if [ ! -f $$folder/instances.tsv ] || [ ! -f $$folder/limits.toml ]; then \
	    echo "$$name: the case did not apply"; failures=$$((failures + 1)); continue; fi; \
	  if IR_OUT=$$folder $(call ir_group_run,$$folder/instances.tsv,$$folder/limits.toml) > $$folder.log 2>&1; then \
	    echo "$$name: the check passed a bad input"; failures=$$((failures + 1)); continue; fi; \
	  if grep -Eq "$$expect" $(IR_DIR)/bad_input/baseline.log; then \
	    echo "$$name: the unchanged inputs already fail this way"; failures=$$((failures + 1)); continue; fi; \
	  if ! grep -Eq "$$expect" $$folder.log; then \
	    echo "$$name: the check failed, but not with /$$expect/"; failures=$$((failures + 1)); continue; fi; \
	  echo "$$name: failed as expected: $$(grep -E "$$expect" $$folder.log | head -n 1)"; \
	done; \
	if [ -z "$(IR_CASES)" ]; then echo "no case in tests/cases"; failures=1; fi; \
	if [ $$failures -ne 0 ]; then echo "IR BAD INPUT FAIL ($$failures cases)"; exit 1; fi; \
	echo "IR BAD INPUT SHOWN ($(words $(IR_CASES)) cases)"

# ------------------------------------------------------------------------------
# Placement estimate at the Liberty figures
# ------------------------------------------------------------------------------

# A grid change is judged before routing. Every macro draws its Liberty
# figure in the workload, as in sign-off, and the logic's total (the group's
# from its sign-off table, the top's an estimate) is spread over the placed
# cells by area.
IR_PLACE_DIR      ?= $(IR_DIR)/place
IR_LIBERTY_MW      = fakeregfile_64x64 4.712 fakeram7_128x64 2.3
IR_GROUP_LOGIC_MW ?= 4.98
IR_TOP_LOGIC_MW   ?= 8.0
IR_PLACE_TABLE     = timeout 600 openroad -no_init -no_splash -exit -threads 1 scripts/ir_place_table.tcl
IR_PLACE_SETTINGS  = IR_SETRC=$(FLOW_HOME)/platforms/asap7/setRC.tcl IR_MACRO_MW='$(IR_LIBERTY_MW)' \
  IR_SCALE=1.0 IR_SUPPLY=0.70

.PHONY: ir-drop-place-group ir-drop-place-top

ir-drop-place-group: place-group
	mkdir -p $(IR_PLACE_DIR)/group
	TABLE_ODB=$(GROUP_RESULTS)/3_place.odb TABLE_MACRO_MW='$(IR_LIBERTY_MW)' TABLE_LOGIC_MW=$(IR_GROUP_LOGIC_MW) \
	  TABLE_OUT=$(IR_PLACE_DIR)/group/instances.tsv $(IR_PLACE_TABLE)
	IR_OUT=$(IR_PLACE_DIR)/group $(IR_PLACE_SETTINGS) IR_LEVEL=group IR_ODB=$(GROUP_RESULTS)/3_place.odb \
	  IR_POWER=$(IR_PLACE_DIR)/group/instances.tsv IR_LIMITS=$(IR_GROUP_LIMITS) $(IR_OPENROAD) \
	  2>&1 | tee $(IR_PLACE_DIR)/group/check.log
	grep -q '^IR DROP PASS' $(IR_PLACE_DIR)/group/check.log

ir-drop-place-top: ir-drop-place-group place-top
	mkdir -p $(IR_PLACE_DIR)/top
	TABLE_ODB=$(TOP_RESULTS)/3_place.odb TABLE_MACRO_MW='$(IR_LIBERTY_MW) sch_input_group 0' \
	  TABLE_LOGIC_MW=$(IR_TOP_LOGIC_MW) TABLE_OUT=$(IR_PLACE_DIR)/top/instances.tsv $(IR_PLACE_TABLE)
	IR_OUT=$(IR_PLACE_DIR)/top $(IR_PLACE_SETTINGS) IR_LEVEL=top IR_ODB=$(TOP_RESULTS)/3_place.odb \
	  IR_POWER=$(IR_PLACE_DIR)/top/instances.tsv IR_LIMITS=signoff/guadalope_sch.limits.toml \
	  IR_SOURCES=signoff/guadalope_sch.sources.toml IR_BLOCK=sch_input_group \
	  IR_GROUP_POWER=$(IR_PLACE_DIR)/group/instances.tsv IR_GROUP_LIMITS=$(IR_GROUP_LIMITS) IR_MODEL=abstract \
	  $(IR_OPENROAD) 2>&1 | tee $(IR_PLACE_DIR)/top/check.log
	grep -q '^IR DROP PASS' $(IR_PLACE_DIR)/top/check.log
