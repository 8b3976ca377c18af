#!/bin/sh
# Runs each of the project's own checks on the real design and on a copy with
# one fault. The good run must not fail the item and the faulty one must.
# Arguments pick the groups (floorplan floorplan_lanes2 xcheck xcheck_pair vt
# timing views own_lanes2), all by default. OWN_CHECKS names another copy of
# scripts/own_checks.sh to run.

cd "$(dirname "$0")/../.." || exit 1

results=${RESULTS:-build/flow/base/results/asap7/wsg_slice/base}
placed_def=${PLACED_DEF:-$results/3_place.def}
scan_chains=${SCAN_CHAINS:-$results/scan_chains.txt}
netlist=${NETLIST:-$results/6_final.v}
spef=${SPEF:-$results/6_final.spef}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
out=build/checks/bad
mkdir -p "$out"
views=${VIEWS_DIR:-build/flow/base/views}
lanes2_results=${LANES2_RESULTS:-build/flow/lanes2/results/asap7/wsg_slice_lanes2/base}
own_checks=${OWN_CHECKS:-scripts/own_checks.sh}
groups=${*:-floorplan floorplan_lanes2 xcheck xcheck_pair vt timing views own_lanes2}
passed=0
failed=0

fail() {
  echo "FAIL $1"
  failed=$((failed + 1))
}

# name, item pattern, good log, bad log, and "optional" where the good run
# need not print the item at all
expect() {
  if grep -Eq "^FAIL +$2" "$3"; then
    fail "$1: the good input already fails $2 (see $3)"
  elif [ "$5" != optional ] && ! grep -Eq "^PASS +$2" "$3"; then
    fail "$1: the good input gives no result for $2 (see $3)"
  elif grep -Eq "^FAIL +$2" "$4"; then
    echo "PASS $1: $(grep -E "^FAIL +$2" "$4" | head -n 1 | cut -c 1-150)"
    passed=$((passed + 1))
  else
    fail "$1: the faulty input passes $2 (see $4)"
  fi
}

need() {
  for file in "$@"; do
    if [ ! -r "$file" ]; then
      fail "$group: no $file"
      return 1
    fi
  done
}

floorplan_check() {
  DEF=$1 SCAN_CHAINS=$2 FLOW_CONFIG=${4:-flow/config.mk} \
    openroad -threads 2 -no_init -no_splash -exit scripts/check_floorplan.tcl >"$3" 2>&1
}

# an edit script of tests/cases on a placed DEF: name, input DEF, output DEF
layout_case() {
  IN_DEF=$2 OUT_DEF=$3 openroad -no_init -no_splash -exit "tests/cases/$1.tcl" >"$3.log" 2>&1 \
    || { fail "$4: the edit did not apply (see $3.log)"; return 1; }
}

# A copy of a views or results folder ($views by default), each file a link
# to the real one
views_copy() {
  rm -rf "$1"
  mkdir -p "$1"
  for file in "${2:-$views}"/*; do
    ln -s "$(realpath "$file")" "$1/"
  done
}

timing_check() {
  NETLIST=$2 SPEF=$spef SDC_FUNC=$3 SDC_SHIFT=constraints/shift.sdc \
    sta -threads 2 -no_init -no_splash -exit "scripts/$1.tcl" >"$4" 2>&1
}

for group in $groups; do
  case $group in
  floorplan)
    need "$placed_def" "$scan_chains" || continue
    floorplan_check "$placed_def" "$scan_chains" "$out/floorplan_good.log"
    for patch in macro_rotated pin_wrong_edge; do
      IN_DEF=$placed_def OUT_DEF=$out/$patch.def \
        openroad -no_init -no_splash -exit "tests/cases/$patch.tcl" >"$out/$patch.patch.log" 2>&1 \
        || { fail "$patch: the patch did not apply (see $out/$patch.patch.log)"; continue; }
      floorplan_check "$out/$patch.def" "$scan_chains" "$out/$patch.log"
    done
    expect macro_rotated 'grid_bank +u_lane_1\.u_bank_2\.u_ram:' "$out/floorplan_good.log" "$out/macro_rotated.log"
    expect pin_wrong_edge 'pins_s_axis ' "$out/floorplan_good.log" "$out/pin_wrong_edge.log"
    tclsh tests/cases/chain_mixed.tcl "$scan_chains" "$out/chain_mixed.txt"
    floorplan_check "$placed_def" "$out/chain_mixed.txt" "$out/chain_mixed.log"
    expect chain_mixed 'scan_chain ' "$out/floorplan_good.log" "$out/chain_mixed.log"
    ;;
  floorplan_lanes2)
    def=$lanes2_results/3_place.def
    chains=$lanes2_results/scan_chains.txt
    need "$def" "$chains" || continue
    good=$out/lanes2_floorplan_good.log
    floorplan_check "$def" "$chains" "$good" flow/lanes2.mk
    # case, edit script, the item that must fail, and MOVE and TO for register_moved
    while IFS='|' read -r case script item move to; do
      MOVE=$move TO=$to layout_case "$script" "$def" "$out/lanes2_$case.def" "$case" || continue
      floorplan_check "$out/lanes2_$case.def" "$chains" "$out/lanes2_$case.log" flow/lanes2.mk
      expect "lanes2_$case" "$item" "$good" "$out/lanes2_$case.log"
    done <<'CASES'
bank_swapped|bank_swapped|stripe +stripe 1:|-|-
west_column|west_column|west_column |-|-
table_lowered|table_lowered|kernel_table |-|-
stream_pin_on_m4|stream_pin_on_m4|stream_layers |-|-
stream_below_table|stream_below_table|stream_span |-|-
apb_pin_west|apb_pin_west|pins_apb |-|-
clock_pin_far_channel|clock_pin_far_channel|pins_clock |-|-
stripe_register|register_moved|stripe_registers +stripe 1:|u_lane_0.hold_q\[256\]*|u_lane_0.hold_q\[0\]*
lane_register|register_moved|lane_band +lane 1:|u_lane_1.bcast_valid_q*|u_lane_0.bcast_valid_q*
tail_register|register_moved|lane_tail +lane 1:|u_lane_1.sum_valid_q*|u_drain.m_drain_valid*
apb_register|register_moved|apb_place |u_apb.ready_q*|u_kernel.front_valid_q*
counter_register|register_moved|ingress_place |u_counters.live\[0\]*|u_lane_1.bcast_valid_q*
drain_register|register_moved|drain_east |u_drain.m_drain_valid*|u_lane_1.bcast_valid_q*
CASES
    tclsh tests/cases/chain_swapped.tcl "$chains" "$out/lanes2_chain_swapped.txt"
    floorplan_check "$def" "$out/lanes2_chain_swapped.txt" "$out/lanes2_chain_swapped.log" flow/lanes2.mk
    expect lanes2_chain_swapped 'scan_clocks ' "$good" "$out/lanes2_chain_swapped.log"
    ;;
  xcheck)
    XCHECK_DIR=$out/xcheck_good tests/xcheck/run.sh >"$out/xcheck_good.log" 2>&1
    rm -rf "$out/rtl"
    cp -r rtl "$out/rtl"
    if patch -s -d "$out/rtl" -p1 <tests/cases/drain_no_reset.patch >"$out/xcheck_patch.log" 2>&1; then
      RTL_DIR=$out/rtl XCHECK_DIR=$out/xcheck tests/xcheck/run.sh >"$out/xcheck_bad.log" 2>&1
      expect drain_no_reset 'reset_xcheck' "$out/xcheck_good.log" "$out/xcheck_bad.log"
    else
      fail "drain_no_reset: the patch no longer applies to rtl/wsg_drain.sv"
    fi
    ;;
  xcheck_pair)
    # The reset check of two four-lane netlists started together, as make
    # signoff starts those of the 1.3 and 1.4 layouts, one of them
    # synthesized with the drain's reset taken out. Runs that share a folder
    # clash only where they overlap, so the pair runs three times.
    need "$netlist" || continue
    faulty=build/checks/faults/drain_no_reset/wsg_slice.v
    if ! make --no-print-directory "$faulty" THREADS=2 >"$out/xcheck_pair_synth.log" 2>&1; then
      fail "xcheck_pair: no netlist with the fault (see $out/xcheck_pair_synth.log)"
      continue
    fi
    pair=$out/xcheck_pair
    rm -rf "$pair"
    mkdir -p "$pair/good" "$pair/faulty"
    ln -s "$(realpath "$netlist")" "$pair/good/6_final.v"
    ln -s "$(realpath "$faulty")" "$pair/faulty/6_final.v"
    for round in 1 2 3; do
      for side in good faulty; do
        ONLY=reset_xcheck "$own_checks" "$pair/$side" "$pair/$side.$round" >"$pair/$side.$round.log" 2>&1 &
      done
      wait
      expect "xcheck_pair_$round" 'reset_xcheck' "$pair/good.$round.log" "$pair/faulty.$round.log"
    done
    ;;
  vt)
    need "$placed_def" || continue
    tclsh scripts/vt_share.tcl "$placed_def" >"$out/vt_good.log" 2>&1
    sed -f tests/cases/all_slvt.sed "$placed_def" >"$out/all_slvt.def"
    tclsh scripts/vt_share.tcl "$out/all_slvt.def" >"$out/vt_bad.log" 2>&1
    expect all_slvt 'slvt_share' "$out/vt_good.log" "$out/vt_bad.log"
    ;;
  timing)
    need "$netlist" "$spef" || continue
    timing_check clock_skew "$netlist" constraints/func.sdc "$out/skew_good.log"
    tclsh tests/cases/sram_clock_at_root.tcl "$netlist" "$out/sram_clock_at_root.v"
    timing_check clock_skew "$out/sram_clock_at_root.v" constraints/func.sdc "$out/skew_bad.log"
    expect sram_clock_at_root 'clock_skew +func_ff' "$out/skew_good.log" "$out/skew_bad.log"
    cat constraints/func.sdc tests/cases/clock_slew_limit.sdc >"$out/clock_slew_limit.sdc"
    timing_check clock_skew "$netlist" "$out/clock_slew_limit.sdc" "$out/slew_bad.log"
    expect clock_slew_limit 'clock_path_slew +func_ss clk' "$out/skew_good.log" "$out/slew_bad.log" optional
    timing_check endpoints "$netlist" constraints/func.sdc "$out/endpoints_good.log"
    sed -f tests/cases/short_period.sed constraints/func.sdc >"$out/short_period.sdc"
    timing_check endpoints "$netlist" "$out/short_period.sdc" "$out/endpoints_bad.log"
    expect short_period 'stall ' "$out/endpoints_good.log" "$out/endpoints_bad.log"
    timing_check sram_clock "$netlist" constraints/func.sdc "$out/sram_clock_good.log"
    tclsh tests/cases/sram_clock_on_root.tcl "$netlist" "$out/sram_clock_on_root.v"
    timing_check sram_clock "$out/sram_clock_on_root.v" constraints/func.sdc "$out/sram_clock_bad.log"
    expect sram_clock_on_root 'sram_clock +u_lane_2\.u_bank_2\.u_ram:' "$out/sram_clock_good.log" "$out/sram_clock_bad.log"
    ;;
  views)
    need "$views/wsg_slice_ss.lib" "$views/wsg_slice.lef" "$views/wsg_slice_func_ss.sdc" || continue
    OUT=$out/views_good scripts/check_views.sh >"$out/views_good.log" 2>&1
    views_copy "$out/driver_in_model"
    rm "$out/driver_in_model/wsg_slice_ss.lib"
    tclsh tests/cases/driver_in_model.tcl "$views/wsg_slice_ss.lib" "$out/driver_in_model/wsg_slice_ss.lib"
    VIEWS_DIR=$out/driver_in_model OUT=$out/driver_in_model.run FLAT_TABLES=$out/views_good \
      scripts/check_views.sh liberty >"$out/driver_in_model.log" 2>&1
    expect driver_in_model 'liberty_ss ' "$out/views_good.log" "$out/driver_in_model.log"
    views_copy "$out/sdc_unresolved"
    rm "$out/sdc_unresolved/wsg_slice_func_ss.sdc"
    sed -f tests/cases/sdc_unresolved.sed "$views/wsg_slice_func_ss.sdc" >"$out/sdc_unresolved/wsg_slice_func_ss.sdc"
    VIEWS_DIR=$out/sdc_unresolved OUT=$out/sdc_unresolved.run FLAT_TABLES=$out/views_good \
      scripts/check_views.sh sdc >"$out/sdc_unresolved.log" 2>&1
    expect sdc_unresolved 'sdc_func_ss ' "$out/views_good.log" "$out/sdc_unresolved.log"
    for fault in lef_pin_layer:lef_pins lef_supply_layer:lef_supply; do
      views_copy "$out/${fault%%:*}"
      rm "$out/${fault%%:*}/wsg_slice.lef"
      sed -f "tests/cases/${fault%%:*}.sed" "$views/wsg_slice.lef" >"$out/${fault%%:*}/wsg_slice.lef"
      VIEWS_DIR=$out/${fault%%:*} OUT=$out/${fault%%:*}.run scripts/check_views.sh lef >"$out/${fault%%:*}.log" 2>&1
      expect "${fault%%:*}" "${fault#*:} " "$out/views_good.log" "$out/${fault%%:*}.log"
    done
    ;;
  own_lanes2)
    # The two-lane settings of own_checks.sh, on faulty copies of the
    # derivative's final netlist, parasitics and views
    bad=build/checks-lanes2/bad
    views2=${LANES2_VIEWS_DIR:-build/flow/lanes2/views}
    need "$lanes2_results/6_final.v" "$lanes2_results/6_final.spef" "$views2/wsg_slice_lanes2.lef" \
      "$views2/wsg_slice_lanes2_ss.lib" || continue
    mkdir -p "$bad"
    good=$bad/good
    ONLY="endpoints sram_clock views" "$own_checks" "$lanes2_results" "$good" "$views2" wsg_slice_lanes2 \
      >"$good.log" 2>&1

    views_copy "$bad/stall_copy_renamed" "$lanes2_results"
    for file in 6_final.v 6_final.spef; do
      rm "$bad/stall_copy_renamed/$file"
      sed -f tests/cases/stall_copy_renamed.sed "$lanes2_results/$file" >"$bad/stall_copy_renamed/$file"
    done
    ONLY=endpoints "$own_checks" "$bad/stall_copy_renamed" "$bad/stall_copy_renamed.run" "$views2" \
      wsg_slice_lanes2 >"$bad/stall_copy_renamed.log" 2>&1
    expect lanes2_stall_copy_renamed 'stall_registers ' "$good/endpoints.log" "$bad/stall_copy_renamed.run/endpoints.log"
    expect lanes2_broadcast_lane_renamed 'broadcast_lanes ' "$good/endpoints.log" \
      "$bad/stall_copy_renamed.run/endpoints.log"

    views_copy "$bad/sram_clock_on_root" "$lanes2_results"
    rm "$bad/sram_clock_on_root/6_final.v"
    tclsh tests/cases/sram_clock_on_root.tcl "$lanes2_results/6_final.v" "$bad/sram_clock_on_root/6_final.v" \
      u_lane_1.g_second_slot.u_bank_6.u_ram
    ONLY=sram_clock "$own_checks" "$bad/sram_clock_on_root" "$bad/sram_clock_on_root.run" "$views2" \
      wsg_slice_lanes2 >"$bad/sram_clock_on_root.log" 2>&1
    expect lanes2_sram_clock_on_root 'sram_clock +u_lane_1\.g_second_slot\.u_bank_6\.u_ram:' "$good/sram_clock.log" \
      "$bad/sram_clock_on_root.run/sram_clock.log"

    views_copy "$bad/views" "$views2"
    rm "$bad/views/wsg_slice_lanes2.lef" "$bad/views/wsg_slice_lanes2_ss.lib"
    sed -f tests/cases/lef_macro_renamed.sed "$views2/wsg_slice_lanes2.lef" >"$bad/views/wsg_slice_lanes2.lef"
    sed -f tests/cases/liberty_cell_renamed.sed "$views2/wsg_slice_lanes2_ss.lib" >"$bad/views/wsg_slice_lanes2_ss.lib"
    FLAT_TABLES=$good/views ONLY=views "$own_checks" "$lanes2_results" "$bad/views.run" "$bad/views" \
      wsg_slice_lanes2 >"$bad/views.log" 2>&1
    expect lanes2_lef_macro_renamed 'lef_size ' "$good/views.log" "$bad/views.run/views.log"
    expect lanes2_liberty_cell_renamed 'liberty_ss +no table' "$good/views.log" "$bad/views.run/views.log" optional

    XCHECK_TOP=wsg_slice_lanes2 XCHECK_DIR=$bad/xcheck_good tests/xcheck/run.sh >"$bad/xcheck_good.log" 2>&1
    rm -rf "$bad/rtl"
    cp -r rtl "$bad/rtl"
    if patch -s -d "$bad/rtl" -p1 <tests/cases/drain_no_reset.patch >"$bad/xcheck_patch.log" 2>&1; then
      RTL_DIR=$bad/rtl XCHECK_TOP=wsg_slice_lanes2 XCHECK_DIR=$bad/xcheck tests/xcheck/run.sh >"$bad/xcheck_bad.log" 2>&1
      expect lanes2_drain_no_reset 'reset_xcheck' "$bad/xcheck_good.log" "$bad/xcheck_bad.log"
    else
      fail "lanes2_drain_no_reset: the patch no longer applies to rtl/wsg_drain.sv"
    fi
    ;;
  *)
    fail "no group $group"
    ;;
  esac
done

echo "checks: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
