#!/bin/sh
# Build and run the periphery unit benches in Verilator. RTL_DIR selects another
# copy of the RTL, BUILD_DIR another build folder, and SEED the random seed.

cd "$(dirname "$0")/../.." || exit 1

rtl=${RTL_DIR:-rtl}
seed=${SEED:-1}
build=${BUILD_DIR:-build/periphery/unit}
mkdir -p "$build"
status=0

run_bench() {
  bench=$1
  shift
  log=$build/$bench.log
  rm -rf "$build/$bench"
  if ! verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
      --top-module "$bench" -Mdir "$build/$bench" "$@" "tests/unit/$bench.sv" >"$build/$bench.build.log" 2>&1; then
    echo "FAIL $bench (build, see $build/$bench.build.log)"
    status=1
    return
  fi
  timeout 300 "$build/$bench/V$bench" +verilator+quiet +seed="$seed" >"$log" 2>&1
  result=$(grep -v '^- ' "$log" | tail -n 1)
  case $result in
    "PASS $bench"*) echo "$result" ;;
    "FAIL $bench"*) echo "$result"; status=1 ;;
    *) echo "FAIL $bench (no result, see $log)"; status=1 ;;
  esac
}

run_bench tb_counters "$rtl/wsg_counters.sv"
run_bench tb_apb_handshake "$rtl/wsg_apb.sv" "$rtl/wsg_cdc_handshake.sv" "$rtl/wsg_sync.sv" "$rtl/wsg_reset_sync.sv"

exit $status
