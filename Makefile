# porpoise-cmc build

SHELL := /bin/bash
.DEFAULT_GOAL := help

LEVELS := cmc_bank cmc_writeback cmc_top
THREADS ?= 8
export TMPDIR := /tmp

RTL_FILES := $(sort $(wildcard rtl/*.v))
MODEL_FILES := $(sort $(wildcard tb/models/*.v))

help:
	@echo "make ci          what CI runs: lint, bench, flow to global placement, early sign-off, floorplan check"
	@echo "make bench       every testbench run on the RTL (Verilator)"
	@echo "make model       the two Murphi models (outside CI)"
	@echo "make place-LEVEL synthesis, floorplan, power grid and placement of one level"
	@echo "make signoff     every level to GDS and the sign-off command (outside CI)"

-include flow/flow.mk
-include model/Makefile.inc
-include tb/tb.mk

.PHONY: help lint ci
lint:
	@echo "lint: verilator on the RTL"
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-PINCONNECTEMPTY --top-module cmc_top $(RTL_FILES) $(MODEL_FILES)
