#!/usr/bin/env bash
# The project's own sign-off scripts on a finished layout
set -uo pipefail
cd "$(dirname "$0")/.."

results=${1:-build/flow/base/results/asap7/wsg_slice/base}
out=${2:-build/checks/final}
views=${3:-build/flow/base/views}
mkdir -p "$out"
passed=0
failed=0

check() {
  local name=$1
  shift
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    echo "FAIL $name (see $out/$name.log)"
    tail -5 "$out/$name.log" | sed 's/^/    /'
  fi
}

timing_env=(NETLIST=$results/6_final.v SPEF=$results/6_final.spef SDC_FUNC=constraints/func.sdc)

check floorplan env DEF=$results/6_final.def FLOW_CONFIG=flow/config.mk SCAN_CHAINS=$results/scan_chains.txt \
  openroad -threads 2 -no_init -no_splash -exit scripts/check_floorplan.tcl
check vt_share tclsh scripts/vt_share.tcl $results/6_final.v
check clock_skew env "${timing_env[@]}" SDC_SHIFT=constraints/shift.sdc \
  sta -threads 2 -no_init -no_splash -exit scripts/clock_skew.tcl
check endpoints env "${timing_env[@]}" sta -threads 2 -no_init -no_splash -exit scripts/endpoints.tcl
check sram_clock env "${timing_env[@]}" sta -threads 2 -no_init -no_splash -exit scripts/sram_clock.tcl
check scan_shift scripts/scan_shift_sim $results/6_final.v $results/scan_chains.txt "$out/scan_shift"
check reset_xcheck tests/xcheck/run.sh $results/6_final.v
check views env RESULTS=$results VIEWS_DIR=$views OUT=$out/views scripts/check_views.sh

echo "own checks: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
