# ==============================================================================
# handoff.mk : hand-off package of both levels
# ==============================================================================

# The package is made from the final databases of make signoff, the routed
# group's views and the sign-off runs of both levels. Nothing is rebuilt here,
# and every database, group view and SDC must be the one that its level's
# sign-off run read.
HANDOFF_DIR     ?= $(BUILD)/handoff
HANDOFF_SIGNOFF ?= $(BUILD)/signoff
HANDOFF_VIEWS   ?= $(VIEWS_FINAL_DIR)
HANDOFF_RUN     ?=
HANDOFF_THREADS ?= 4

HANDOFF_TOP      = $(HANDOFF_DIR)/guadalope_sch
HANDOFF_GROUP    = $(HANDOFF_DIR)/sch_input_group
HANDOFF_LOGS     = $(HANDOFF_DIR)/logs
HANDOFF_SOURCES  = $(HANDOFF_LOGS)/sources.txt
HANDOFF_TOP_DB   = $(patsubst $(CURDIR)/%,%,$(TOP_RESULTS))/6_final
HANDOFF_GROUP_DB = $(patsubst $(CURDIR)/%,%,$(GROUP_RESULTS))/6_final
HANDOFF_CLOCKS   = $(shell jq -r '.clocks[].port' designs/guadalope_sch.json)
HANDOFF_REPORT   = $(HANDOFF_SIGNOFF)/$(1)/report.json

# The parasitics are those that sign-off extracted from the database it
# judged and timed. The flow's own extraction of run 11 holds the same values
# and differs only in its header and in how names are escaped. The kit has one
# set of RC rules, so the three corners' files of a level are the same.
HANDOFF_SPEF     = $(HANDOFF_SIGNOFF)/$(1)/parasitics/$(2).spef

HANDOFF_PYTHON   = timeout 1800 $(PYTHON_EXE)
HANDOFF_OPENROAD = timeout 1800 openroad -no_init -no_splash -exit -threads $(HANDOFF_THREADS)

# The rate table has one view for every corner
HANDOFF_LIBS_ss = $(SS_LIBS) $(ASAP7_LIB)/fakeram7_128x64.lib $(HANDOFF_GROUP)/sch_input_group.ss.lib
HANDOFF_LIBS_tt = $(TT_LIBS) $(ASAP7_LIB)/fakeram7_128x64.lib $(HANDOFF_GROUP)/sch_input_group.tt.lib
HANDOFF_LIBS_ff = $(FF_LIBS) $(ASAP7_LIB)/fakeram7_128x64.lib $(HANDOFF_GROUP)/sch_input_group.ff.lib

# handoff_step NAME, COMMAND: one step into its own log, with its wall time
define handoff_step
	@start=$$(date +%s); \
	if ( $(2) ) > $(HANDOFF_LOGS)/$(1).log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
	seconds=$$(( $$(date +%s) - start )); \
	printf '%-16s %-5s %6s s\n' $(1) $$verdict $$seconds | tee -a $(HANDOFF_LOGS)/steps.txt; \
	if [ $$verdict = FAIL ]; then tail -n 20 $(HANDOFF_LOGS)/$(1).log; exit 1; fi
endef

handoff_lower = $(subst S,s,$(subst T,t,$(subst F,f,$(1))))
handoff_upper = $(subst s,S,$(subst t,T,$(subst f,F,$(1))))

# handoff_copy SOURCE, FILE: a copy into the package, listed with its source
handoff_copy = cp $(strip $(1)) $(HANDOFF_DIR)/$(strip $(2)) && \
  printf '%s\t%s\n' $(strip $(2)) '$(strip $(1))' >> $(HANDOFF_SOURCES)

# handoff_made FILE, SOURCE: a file written into the package, and what from
handoff_made = printf '%s\t%s\n' $(1) '$(2)' >> $(HANDOFF_SOURCES)

# handoff_liberty CORNER: the top's timing model at one corner
handoff_liberty = HANDOFF_LIBS='$(HANDOFF_LIBS_$(1))' HANDOFF_ODB=$(HANDOFF_TOP_DB).odb \
  HANDOFF_SDC=constraints/guadalope_sch.func.sdc HANDOFF_SETRC=$(SETRC_TCL) \
  HANDOFF_SPEF=$(call HANDOFF_SPEF,guadalope_sch,$(call handoff_upper,$(1))) \
  HANDOFF_OUT=$(HANDOFF_TOP)/guadalope_sch.$(1).lib $(HANDOFF_OPENROAD) scripts/handoff_liberty.tcl && \
  $(call handoff_made,guadalope_sch/guadalope_sch.$(1).lib,scripts/handoff_liberty.tcl on $(HANDOFF_TOP_DB).odb \
  with $(call HANDOFF_SPEF,guadalope_sch,$(call handoff_upper,$(1))))

.PHONY: handoff handoff-verdict handoff-bad-input

# ------------------------------------------------------------------------------
# Package
# ------------------------------------------------------------------------------

handoff: kit-libs
	rm -rf $(HANDOFF_TOP) $(HANDOFF_GROUP) $(HANDOFF_LOGS) $(HANDOFF_DIR)/MANIFEST.txt
	mkdir -p $(HANDOFF_TOP) $(HANDOFF_GROUP) $(HANDOFF_LOGS)
	@: > $(HANDOFF_SOURCES)

	$(call handoff_step,runs,\
	  $(HANDOFF_PYTHON) scripts/handoff_runs.py judged $(call HANDOFF_REPORT,sch_input_group) \
	    $(HANDOFF_GROUP_DB).odb $(HANDOFF_GROUP_DB).gds $(HANDOFF_GROUP_DB).gds=$(HANDOFF_VIEWS)/sch_input_group.gds \
	    constraints/sch_input_group.func.sdc constraints/sch_input_group.shift.sdc && \
	  $(HANDOFF_PYTHON) scripts/handoff_runs.py judged $(call HANDOFF_REPORT,guadalope_sch) \
	    $(HANDOFF_TOP_DB).odb $(HANDOFF_TOP_DB).gds \
	    $(addprefix $(HANDOFF_VIEWS)/sch_input_group.,lef gds ss.lib tt.lib ff.lib) \
	    constraints/guadalope_sch.func.sdc constraints/guadalope_sch.shift.sdc)

	$(call handoff_step,group,\
	  $(foreach view,lef gds ss.lib tt.lib ff.lib,\
	    $(call handoff_copy,$(HANDOFF_VIEWS)/sch_input_group.$(view),sch_input_group/sch_input_group.$(view)) &&) \
	  $(call handoff_copy,$(HANDOFF_GROUP_DB).v,sch_input_group/sch_input_group.v) && \
	  $(foreach corner,SS TT FF,$(call handoff_copy,$(call HANDOFF_SPEF,sch_input_group,$(corner)),\
	    sch_input_group/sch_input_group.$(call handoff_lower,$(corner)).spef) &&) \
	  $(foreach mode,func shift,\
	    $(call handoff_copy,constraints/sch_input_group.$(mode).sdc,sch_input_group/sch_input_group.$(mode).sdc) &&) true)

	$(call handoff_step,top-gds,\
	  $(call handoff_copy,$(HANDOFF_TOP_DB).gds,guadalope_sch/guadalope_sch.gds) && \
	  $(HANDOFF_PYTHON) scripts/handoff_gds.py $(HANDOFF_TOP)/guadalope_sch.gds guadalope_sch \
	    $(HANDOFF_GROUP)/sch_input_group.gds sch_input_group 2)

	$(call handoff_step,top-lef,\
	  HANDOFF_ODB=$(HANDOFF_TOP_DB).odb HANDOFF_CLOCKS='$(HANDOFF_CLOCKS)' HANDOFF_OUT=$(HANDOFF_TOP)/guadalope_sch.lef \
	    HANDOFF_PINS=$(HANDOFF_TOP)/guadalope_sch.pins.txt $(HANDOFF_OPENROAD) scripts/handoff_lef.tcl && \
	  $(call handoff_made,guadalope_sch/guadalope_sch.lef,scripts/handoff_lef.tcl on $(HANDOFF_TOP_DB).odb) && \
	  $(call handoff_made,guadalope_sch/guadalope_sch.pins.txt,scripts/handoff_lef.tcl on $(HANDOFF_TOP_DB).odb))

	$(call handoff_step,top-liberty-ss,$(call handoff_liberty,ss))
	$(call handoff_step,top-liberty-tt,$(call handoff_liberty,tt))
	$(call handoff_step,top-liberty-ff,$(call handoff_liberty,ff))

	$(call handoff_step,top-files,\
	  $(call handoff_copy,$(HANDOFF_TOP_DB).v,guadalope_sch/guadalope_sch.v) && \
	  $(foreach corner,SS TT FF,$(call handoff_copy,$(call HANDOFF_SPEF,guadalope_sch,$(corner)),\
	    guadalope_sch/guadalope_sch.$(call handoff_lower,$(corner)).spef) &&) \
	  $(foreach mode,func shift,\
	    $(call handoff_copy,constraints/guadalope_sch.$(mode).sdc,guadalope_sch/guadalope_sch.$(mode).sdc) &&) \
	  $(call handoff_copy,upf/guadalope_sch.upf,guadalope_sch/guadalope_sch.upf))

	$(call handoff_step,manifest,\
	  $(HANDOFF_PYTHON) scripts/handoff_manifest.py $(HANDOFF_DIR) $(HANDOFF_SOURCES) --run '$(HANDOFF_RUN)' \
	    --database guadalope_sch=$(HANDOFF_TOP_DB).odb --database sch_input_group=$(HANDOFF_GROUP_DB).odb \
	    --report guadalope_sch=$(call HANDOFF_REPORT,guadalope_sch) \
	    --report sch_input_group=$(call HANDOFF_REPORT,sch_input_group))

# ------------------------------------------------------------------------------
# Verdict on the package
# ------------------------------------------------------------------------------

# The top's sign-off run, with the group's views taken from the package, must
# end exactly as the run of make signoff did. It takes as long as that run.
HANDOFF_VERDICT = $(HANDOFF_DIR)/signoff_guadalope_sch

handoff-verdict:
	mkdir -p $(HANDOFF_LOGS)
	signoff run signoff/guadalope_sch.toml -D build=$(patsubst $(CURDIR)/%,%,$(TOP_WORK)) -D views=$(HANDOFF_GROUP) \
	  -j $(HANDOFF_THREADS) \
	  --out $(HANDOFF_VERDICT) > $(HANDOFF_LOGS)/verdict.log 2>&1 || true
	tail -n 1 $(HANDOFF_LOGS)/verdict.log
	$(HANDOFF_PYTHON) scripts/handoff_runs.py same $(call HANDOFF_REPORT,guadalope_sch) $(HANDOFF_VERDICT)/report.json

# ------------------------------------------------------------------------------
# Own checks on bad inputs
# ------------------------------------------------------------------------------

# A top whose block cell is a stand-in, a run that read another database, and
# a run that ended otherwise. Each must fail with its own line.
HANDOFF_BAD = $(HANDOFF_DIR)/bad_input

handoff-bad-input:
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)
	! $(HANDOFF_PYTHON) scripts/handoff_gds.py tests/cases/handoff_group_replaced.cif guadalope_sch \
	  $(HANDOFF_VIEWS)/sch_input_group.gds sch_input_group 2 > $(HANDOFF_BAD)/gds.log
	grep '^FAIL  placements' $(HANDOFF_BAD)/gds.log
	! $(HANDOFF_PYTHON) scripts/handoff_runs.py judged tests/cases/handoff_report_other_odb.json \
	  $(HANDOFF_TOP_DB).odb > $(HANDOFF_BAD)/judged.log
	grep '^FAIL .*the run read' $(HANDOFF_BAD)/judged.log
	! $(HANDOFF_PYTHON) scripts/handoff_runs.py same $(call HANDOFF_REPORT,guadalope_sch) \
	  tests/cases/handoff_report_other_verdict.json > $(HANDOFF_BAD)/same.log
	grep '^FAIL  verdict' $(HANDOFF_BAD)/same.log
	@echo "hand-off checks failed on all three bad inputs as expected"

# ------------------------------------------------------------------------------
# Own check of the top's views
# ------------------------------------------------------------------------------

# The top's LEF is read back against the final database, and each corner's
# Liberty is held to the packaged netlist and to an sta session on that
# netlist with the packaged SPEF and func SDC. Every part writes one log,
# whose last line is its verdict.
.PHONY: check-handoff-views check-handoff-views-bad-input

HANDOFF_CHECK   = scripts/check_handoff_views
HANDOFF_STA     = timeout 1800 sta -no_init -no_splash -exit -threads $(HANDOFF_THREADS)
HANDOFF_NETLIST = $(HANDOFF_TOP)/guadalope_sch.v

# views_lef LEF, LOG
views_lef = HANDOFF_ODB=$(HANDOFF_TOP_DB).odb HANDOFF_LEF=$(1) $(HANDOFF_OPENROAD) $(HANDOFF_CHECK).tcl > $(2) 2>&1

# views_timing CORNER, LOG: the figures of one corner, with sta's exit status
views_timing = HANDOFF_LIBS='$(HANDOFF_LIBS_$(1))' HANDOFF_NETLIST=$(HANDOFF_NETLIST) \
  HANDOFF_SDC=$(HANDOFF_TOP)/guadalope_sch.func.sdc HANDOFF_SPEF=$(HANDOFF_TOP)/guadalope_sch.$(1).spef \
  $(HANDOFF_STA) $(HANDOFF_CHECK).tcl > $(2) 2>&1 && status=0 || status=$$?; echo "VIEWS-EXIT $$status" >> $(2)

# views_liberty LIBERTY, CORNER, LOG: the verdict, added to the corner's log
views_liberty = $(HANDOFF_PYTHON) $(HANDOFF_CHECK).py --liberty $(1) --netlist $(HANDOFF_NETLIST) \
  --figures $(3) --corner $(2) >> $(3) 2>&1

# views_corner CORNER: both steps of one corner, each as a recipe line
define views_corner
	$(call views_timing,$(1),$(HANDOFF_LOGS)/views-$(1).log)
	$(call views_liberty,$(HANDOFF_TOP)/guadalope_sch.$(1).lib,$(1),$(HANDOFF_LOGS)/views-$(1).log) || true

endef

check-handoff-views: kit-libs
	mkdir -p $(HANDOFF_LOGS)
	rm -f $(HANDOFF_LOGS)/views-*.log
	$(call views_lef,$(HANDOFF_TOP)/guadalope_sch.lef,$(HANDOFF_LOGS)/views-lef.log) || true
	$(foreach corner,ss tt ff,$(call views_corner,$(corner)))
	@failed=0; \
	for part in lef ss tt ff; do \
	  log=$(HANDOFF_LOGS)/views-$$part.log; \
	  grep -E '^(PASS|FAIL|note) ' $$log | sed "s/^/$$part  /" || true; \
	  verdict=$$(tail -n 1 $$log); \
	  case "$$verdict" in *"CHECK PASS"*) ;; *) failed=1; echo "$$part  $$verdict" ;; esac; \
	done; \
	if [ $$failed = 1 ]; then echo "VIEWS CHECK FAIL"; exit 1; fi; \
	echo "VIEWS CHECK PASS (LEF, and Liberty at SS, TT and FF)"

# A copy of the LEF with xbar_bp[3] moved by 0.192 um, and a copy of the FF
# Liberty with the setup value of ing_enq_valid[2] raised by 1 ps. Each must
# fail with its own line.
HANDOFF_VIEWS_BAD = $(HANDOFF_LOGS)/views_bad_input

check-handoff-views-bad-input: kit-libs
	rm -rf $(HANDOFF_VIEWS_BAD)
	mkdir -p $(HANDOFF_VIEWS_BAD)
	$(HANDOFF_PYTHON) tests/cases/handoff_views_bad.py lef $(HANDOFF_TOP)/guadalope_sch.lef 'xbar_bp[3]' 0.192 \
	  > $(HANDOFF_VIEWS_BAD)/guadalope_sch.lef
	! $(call views_lef,$(HANDOFF_VIEWS_BAD)/guadalope_sch.lef,$(HANDOFF_VIEWS_BAD)/lef.log)
	grep '^FAIL  lef shapes: 1 of .* xbar_bp\[3\] M5' $(HANDOFF_VIEWS_BAD)/lef.log
	$(HANDOFF_PYTHON) tests/cases/handoff_views_bad.py liberty $(HANDOFF_TOP)/guadalope_sch.ff.lib 'ing_enq_valid[2]' 1 \
	  > $(HANDOFF_VIEWS_BAD)/guadalope_sch.ff.lib
	$(call views_timing,ff,$(HANDOFF_VIEWS_BAD)/liberty-ff.log)
	! $(call views_liberty,$(HANDOFF_VIEWS_BAD)/guadalope_sch.ff.lib,ff,$(HANDOFF_VIEWS_BAD)/liberty-ff.log)
	grep '^FAIL  setup_rising rise: 1 of .* ing_enq_valid\[2\]' $(HANDOFF_VIEWS_BAD)/liberty-ff.log
	@echo "view checks failed on both bad inputs as expected"
