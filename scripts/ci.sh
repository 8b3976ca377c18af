#!/usr/bin/env bash
# Landing checks of wsg_slice, from a clean checkout
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
# the floorplan check and the scan shift read the platform from here
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
results=build/flow/base/results/asap7/wsg_slice/base
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  echo "== $name"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    tail -15 "$log" | sed 's/^/    /'
  fi
}


mkdir -p build/ci

# Function: bench, coverage and mutants
step function signoff run signoff/wsg_slice.toml -j "$threads" --out build/ci/signoff-function \
  --only lock,design,bench,coverage,mutants
step unit tests/unit/run.sh
step reset_xcheck tests/xcheck/run.sh

# Flow at full size through detailed routing
step flow make place route THREADS="$threads"
step floorplan env DEF=$results/3_place.def FLOW_CONFIG=flow/config.mk \
  SCAN_CHAINS=$results/scan_chains.txt \
  openroad -threads 2 -no_init -no_splash -exit scripts/check_floorplan.tcl
step early signoff run signoff/wsg_slice.toml -j "$threads" --out build/ci/signoff-early \
  --early $results/3_place.def
step routed signoff run signoff/wsg_slice.toml -j "$threads" --out build/ci/signoff-routed \
  -D final=5_route --only macros,grid,routing,constrained,sdc,exceptions,slack
step equiv make equiv NETLIST=$results/5_route.odb
step scan_shift scripts/scan_shift_sim build/equiv/5_route/layout.v $results/scan_chains.txt build/ci/scan_shift

# Release 1.1: the ECO on this run's routed database, its configuration's
# function checks on the patched sources, and its netlist against the
# patched RTL. The start is given in the environment, since make's command
# line is part of every stage's input sum.
step eco env ECO_START=$results/5_route.odb make eco-layout THREADS="$threads"
step eco_function bash -c "make eco-src && signoff run signoff/wsg_slice_eco.toml -j $threads \
  --out build/ci/signoff-eco --only lock,design,bench"
step eco_equiv env ECO_NETLIST=build/flow/base/results/asap7/wsg_slice/eco/6_1_fill.odb \
  make equiv-eco THREADS="$threads"

echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
