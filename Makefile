# porpoise-cmc build

SHELL := /bin/bash
.DEFAULT_GOAL := help

LEVELS := cmc_bank cmc_writeback cmc_top
export TMPDIR := /tmp

RTL_FILES := $(sort $(wildcard rtl/*.v))
MODEL_FILES := $(sort $(wildcard tb/models/*.v))
BENCH_FILES := tb/cmc_tb_pkg.sv model/cmc_ref.sv tb/cmc_bs_model.sv tb/cmc_tb.sv
BENCH_RUNS := workload same_macro core_reset apb_reset reset_in_clear clear hazards ranges ecc random
BENCH_DIR := build/bench

help:
	@echo "make ci              what CI runs: lint, sign-off of lock, design and bench at every level,"
	@echo "                     the bank through global placement with its checks, early sign-off"
	@echo "make bench           every testbench run on the RTL (Verilator), in build/bench"
	@echo "make model           the two Murphi models (outside CI)"
	@echo "make place-LEVEL     synthesis, floorplan, power grid and placement of one level"

-include flow/flow.mk
-include model/Makefile.inc

.PHONY: help lint bench ci ci-signoff ci-early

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

# Sign-off groups that CI runs at every landing
ci-signoff:
	@for level in $(LEVELS); do \
	  echo "ci: signoff lock, design, bench of $$level"; \
	  signoff run signoff/$$level.toml --only lock,design,bench --out build/signoff_ci/$$level || exit 1; \
	done

# Constraints and taps of every level before routing
ci-early: build/cmc_bank/4_1_global.odb build/cmc_writeback/1_synth.v build/cmc_top/1_synth.v
	@echo "ci: early sign-off of cmc_bank on its global placement"
	signoff run signoff/cmc_bank.toml --early build/cmc_bank/4_1_global.odb --out build/signoff_early/cmc_bank
	@echo "ci: early sign-off of cmc_writeback on its synthesized netlist"
	signoff run signoff/cmc_writeback.toml --early build/cmc_writeback/1_synth.v --out build/signoff_early/cmc_writeback
	@echo "ci: early sign-off of cmc_top on its synthesized netlist"
	signoff run signoff/cmc_top.toml --early build/cmc_top/1_synth.v --out build/signoff_early/cmc_top

ci: lint ci-signoff ci-flow ci-early
	@echo "ci: every step passed"
