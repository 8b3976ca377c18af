#!/usr/bin/env bash
# The project's own sign-off scripts on a finished layout
set -uo pipefail
cd "$(dirname "$0")/.."

results=${1:-build/flow/base/results/asap7/wsg_slice/base}
out=${2:-build/checks/final}
views=${3:-build/flow/base/views}
top=${4:-wsg_slice}
signoff_name=${5:-$top}
mkdir -p "$out"

# Settings of each slice
# The two-lane slice names its stall copies, broadcast lanes and SRAM
# windows, so that a check written for four lanes cannot pass on it by
# matching less than it should.
case $top in
  wsg_slice)
    flow_config=flow/config.mk
    released_lef=views/released/wsg_slice-1.1.lef
    ;;
  wsg_slice_lanes2)
    flow_config=flow/lanes2.mk
    released_lef=views/released/wsg_slice_lanes2-1.2.lef
    export STALL_REGISTERS="u_hazard.stall_q u_hazard.stall_lane_q[0] u_hazard.stall_lane_q[1]
      u_hazard.stall_kernel_q u_hazard.stall_ingress_q"
    export BROADCAST_LANES=2
    export SRAM_WINDOWS="u_lane_[01].u_bank_[0-3].u_ram 3 35
      u_lane_[01].g_second_slot.u_bank_[4-7].u_ram 3 35
      u_kernel.u_table.u_ram -25 35"
    ;;
  *)
    echo "FAIL setup (no settings for a top named $top)"
    exit 2
    ;;
esac
export DESIGN_NAME=$top

# The reset check simulates in a folder under $out, whatever the caller's
# environment says, because make signoff runs the own checks of all four
# layouts side by side.
export XCHECK_TOP=$top
export XCHECK_DIR=$out/xcheck

passed=0
failed=0

# ONLY, where set, names the checks to run.
check() {
  local name=$1
  shift
  if [ -n "${ONLY:-}" ] && [[ " $ONLY " != *" $name "* ]]; then
    return
  fi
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

check floorplan env DEF=$results/6_final.def FLOW_CONFIG=$flow_config SCAN_CHAINS=$results/scan_chains.txt \
  openroad -threads 2 -no_init -no_splash -exit scripts/check_floorplan.tcl
check vt_share tclsh scripts/vt_share.tcl $results/6_final.v
check clock_skew env "${timing_env[@]}" SDC_SHIFT=constraints/shift.sdc \
  sta -threads 2 -no_init -no_splash -exit scripts/clock_skew.tcl
check endpoints env "${timing_env[@]}" sta -threads 2 -no_init -no_splash -exit scripts/endpoints.tcl
check sram_clock env "${timing_env[@]}" sta -threads 2 -no_init -no_splash -exit scripts/sram_clock.tcl
check scan_shift scripts/scan_shift_sim $results/6_final.v $results/scan_chains.txt "$out/scan_shift"
check reset_xcheck tests/xcheck/run.sh $results/6_final.v
check views env RESULTS=$results VIEWS_DIR=$views OUT=$out/views scripts/check_views.sh
check lef_footprint scripts/check_lef_footprint.py $views/$top.lef $released_lef
check sram_power scripts/check_sram_power.py "${SIGNOFF_DIR:-build/signoff/$signoff_name}" signoff/$top.limits.toml $top

echo "own checks: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
