# porpoise-cmc build

SHELL := /bin/bash
.DEFAULT_GOAL := help

LEVELS := cmc_bank cmc_writeback cmc_top
export TMPDIR := /tmp

RTL_FILES := $(sort $(wildcard rtl/*.v))
MODEL_FILES := $(sort $(wildcard tb/models/*.v))
BENCH_FILES := tb/cmc_tb_pkg.sv model/cmc_ref.sv tb/cmc_bs_model.sv tb/cmc_tb.sv
BENCH_RUNS := workload same_macro core_reset apb_reset reset_in_clear clear hazards ranges ecc replacement random double_reset
BENCH_DIR := build/bench

help:
	@echo "make ci              what CI runs: lint, sign-off of lock, design and bench at every level,"
	@echo "                     the bank through global placement with its checks, early sign-off"
	@echo "make bench           every testbench run on the RTL (Verilator), in build/bench"
	@echo "make model           the two Murphi models (outside CI)"
	@echo "make place-LEVEL     synthesis, floorplan, power grid and placement of one level"
	@echo "make gds-LEVEL       the same through clock tree, routing and fill to GDS"
	@echo "make signoff         every level to GDS and through signoff run, then the own checks and"
	@echo "                     the flat timing (outside CI)"
	@echo "make handoff         the hand-off views of every level and the assembled top, with their"
	@echo "                     index, in build/handoff (HANDOFF_DIR=DIR elsewhere), after make signoff"

-include flow/flow.mk
-include model/Makefile.inc
include flow/checks_own.mk
include flow/flat_timing.mk
include flow/checks_sim.mk
include flow/handoff.mk

.PHONY: help lint bench ci ci-signoff ci-early $(CI_SIGNOFF) $(CI_EARLY)

# Lint the whole RTL tree
lint:
	@echo "lint: verilator on rtl/"
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-LATCH --top-module cmc_top $(RTL_FILES) $(MODEL_FILES)

# Build the bench once and run each test
$(BENCH_DIR)/obj/Vcmc_tb: $(RTL_FILES) $(MODEL_FILES) $(BENCH_FILES)
	@echo "bench: building with Verilator"
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j 8 --top-module cmc_tb -Wno-fatal --timescale 1ns/1ps \
	  -Mdir $(BENCH_DIR)/obj $(BENCH_FILES) $(RTL_FILES) $(MODEL_FILES) > $(BENCH_DIR)/build.log 2>&1

bench: $(BENCH_DIR)/obj/Vcmc_tb
	@status=0; for run in $(BENCH_RUNS); do \
	  args="+test=$$run"; [ $$run = random ] && args="$$args +seed=1"; \
	  $(BENCH_DIR)/obj/Vcmc_tb $$args +period_ns=0.943 > $(BENCH_DIR)/$$run.log 2>&1; \
	  verdict=$$(grep -E "^BENCH (PASS|FAIL)" $(BENCH_DIR)/$$run.log | tail -1); \
	  echo "bench: $$run: $${verdict:-no verdict}"; grep "^FIGURE" $(BENCH_DIR)/$$run.log | sed "s/^/bench: $$run: /"; \
	  [ "$$verdict" = "BENCH PASS" ] || status=1; \
	done; exit $$status

# Sign-off groups that CI runs at every landing, one level a target so that make -j runs them together
CI_SIGNOFF := $(addprefix ci-signoff-,$(LEVELS))
$(CI_SIGNOFF): ci-signoff-%:
	@echo "ci: signoff lock, design, bench, coverage and mutants of $*"
	signoff run signoff/$*.toml --only lock,design,bench,coverage,mutants --out build/signoff_ci/$* > build/signoff_ci.$*.log 2>&1; \
	  status=$$?; cat build/signoff_ci.$*.log; exit $$status

ci-signoff: $(CI_SIGNOFF)

# Constraints and taps of every level before routing
CI_EARLY := $(addprefix ci-early-,$(LEVELS))
ci-early-cmc_bank: build/cmc_bank/4_1_global.odb
ci-early-cmc_writeback: build/cmc_writeback/1_synth.v
ci-early-cmc_top: build/cmc_top/1_synth.v
$(CI_EARLY): ci-early-%:
	@echo "ci: early sign-off of $* on $<"
	signoff run signoff/$*.toml --early $< --out build/signoff_early/$* > build/signoff_early.$*.log 2>&1; \
	  status=$$?; cat build/signoff_early.$*.log; exit $$status

ci-early: $(CI_EARLY)

ci: lint ci-signoff ci-flow ci-early
	@echo "ci: every step passed"

# Full sign-off: every level to GDS and through signoff run, the partitions first since the top reads their views and
# their runs, then the project's own checks and the flat timing (outside CI). The release run is
# `make -j 3 -k signoff PARTITION_VIEWS=early`: the two partitions are built side by side at 8
# threads each, and the top is placed, clocked and routed on their early views beside them, then
# repaired and signed off on their routed views. flow/step_timer logs each step's start and wall
# time in build/steps.tsv. The writeback partition's routed repair peaks at 23 GB, and a third
# routing session beside it and the top's detailed route was stopped for memory in run 048.
SIGNOFF_DIR := build/signoff

# Run each level's sign-off once for its layout and keep its exit status, so that a partition
# that fails still lets the top's run, which judges the partitions as levels
$(SIGNOFF_DIR)/cmc_top.status: $(SIGNOFF_DIR)/cmc_bank.status $(SIGNOFF_DIR)/cmc_writeback.status
$(SIGNOFF_DIR)/%.status: build/%/6_final.gds
	@echo "signoff: every check of $*"
	@mkdir -p $(SIGNOFF_DIR)
	@LEVEL=$* flow/step_timer signoff-$* signoff run signoff/$*.toml -j 8 --record --out $(SIGNOFF_DIR)/$* > $(SIGNOFF_DIR)/$*.log 2>&1; \
	  status=$$?; tail -3 $(SIGNOFF_DIR)/$*.log; echo $$status > $@

$(addprefix signoff-,$(LEVELS)): signoff-%: $(SIGNOFF_DIR)/%.status
	@exit $$(cat $<)

.PHONY: signoff $(addprefix signoff-,$(LEVELS))
# Time each check after the top's sign-off on its own; with -k every one runs
SIGNOFF_AFTER := bench own-checks check-sims flat-timing budget-record
SIGNOFF_KEEP_GOING := $(findstring k,$(firstword -$(MAKEFLAGS)))
signoff: $(SIGNOFF_DIR)/cmc_top.status
	@status=0; for target in $(SIGNOFF_AFTER); do \
	  flow/step_timer $$target $(MAKE) $$target || { status=1; [ -n "$(SIGNOFF_KEEP_GOING)" ] || break; }; \
	done; \
	for level in $(LEVELS); do \
	  echo "signoff: $$level exit status $$(cat $(SIGNOFF_DIR)/$$level.status)"; \
	  [ "$$(cat $(SIGNOFF_DIR)/$$level.status)" = 0 ] || status=1; \
	done; exit $$status
