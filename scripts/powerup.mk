# ==============================================================================
# powerup.mk : testbench power-on from random starts
# ==============================================================================

POWERUP_MAKEFILE := $(lastword $(MAKEFILE_LIST))

BUILD         ?= build
FLOW_HOME     ?= /opt/orfs/flow
POWERUP_DIR   ?= $(BUILD)/powerup
POWERUP_JOBS  ?= 4
POWERUP_SEEDS ?= $(shell seq 1 30)

# Kit model of the clock-gate cell that sch_clock_gate instantiates
POWERUP_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
POWERUP_BENCH        = $(POWERUP_DIR)/obj/bench
POWERUP_BENCH_FORCED = $(POWERUP_DIR)/power-on-obj/bench

# Run arguments, test_mode low in all three
POWERUP_ARGS_EDGE     = +test=random +seed=1 +board_reset +period_ns=1.176
POWERUP_ARGS_LATE     = $(POWERUP_ARGS_EDGE) +reset_fall_ns=0.25
POWERUP_ARGS_POWER_ON = $(POWERUP_ARGS_LATE) +power_on

POWERUP_RUN       ?= power-on
POWERUP_ARGS      ?= $(POWERUP_ARGS_POWER_ON)
POWERUP_RUN_BENCH ?= $(POWERUP_BENCH_FORCED)

powerup_make = $(MAKE) -f $(POWERUP_MAKEFILE) --no-print-directory

.PHONY: powerup-random powerup-random-late powerup-random-edge powerup-random-bad-input

# ------------------------------------------------------------------------------
# Bench build
# ------------------------------------------------------------------------------

# Verilator with the starts of the sign-off's gate simulation: every variable
# takes a random value at time zero (+verilator+rand+reset+2).
#
# The bench with POWER_ON_CLEAR is built on its own. Its force statements alter
# the random deposit and the schedule at time zero, and in that build the run
# with the pins at 0 ns stopped 19 of 30 starts, many outside u_group_hi.
$(POWERUP_BENCH_FORCED): POWERUP_DEFINES = -DPOWER_ON_CLEAR

$(POWERUP_BENCH) $(POWERUP_BENCH_FORCED): designs/guadalope_sch.json $(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(wildcard tb/models/*.sv) model/sch_model.sv
	@mkdir -p $(@D)
	verilator --binary --timing --timescale 1ns/1ps --x-initial unique --x-assign unique \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
	  -DFUNCTIONAL -DUNIT_DELAY= $(POWERUP_DEFINES) -j $(POWERUP_JOBS) --top-module guadalope_sch_tb -o bench \
	  --Mdir $(@D) -Irtl -Itb -Imodel \
	  $$(jq -r '.files[]' designs/guadalope_sch.json) $(POWERUP_CELLS) $(wildcard tb/models/*.sv) \
	  $$(jq -r '.bench.files[]' designs/guadalope_sch.json) > $(@D)/build.log 2>&1 \
	  || { grep -m5 '%Error' $(@D)/build.log; exit 1; }

# ------------------------------------------------------------------------------
# Random starts
# ------------------------------------------------------------------------------

# One run for each seed, then one line for each in RUN.txt. A run passes only
# with BENCH PASS and no error line, so a crash, a time-out or a missing log
# counts as a stop.
powerup-random: $(POWERUP_RUN_BENCH)
	@rm -rf $(POWERUP_DIR)/$(POWERUP_RUN)
	@mkdir -p $(POWERUP_DIR)/$(POWERUP_RUN)
	@for seed in $(POWERUP_SEEDS); do echo $$seed; done | xargs -P $(POWERUP_JOBS) -I{} sh -c \
	  'timeout 300 $(POWERUP_RUN_BENCH) +verilator+rand+reset+2 +verilator+seed+{} $(POWERUP_ARGS) \
	  > $(POWERUP_DIR)/$(POWERUP_RUN)/seed{}.log 2>&1' || true
	@for seed in $(POWERUP_SEEDS); do \
	  log=$(POWERUP_DIR)/$(POWERUP_RUN)/seed$$seed.log; \
	  first=$$(grep -a -m1 -E '%Error|%Fatal|BENCH FAIL|^ERROR' $$log 2>/dev/null); \
	  if [ -z "$$first" ] && grep -aq '^BENCH PASS' $$log 2>/dev/null; then echo "seed $$seed: pass"; \
	  else echo "seed $$seed: stop $${first:-no verdict}"; fi; \
	done > $(POWERUP_DIR)/$(POWERUP_RUN).txt
	@grep ': stop' $(POWERUP_DIR)/$(POWERUP_RUN).txt || true
	@echo "$(POWERUP_RUN): $$(grep -c ': pass$$' $(POWERUP_DIR)/$(POWERUP_RUN).txt) of $(words $(POWERUP_SEEDS)) random starts pass"
	@test $$(grep -c ': pass$$' $(POWERUP_DIR)/$(POWERUP_RUN).txt) -eq $(words $(POWERUP_SEEDS))

# Pins falling after the deposit, without the forced clears. It stops where
# CTRL.hi_reset starts at 1, so it is kept as a listed miss.
powerup-random-late:
	@$(powerup_make) powerup-random POWERUP_RUN=late POWERUP_ARGS='$(POWERUP_ARGS_LATE)' \
	  POWERUP_RUN_BENCH=$(POWERUP_BENCH)

# Reset pins falling in the deposit's own time step, as the bench's other runs
# have them. It stops on some starts, so it is kept as a listed miss.
powerup-random-edge:
	@$(powerup_make) powerup-random POWERUP_RUN=edge POWERUP_ARGS='$(POWERUP_ARGS_EDGE)' \
	  POWERUP_RUN_BENCH=$(POWERUP_BENCH)

# The check must stop on a u_group_hi assertion at the first rising edge
# (0.588 ns, printed as 1000 ps) once the pins fall with the deposit.
powerup-random-bad-input:
	! $(powerup_make) powerup-random POWERUP_RUN=bad-input POWERUP_ARGS='$(POWERUP_ARGS_EDGE)' \
	  POWERUP_RUN_BENCH=$(POWERUP_BENCH)
	grep -E '^seed [0-9]+: stop \[1000\] %Error: .*Assertion failed in guadalope_sch_tb\.dut\.u_group_hi\.' \
	  $(POWERUP_DIR)/bad-input.txt
