#!/usr/bin/env bash
# Proves that the kernel's dropped-beat register needs no reset, or shows a mutant that a port sees.
# usage: tests/formal/beat_dropped.sh [no_reset|reset_inverted] [2|4]
set -euo pipefail
cd "$(dirname "$0")/../.."

mutant=${1:-no_reset}
lanes=${2:-2}
case "$mutant" in
  no_reset) defines="" ;;
  reset_inverted) defines="-DRESET_INVERTED" ;;
  *) echo "usage: tests/formal/beat_dropped.sh [no_reset|reset_inverted] [2|4]"; exit 2 ;;
esac
case "$lanes" in
  2) top=wsg_slice_lanes2; description=design_lanes2.json; suffix="" ;;
  4) top=wsg_slice; description=design.json; suffix=_lanes4; defines="$defines -DFOUR_LANES" ;;
  *) echo "usage: tests/formal/beat_dropped.sh [no_reset|reset_inverted] [2|4]"; exit 2 ;;
esac

build=${FORMAL_BUILD:-build/formal}/beat_dropped_$mutant$suffix
rm -rf "$build"
mkdir -p "$build"
root=$(pwd)
sources=$(python3 -c 'import json; print(" ".join(json.load(open("'"$description"'"))["files"]))')

# Every signal that feeds the dropped-beat register or the counters, other than
# the reset chain and the stall copy's reset value, is cut to a free input, so
# the proof holds for anything the rest of the slice can do. The lanes and the
# drain unit lie outside that cone and are read as black boxes, because the
# frontend does not take their latency assertions.
{
  echo "[options]"
  echo "mode prove"
  echo
  echo "[engines]"
  echo "abc pdr"
  echo
  echo "[script]"
  echo "read_slang $defines --blackboxed-module wsg_lane --blackboxed-module wsg_drain --top $top ${sources//rtl\//} macro_stubs.sv beat_dropped_check.sv"
  echo "hierarchy -top $top"
  echo "proc"
  echo "flatten"
  echo "cutpoint -blackbox"
  echo "cutpoint w:u_kernel.front_release w:u_kernel.drop_q w:u_hazard.stall_next"
  echo "cutpoint w:cycle_class w:vis_gridded w:m_drain_valid w:snapshot w:core_req_addr"
  echo "opt_clean"
  echo
  echo "[files]"
  for file in $sources; do
    echo "$root/$file"
  done
  echo "$root/tests/formal/macro_stubs.sv"
  echo "$root/tests/formal/beat_dropped_check.sv"
} > "$build/beat_dropped.sby"

status=0
(cd "$build" && timeout 1200 sby -f beat_dropped.sby > sby.log 2>&1) || status=$?
grep -E 'summary|Assert|failed|DONE' "$build/sby.log" | tail -8 || true
if [ "$status" = 0 ] && grep -q 'DONE (PASS' "$build/sby.log"; then
  echo "beat_dropped $mutant at $lanes lanes: PASS, equal to the design at the ports from reset on"
  exit 0
fi
echo "beat_dropped $mutant at $lanes lanes: FAIL (exit status $status)"
exit 1
