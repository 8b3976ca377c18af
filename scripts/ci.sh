#!/usr/bin/env bash
# Landing checks of wsg_slice and wsg_slice_lanes2 and of their ECO, from a clean checkout
set -uo pipefail
cd "$(dirname "$0")/.."

# The two macros and the ECO run side by side, each with its own thread count.
threads=${THREADS:-7}
# the floorplan check and the scan shift read the platform from here
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
results=build/flow/base/results/asap7/wsg_slice/base
lanes2=build/flow/lanes2/results/asap7/wsg_slice_lanes2/base
mkdir -p build/ci
rm -f build/ci/steps.txt

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s)" | tee -a build/ci/steps.txt
  else
    {
      echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
      tail -15 "$log" | sed 's/^/    /'
    } | tee -a build/ci/steps.txt
  fi
}

four_lanes() {
  # Function: bench, coverage and mutants
  step function signoff run signoff/wsg_slice.toml -j "$threads" --out build/ci/signoff-function \
    --only lock,design,bench,coverage,mutants
  step unit tests/unit/run.sh
  step reset_xcheck tests/xcheck/run.sh
  step beat_dropped_proof env FORMAL_BUILD=build/ci/formal tests/formal/beat_dropped.sh no_reset 4
  step pslverr_reset env PSLVERR_BUILD=build/ci/pslverr tests/pslverr/run.sh

  # Flow at full size through detailed routing
  step flow make place route THREADS="$threads"
  touch build/ci/four_lanes.routed
  step floorplan env DEF=$results/3_place.def FLOW_CONFIG=flow/config.mk \
    SCAN_CHAINS=$results/scan_chains.txt \
    openroad -threads 2 -no_init -no_splash -exit scripts/check_floorplan.tcl
  step early signoff run signoff/wsg_slice.toml -j "$threads" --out build/ci/signoff-early \
    --early $results/3_place.def
  step routed signoff run signoff/wsg_slice.toml -j "$threads" --out build/ci/signoff-routed \
    -D final=5_route --only macros,grid,routing,constrained,sdc,exceptions,slack
  step equiv make equiv NETLIST=$results/5_route.odb
  step scan_shift scripts/scan_shift_sim build/equiv/5_route/layout.v $results/scan_chains.txt build/ci/scan_shift
}

two_lanes() {
  # Function: bench, coverage and mutants, the same drain beats as at four
  # lanes, and the reset check
  step lanes2_function signoff run signoff/wsg_slice_lanes2.toml -j "$threads" \
    --out build/ci/signoff-lanes2-function --only lock,design,bench,coverage,mutants
  step lanes2_beats env BENCH_BUILD=build/ci/compare_lanes tests/compare_lanes.sh --quick
  step lanes2_reset_xcheck env XCHECK_TOP=wsg_slice_lanes2 XCHECK_DIR=build/checks/xcheck-lanes2 tests/xcheck/run.sh
  step lanes2_beat_dropped_proof env FORMAL_BUILD=build/ci/formal tests/formal/beat_dropped.sh no_reset

  # Flow at full size through detailed routing
  step lanes2_flow make lanes2-place lanes2-route THREADS="$threads"
  touch build/ci/two_lanes.routed
  step lanes2_floorplan env DEF=$lanes2/3_place.def FLOW_CONFIG=flow/lanes2.mk \
    SCAN_CHAINS=$lanes2/scan_chains.txt \
    openroad -threads 2 -no_init -no_splash -exit scripts/check_floorplan.tcl
  step lanes2_early signoff run signoff/wsg_slice_lanes2.toml -j "$threads" --out build/ci/signoff-lanes2-early \
    --early $lanes2/3_place.def
  step lanes2_routed signoff run signoff/wsg_slice_lanes2.toml -j "$threads" --out build/ci/signoff-lanes2-routed \
    -D final=5_route --only macros,grid,routing,constrained,sdc,exceptions,slack
  step lanes2_equiv make equiv-lanes2 LANES2_NETLIST=$lanes2/5_route.odb
  step lanes2_scan_shift scripts/scan_shift_sim build/equiv-lanes2/5_route/layout.v $lanes2/scan_chains.txt \
    build/ci/scan_shift_lanes2
}

# Release 1.4's ECO: the patched sources and bench, then the edit on each
# macro's routed stage as soon as its lane has one, through the router
# check, the frozen layers and equivalence with the patched RTL
wait_for() {
  while [ ! -e "$1" ]; do
    sleep 10
  done
}

eco_layout() {
  local prefix=$1 config=$2 lane=$3 target=$4 equiv=$5 netlist=$6 results=$7
  wait_for build/ci/$lane.routed
  # The start stage goes in the environment, since the flow's stage sums
  # cover make's command line.
  step ${prefix}layout env ECO_START_STAGE=5_route make $target THREADS="$threads"
  step ${prefix}routed signoff run signoff/$config.toml -j "$threads" --out build/ci/signoff-${prefix}routed \
    -D start_stage=5_route -D final=6_1_fill --only frozen,routing
  step ${prefix}equiv make $equiv $netlist=$results/6_1_fill.odb
}

eco() {
  step eco_sources make eco-src eco-synth THREADS="$threads"
  step eco_function signoff run signoff/wsg_slice_eco.toml -j "$threads" --out build/ci/signoff-eco-function \
    --only design,bench,faults
  step lanes2_eco_function signoff run signoff/wsg_slice_lanes2_eco.toml -j "$threads" \
    --out build/ci/signoff-lanes2-eco-function --only design,bench,faults
  eco_layout eco_ wsg_slice_eco four_lanes eco-layout equiv-eco ECO_NETLIST \
    build/flow/base/results/asap7/wsg_slice/eco &
  eco_layout lanes2_eco_ wsg_slice_lanes2_eco two_lanes lanes2-eco-layout equiv-lanes2-eco LANES2_ECO_NETLIST \
    build/flow/lanes2/results/asap7/wsg_slice_lanes2/eco &
  wait
}

start=$SECONDS
rm -f build/ci/four_lanes.routed build/ci/two_lanes.routed
four_lanes > build/ci/four_lanes.out 2>&1 &
two_lanes > build/ci/two_lanes.out 2>&1 &
eco > build/ci/eco.out 2>&1 &
wait
cat build/ci/four_lanes.out build/ci/two_lanes.out build/ci/eco.out

passed=$(grep -c '^PASS' build/ci/steps.txt)
failed=$(grep -c '^FAIL' build/ci/steps.txt)
echo "failed steps: $(grep '^FAIL' build/ci/steps.txt | cut -d' ' -f2 | tr '\n' ' ')"
echo "$passed passed, $failed failed in $((SECONDS - start)) s"
[ "$failed" -eq 0 ]
