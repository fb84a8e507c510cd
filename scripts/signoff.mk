# ==============================================================================
# signoff.mk : full build to GDS and every sign-off check
# ==============================================================================

SIGNOFF_OUT  := $(BUILD)/signoff
SIGNOFF_LOGS := $(SIGNOFF_OUT)/logs

# Steps run one at a time unless SIGNOFF_JOBS is raised: at 2 the group's
# sign-off runs beside the top's build, and the top's sign-off beside the
# own checks. SIGNOFF_CORES, when set, is each sign-off run's core count.
SIGNOFF_JOBS  ?= 1
SIGNOFF_CORES ?=
signoff_cores = $(if $(SIGNOFF_CORES),-j $(SIGNOFF_CORES))

# The top is built on the routed group's views from the clock tree on; its
# floorplan and placement read only the abstract, which is the same.
SIGNOFF_TOP_VIEWS := $(abspath $(VIEWS_FINAL_DIR))
signoff_flow = $(MAKE) -f $(CI_MAKEFILE) --no-print-directory -j1 TOP_VIEWS=$(SIGNOFF_TOP_VIEWS)

.PHONY: signoff signoff-group-build signoff-top-build signoff-group-run signoff-top-run signoff-scripts \
  signoff-handoff

signoff-group-build:
	$(call ci_step,group-build,$(MAKE) -f $(CI_MAKEFILE) --no-print-directory -j1 views-final-group)

signoff-top-build: signoff-group-build
	$(call ci_step,top-build,$(signoff_flow) final-top)

# Each level's run judges both modes. The top's run reads the group's run
# under build/signoff for its levels check, so the group runs first.
signoff-group-run: signoff-group-build
	$(call ci_step,group-signoff,signoff run signoff/sch_input_group.toml $(signoff_cores) \
	  --out $(SIGNOFF_OUT)/sch_input_group && $(call signoff_verdict,$(SIGNOFF_LOGS)/group-signoff.log,PASS))

signoff-top-run: signoff-top-build signoff-group-run
	$(call ci_step,top-signoff,signoff run signoff/guadalope_sch.toml $(signoff_cores) -D views=$(VIEWS_FINAL_DIR) \
	  --out $(SIGNOFF_OUT)/guadalope_sch && $(call signoff_verdict,$(SIGNOFF_LOGS)/top-signoff.log,PASS))

# The hand-off package is made from the signed-off databases, the top's
# sign-off on the package's views must give the same verdict, and the top's
# LEF and Liberty must agree with its layout.
signoff-handoff: signoff-top-run
	$(call ci_step,handoff,$(MAKE) -f $(CI_MAKEFILE) --no-print-directory -j1 handoff handoff-verdict check-handoff-views)

# The project's own checks of what the command does not measure
signoff-scripts: signoff-top-build
	$(call ci_step,flat-timing,$(signoff_flow) flat-timing)
	$(call ci_step,ir-drop,$(signoff_flow) ir-drop)
	$(call ci_step,targets,$(signoff_flow) check-targets)
	$(call ci_step,scan-shift,$(signoff_flow) sim-scan)
	$(call ci_step,clamp,$(signoff_flow) sim-clamp)
	$(call ci_step,power-up,$(signoff_flow) sim-powerup)
	$(call ci_step,bist,$(signoff_flow) sim-bist)

signoff:
	@rm -rf $(SIGNOFF_LOGS)
	@mkdir -p $(SIGNOFF_LOGS)
	@status=0; \
	$(MAKE) -f $(CI_MAKEFILE) --no-print-directory -j$(SIGNOFF_JOBS) CI_KEEP_GOING=1 CI_LOGS=$(SIGNOFF_LOGS) \
	  signoff-group-run signoff-top-run signoff-handoff signoff-scripts || status=1; \
	echo; printf '%-18s %-8s %8s\n' step verdict seconds; \
	for step in group-build top-build group-signoff top-signoff handoff flat-timing ir-drop targets \
	    scan-shift clamp power-up bist; do \
	  if [ -f $(SIGNOFF_LOGS)/$$step.result ]; then \
	    read name verdict seconds < $(SIGNOFF_LOGS)/$$step.result; \
	    printf '%-18s %-8s %8s\n' $$step $$verdict $$seconds; \
	    [ $$verdict = PASS ] || status=1; \
	  else \
	    printf '%-18s %-8s %8s\n' $$step NOT-RUN -; status=1; \
	  fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "MAKE SIGNOFF FAIL"; exit 1; fi; \
	echo "MAKE SIGNOFF PASS"
