#!/usr/bin/env bash
# Runs bench runs at four and at two lanes from the same seed and fails unless both
# lane counts send the same drain beats.
set -euo pipefail
cd "$(dirname "$0")/.."

usage() {
  cat <<'TEXT'
usage: tests/compare_lanes.sh [--quick] [--seed N] [--seed-lanes2 N] [TEST ...]
  --quick           build without C++ optimization
  --seed N          seed of every run (default 11)
  --seed-lanes2 N   another seed for the two-lane runs, which must then disagree
  TEST              runs to compare (default: workload drain drop registers)
BENCH_BUILD names the build folder (default build/tb).
TEXT
}

quick=()
seed=11
seed_lanes2=""
tests=()
while [ $# -gt 0 ]; do
  case "$1" in
    --quick) quick=(--quick) ;;
    --seed) seed="$2"; shift ;;
    --seed-lanes2) seed_lanes2="$2"; shift ;;
    -h|--help) usage; exit 0 ;;
    -*) usage; exit 2 ;;
    *) tests+=("$1") ;;
  esac
  shift
done
if [ ${#tests[@]} -eq 0 ]; then
  tests=(workload drain drop registers)
fi
build=${BENCH_BUILD:-build/tb}
mkdir -p "$build"

# The workload is cut to two tiles, and the idle stream data comes from the
# bench's own generator, so that the stimulus does not follow the timing.
status=0
for test in "${tests[@]}"; do
  signatures=()
  for lanes in 4 2; do
    run_seed=$seed
    if [ "$lanes" = 2 ] && [ -n "$seed_lanes2" ]; then
      run_seed=$seed_lanes2
    fi
    plusargs="+seed=$run_seed +tiles=2 +signature"
    suffix=$([ "$lanes" = 2 ] && echo _lanes2 || true)
    log="$build/logs$suffix/test=$test,seed=$run_seed,tiles=2,signature.log"
    if ! tests/run_bench.sh "${quick[@]}" --lanes "$lanes" --only "test=$test" --jobs 1 \
        --plusargs "$plusargs" > "$build/compare_$test$suffix.txt" 2>&1; then
      echo "$test: the $lanes-lane run failed, see $log"
      status=1
      continue 2
    fi
    signature=$(awk '$1 == "FIGURE" && $2 == "drain_signature" { print $3 }' "$log")
    beats=$(awk '$1 == "FIGURE" && $2 == "drain_signature_beats" { print $3 }' "$log")
    if [ -z "$signature" ] || [ "${beats:-0}" -eq 0 ]; then
      echo "$test: the $lanes-lane run printed no drain signature, see $log"
      status=1
      continue 2
    fi
    signatures+=("$signature/$beats")
  done
  if [ "${signatures[0]}" = "${signatures[1]}" ]; then
    echo "$test: $(echo "${signatures[0]}" | cut -d/ -f2) drain beats, signature ${signatures[0]%/*} at both lane counts"
  else
    echo "$test: drain signatures differ, four lanes ${signatures[0]}, two lanes ${signatures[1]} (signature/beats)"
    status=1
  fi
done
exit $status
