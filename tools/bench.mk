# Testbench runs in Poppy, the four-state simulator (tests/run_bench.sh --sim)

POPPY ?= poppy
BENCH_TOP ?= wsg_slice_tb
BENCH_FILELIST ?= build/tb/files.f
BENCH_PLUSARGS ?=
BENCH_LOG ?= build/tb/poppy.log
BENCH_CACHE ?= build/tb/poppy_cache

.PHONY: bench-sim
bench-sim:
	$(POPPY) sim -f $(BENCH_FILELIST) --top $(BENCH_TOP) --timescale 1ns/1ps --threads 1 \
	  --cache $(BENCH_CACHE) $(BENCH_PLUSARGS) > $(BENCH_LOG) 2>&1
