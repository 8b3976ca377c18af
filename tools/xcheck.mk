# Four-state reset check in Poppy

XCHECK_DIR ?= build/checks/xcheck
XCHECK_SOURCE ?= rtl
XCHECK_THREADS ?= 2

# The netlist runs on the kit's cell models without their timing.
xcheck_options_rtl =
xcheck_options_netlist = -nospecify

xcheck-run: SHELL := /bin/bash
xcheck-run: .SHELLFLAGS := -o pipefail -c
xcheck-run:
	poppy sim -f $(XCHECK_DIR)/files.f --top reset_xcheck_tb --timescale 1ns/1ps \
	  $(xcheck_options_$(XCHECK_SOURCE)) --threads $(XCHECK_THREADS) --build-threads $(XCHECK_THREADS) \
	  --seed 1 2>&1 | tee $(XCHECK_DIR)/xcheck.log

.PHONY: xcheck-run
