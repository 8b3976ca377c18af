#!/usr/bin/env bash
# First drain beat against the hazard unit's drain command, in the bench runs with drains of every kind
set -euo pipefail
cd "$(dirname "$0")/../.."

usage() {
  cat <<'TEXT'
usage: tests/drain_latency/run.sh [--lanes N] [--patch FILE]
  --lanes N     run at N lanes only (4 or 2; default both)
  --patch FILE  run on a copy of rtl/ with FILE applied
DRAIN_LATENCY_BUILD names the build folder (default build/drain_latency).
TEXT
}

lane_counts=(4 2)
patch_file=""
while [ $# -gt 0 ]; do
  case "$1" in
    --lanes) lane_counts=("$2"); [[ "$2" =~ ^[24]$ ]] || { usage; exit 2; }; shift ;;
    --patch) patch_file="$2"; shift ;;
    -h|--help) usage; exit 0 ;;
    *) usage; exit 2 ;;
  esac
  shift
done
build=${DRAIN_LATENCY_BUILD:-build/drain_latency}
mkdir -p "$build"

rtl=rtl
if [ -n "$patch_file" ]; then
  rtl=$build/rtl
  rm -rf "$rtl"
  cp -r rtl "$rtl"
  if ! patch -p2 -s -d "$rtl" < "$patch_file"; then
    echo "FAIL drain_first_beat ($patch_file does not apply)"
    exit 1
  fi
fi
files=(model/wsg_ref_pkg.sv "$rtl"/*.sv tb/models/*.sv tb/wsg_slice_checks.sv tb/wsg_slice_tb.sv
  tests/drain_latency/first_beat_check.sv)

# The drain run has retires and tile closes, drop has dropped tile closes, and
# core_reset has core resets in mid-drain, from the random start of run_bench.sh.
runs=(
  "+test=drain"
  "+test=drop"
  "+test=core_reset +verilator+rand+reset+2 +verilator+seed+4111 +start_seed=4111"
)

# Build as tests/run_bench.sh --quick does, one folder a lane count, side by side
build_bench() {
  local objects=$build/lanes$1 defines=() sources
  if [ "$1" = 2 ]; then
    defines=(+define+WSG_LANES2)
  fi
  mkdir -p "$objects"
  sources=$({ printf '%s\n' "${defines[@]}" "${files[@]}"; cat "${files[@]}"; } | sha256sum)
  if [ -x "$objects/bench" ] && [ "$sources" = "$(cat "$objects/sources.sum" 2>/dev/null)" ]; then
    return 0
  fi
  rm -f "$objects/bench"
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --x-initial unique \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" "${defines[@]}" --top-module wsg_slice_tb \
    --Mdir "$objects" "${files[@]}" -o bench > "$objects/build.log" 2>&1 || return 1
  echo "$sources" > "$objects/sources.sum"
}

start=$(date +%s)
problems=()
for lanes in "${lane_counts[@]}"; do
  build_bench "$lanes" &
  builds[$lanes]=$!
done
for lanes in "${lane_counts[@]}"; do
  wait "${builds[$lanes]}" || problems+=("no $lanes-lane build, see $build/lanes$lanes/build.log")
done

# A late beat is an %Error of its own and must not end the run, so the error
# limit is lifted. The run's verdict then comes from the checker's summary.
run_one() {
  local log=$1 plusargs=$2 begin
  begin=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/lanes$lanes/bench" $plusargs +verilator+error+limit+100000 +period_ns=0.709 > "$log" 2>&1 || true
  printf '%.1f\n' "$(echo "$(date +%s.%N) - $begin" | bc)" > "$log.time"
}

figures=()
for lanes in "${lane_counts[@]}"; do
  [ -x "$build/lanes$lanes/bench" ] || continue
  logs=()
  for plusargs in "${runs[@]}"; do
    name=$(echo "$plusargs" | sed -E 's/^\+test=([a-z_]+).*/\1/')
    logs+=("$build/lanes$lanes/$name.log")
    run_one "$build/lanes$lanes/$name.log" "$plusargs" &
  done
  wait

  # each run: checker summary, kinds, the bench's own verdict
  for log in "${logs[@]}"; do
    name=$(basename "$log" .log)
    summary=$(grep -E '^drain_first_beat: [0-9]+ drains' "$log" || true)
    verdict=$(grep -Eo '^BENCH (PASS|FAIL)' "$log" | sed 's/^BENCH //' || true)
    if [ -z "$summary" ] || [ -z "$verdict" ]; then
      problems+=("$lanes lanes, $name: the run ended without a summary, see $log")
      continue
    fi
    drains=$(echo "$summary" | sed -E 's/^drain_first_beat: ([0-9]+) drains.*/\1/')
    figure=$(echo "$summary" | sed -E 's/.*to the first beat: (.*), limit .*/\1/')
    limit=$(echo "$summary" | sed -E 's/.*, limit ([0-9]+),.*/\1/')
    late=$(echo "$summary" | sed -E 's/.* ([0-9]+) over the limit.*/\1/')
    cancelled=$(echo "$summary" | sed -E 's/.* ([0-9]+) cancelled.*/\1/')
    unanswered=$(echo "$summary" | sed -E 's/.* ([0-9]+) commands without a beat.*/\1/')
    strays=$(echo "$summary" | sed -E 's/.* ([0-9]+) beats without a command.*/\1/')
    kinds=$(grep -E '^drain_first_beat kinds: ' "$log" | sed 's/^drain_first_beat kinds: //' || true)

    # The bench's own failures are reported beside the verdict, not judged.
    bench_errors=$(grep -E '%Error|^ERROR' "$log" | grep -v 'drain_first_beat' \
      | awk '{ kind = $0; sub(/^\[[0-9]+\] /, "", kind); gsub(/[0-9]+/, "N", kind); if (!seen[kind]++) print "    " $0 }' \
      | head -n 4 | cut -c 1-200 || true)
    if [ -n "$bench_errors" ] && [ "$verdict" = PASS ]; then
      verdict="PASS, with errors"
    fi
    echo "$lanes lanes, $name: $drains drains, first beat $figure, $cancelled cancelled by a core reset;" \
      "$kinds; bench $verdict; $(cat "$log.time") s"
    if [ -n "$bench_errors" ]; then
      echo "$bench_errors"
    fi

    if [ "$drains" = 0 ]; then
      problems+=("$lanes lanes, $name: no drain")
    fi
    if [ "$unanswered" != 0 ] || [ "$strays" != 0 ]; then
      problems+=("$lanes lanes, $name: $unanswered commands without a beat, $strays beats without a command")
    fi
    if [ "$late" != 0 ]; then
      problems+=("$lanes lanes, $name: $late drains over the limit")
    fi
  done

  # every kind of drain event at each lane count, over all its runs
  for kind in retire "tile close" "dropped tile close"; do
    if ! grep -hE '^drain_first_beat kinds: ' "${logs[@]}" | grep -Eq "(: |, )$kind [0-9]+ \("; then
      problems+=("$lanes lanes: no $kind drain")
    fi
  done

  # figures over all runs of the lane count
  figure=$({ grep -hE '^drain_first_beat: [0-9]+ drains' "${logs[@]}" || true; } | sed -E 's/.*to the first beat: (.*), limit .*/\1/' \
    | tr ',' '\n' | awk '$1 ~ /^[0-9]+$/ { gsub(/[()]/, "", $2); count[$1] += $2 }
      END { for (cycles in count) print cycles, count[cycles] }' \
    | sort -n | awk '{ printf "%s%s (%s)", (NR > 1 ? ", " : ""), $1, $2 }')
  figures+=("${figure:-none} at $lanes lanes")
done

for problem in "${problems[@]}"; do
  echo "  $problem"
done
joined=$(printf '%s, ' "${figures[@]}" | sed 's/, $//')
result="cycles from the drain command to the first beat: ${joined:-none}, limit ${limit:-unknown};"
result="$result $(($(date +%s) - start)) s"
if [ ${#problems[@]} = 0 ] && [ ${#figures[@]} = ${#lane_counts[@]} ]; then
  echo "PASS drain_first_beat ($result)"
  exit 0
fi
echo "FAIL drain_first_beat ($result)"
exit 1
