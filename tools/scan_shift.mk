# Scan shift simulation in Poppy

SCAN_SHIFT_DIR ?= build/dft/scan_shift
SCAN_SHIFT_THREADS ?= 2

scan-shift-run: SHELL := /bin/bash
scan-shift-run: .SHELLFLAGS := -o pipefail -c
scan-shift-run:
	poppy sim -f $(SCAN_SHIFT_DIR)/files.f --top scan_shift_tb -nospecify --timescale 1ns/1ps \
	  --threads $(SCAN_SHIFT_THREADS) --build-threads $(SCAN_SHIFT_THREADS) --seed 1 \
	  2>&1 | tee $(SCAN_SHIFT_DIR)/scan_shift.log

.PHONY: scan-shift-run
