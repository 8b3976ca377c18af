#!/usr/bin/env bash
# PSLVERR against the APB reset, on a copy of the testbench with the stricter check
set -euo pipefail
cd "$(dirname "$0")/../.."

usage() {
  cat <<'TEXT'
usage: tests/pslverr/run.sh [--lanes N] [--full]
  --lanes N  run at N lanes only (4 or 2; default both)
  --full     build with C++ optimization
PSLVERR_BUILD names the build folder (default build/pslverr).
TEXT
}

lane_counts=(4 2)
quick=(--quick)
while [ $# -gt 0 ]; do
  case "$1" in
    --lanes) lane_counts=("$2"); shift ;;
    --full) quick=() ;;
    -h|--help) usage; exit 0 ;;
    *) usage; exit 2 ;;
  esac
  shift
done
build=${PSLVERR_BUILD:-build/pslverr}
mkdir -p "$build"
build=$(realpath "$build")

# Bench copy
# The testbench in tb/ stays as it is, so the check and the sweep are patched
# into a copy beside today's RTL and model. The bench runner is copied with
# them and knows the extra run.
source_dir=$build/src
rm -rf "$source_dir"
mkdir -p "$source_dir/tests"
cp -r rtl model tb "$source_dir/"
cp tests/run_bench.sh "$source_dir/tests/"
patch -p1 -s -d "$source_dir" < tests/pslverr/bench.patch

status=0
for lanes in "${lane_counts[@]}"; do
  echo "$lanes lanes"
  BENCH_BUILD=$build/tb "$source_dir/tests/run_bench.sh" "${quick[@]}" --lanes "$lanes" --jobs 1 \
    --only test=pslverr_reset || status=1
done
exit $status
