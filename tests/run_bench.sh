#!/usr/bin/env bash
# Builds the testbench of wsg_slice or wsg_slice_lanes2 and runs every bench run, from the repository root.
set -euo pipefail
cd "$(dirname "$0")/.."

usage() {
  cat <<'TEXT'
usage: tests/run_bench.sh [--lanes N] [--sim] [--model] [--quick] [--errors N] [--only TEST]
                         [--plusargs ARGS] [--jobs N] [--start-seed N]
  --lanes N    lanes of the slice under test: 4 (wsg_slice, the default) or 2 (wsg_slice_lanes2)
  --sim        run in the four-state simulator named in tools/ instead of Verilator
  --model      cross-check the reference model against its Python twin first
  --quick      build without C++ optimization, about five times faster to build
  --errors N   let a Verilator run go on to N failed checks instead of stopping at the first
  --only TEST  run only the runs whose plusargs contain TEST
  --plusargs ARGS  add ARGS to the plusargs of every run (for example "+seed=7 +signature")
  --jobs N     runs side by side (default 3)
  --start-seed N  draw the random start state of the reset runs from seed N
BENCH_BUILD names the build folder (default build/tb).
TEXT
}

simulator=verilator
lanes=4
extra=""
model_check=0
quick=0
error_limit=""
only=""
jobs=3
start_seed=""
while [ $# -gt 0 ]; do
  case "$1" in
    --lanes) lanes="$2"; shift ;;
    --plusargs) extra="$2"; shift ;;
    --sim) simulator=four_state ;;
    --model) model_check=1 ;;
    --quick) quick=1 ;;
    --errors) error_limit="+verilator+error+limit+$2"; shift ;;
    --only) only="$2"; shift ;;
    --jobs) jobs="$2"; shift ;;
    --start-seed) start_seed="$2"; shift ;;
    -h|--help) usage; exit 0 ;;
    *) usage; exit 2 ;;
  esac
  shift
done

runs=(
  "+test=workload"
  "+test=stress"
  "+test=table"
  "+test=load_mix"
  "+test=hazard"
  "+test=drain"
  "+test=drop"
  "+test=core_reset"
  "+test=apb_reset"
  "+test=both_reset"
  "+test=registers"
)
period_ns=0.709
build=${BENCH_BUILD:-build/tb}
files=(model/wsg_ref_pkg.sv rtl/*.sv tb/models/*.sv tb/wsg_slice_checks.sv tb/wsg_slice_tb.sv)

# The two-lane slice has builds and logs of its own beside the four-lane ones.
case "$lanes" in
  4) suffix=""; defines=() ;;
  2) suffix="_lanes2"; defines=(+define+WSG_LANES2) ;;
  *) usage; exit 2 ;;
esac
logs="$build/logs$suffix"
mkdir -p "$logs"

# Reference model against its twin
if [ "$model_check" = 1 ]; then
  verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --top-module wsg_ref_selftest \
    --Mdir "$build/model" model/wsg_ref_pkg.sv model/wsg_ref_selftest.sv -o selftest > "$build/model.log" 2>&1
  "$build/model/selftest" | grep -q "model self-test passed"
  python3 model/wsg_model.py
  "$build/model/selftest" +cases=5 +lanes="$lanes" | grep -E '^[DC] ' > "$build/model_sv.txt"
  python3 model/wsg_model.py --cases 5 --lanes "$lanes" > "$build/model_py.txt"
  if ! cmp -s "$build/model_sv.txt" "$build/model_py.txt"; then
    echo "model: the SystemVerilog model and its Python twin disagree"
    exit 1
  fi
  echo "model: $(grep -c '^D' "$build/model_py.txt") drain beats agree on 5 fixed cases at $lanes lanes"
fi

# Build
if [ "$simulator" = verilator ]; then
  objects="$build/verilator$suffix"
  optimize=()
  if [ "$quick" = 1 ]; then
    objects="$build/verilator_quick$suffix"
    optimize=(-MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0")
  fi
  binary="$objects/bench"

  # Rebuild when the sources differ in content, since copies of the tree need
  # not keep their dates.
  sources=$({ printf '%s\n' "${defines[@]}" "${files[@]}"; cat "${files[@]}"; } | sha256sum)
  if [ ! -x "$binary" ] || [ "$sources" != "$(cat "$objects/sources.sum" 2>/dev/null)" ]; then
    echo "building the $lanes-lane testbench in Verilator"
    verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --x-initial unique "${optimize[@]}" \
      "${defines[@]}" --top-module wsg_slice_tb --Mdir "$objects" "${files[@]}" -o bench \
      > "$build/verilator$suffix.log" 2>&1 || {
      tail -20 "$build/verilator$suffix.log"
      exit 1
    }
    echo "$sources" > "$objects/sources.sum"
  fi
else
  printf '%s\n' "${defines[@]}" "${files[@]}" > "$build/files$suffix.f"
fi

# The reset runs start every register and memory word in Verilator from random
# values, each run from its own seed. The four-state simulator starts them from
# unknowns instead.
start_seed_of() {
  case "$1" in
    "+test=core_reset") echo "${start_seed:-4111}" ;;
    "+test=apb_reset") echo "${start_seed:-4127}" ;;
    "+test=both_reset") echo "${start_seed:-4133}" ;;
  esac
}

# One run: its log, its verdict and its time
run_one() {
  local plusargs="$1${extra:+ $extra}"
  local seed name log start status exit_status random_start
  seed=$(start_seed_of "$1")
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log="$logs/$name.log"
  start=$(date +%s.%N)
  exit_status=0
  random_start=""
  if [ -n "$seed" ] && [ "$simulator" = verilator ]; then
    random_start="+verilator+rand+reset+2 +verilator+seed+$seed +start_seed=$seed"
  fi
  if [ "$simulator" = verilator ]; then
    # shellcheck disable=SC2086
    "$binary" $random_start $plusargs $error_limit "+period_ns=$period_ns" > "$log" 2>&1 || exit_status=$?
  else
    make -s -f tools/bench.mk bench-sim BENCH_FILELIST="$build/files$suffix.f" BENCH_CACHE="$build/cache$suffix" \
      BENCH_PLUSARGS="$plusargs +period_ns=$period_ns" BENCH_LOG="$log" >> "$log" 2>&1 || exit_status=$?
  fi

  # A failed assertion can leave BENCH PASS as the last line, and only the
  # exit status or its own line shows it.
  if [ "$exit_status" = 0 ] && [ "$(grep -v '^- ' "$log" | tail -1)" = "BENCH PASS" ] \
    && ! grep -Eq 'BENCH FAIL|%Error|^ERROR' "$log"; then
    status=PASS
  else
    status=FAIL
  fi
  printf '%-20s %s %6.1f s\n' "$name" "$status" "$(echo "$(date +%s.%N) - $start" | bc)"

  # each kind of failure once, numbers aside
  if [ "$status" = FAIL ]; then
    if [ "$exit_status" != 0 ]; then
      echo "  exit status $exit_status"
    fi
    grep -E '%Error|^ERROR' "$log" | grep -v 'Verilog \$stop' \
      | awk '{ kind = $0; sub(/^\[[0-9]+\] /, "", kind); gsub(/[0-9]+/, "N", kind); if (!seen[kind]++) print "  " $0 }' \
      | head -n 12 | cut -c 1-300
  fi
}
export -f run_one start_seed_of
export simulator binary build logs suffix extra period_ns error_limit start_seed

selected=()
for run in "${runs[@]}"; do
  if [ -z "$only" ] || [[ "$run" == *"$only"* ]]; then
    selected+=("$run")
  fi
done
printf '%s\n' "${selected[@]}" | xargs -P "$jobs" -I{} bash -c 'run_one "$@"' _ {} | tee "$build/summary$suffix.txt"
grep -h '^FIGURE' "$logs"/*.log 2>/dev/null || true
! grep -q ' FAIL ' "$build/summary$suffix.txt"
