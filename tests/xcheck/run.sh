#!/bin/sh
# Four-state reset check on the RTL, or on a netlist given as the argument.
# RTL_DIR selects another copy of the RTL, XCHECK_DIR another build folder,
# XCHECK_TOP another top (wsg_slice_lanes2).

cd "$(dirname "$0")/../.." || exit 1

rtl=${RTL_DIR:-rtl}
dir=${XCHECK_DIR:-build/checks/xcheck}
mkdir -p "$dir"

if [ $# -eq 0 ]; then
  source=rtl
  {
    echo tests/xcheck/reset_xcheck_tb.sv
    ls "$rtl"/*.sv
    echo tb/models/fakeram_256x64.sv
    echo tb/models/ICGx2_ASAP7_75t_R.sv
  } >"$dir/files.f"
else
  source=netlist
  if [ ! -r "$1" ]; then
    echo "FAIL reset_xcheck (no netlist $1)"
    exit 1
  fi
  # The kit has Verilog models of its RVT cells only, and the other flavours
  # share their function.
  sed -E 's/\b([A-Za-z0-9]+_ASAP7_75t_)(SL|L)\b/\1R/g' "$1" >"$dir/netlist.v"
  {
    echo tests/xcheck/reset_xcheck_tb.sv
    echo "$dir/netlist.v"
    ls "${FLOW_HOME:-/opt/orfs/flow}"/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v
    echo tb/models/fakeram_256x64.sv
  } >"$dir/files.f"
fi
if [ -n "${XCHECK_TOP:-}" ]; then
  echo "+define+XCHECK_TOP=$XCHECK_TOP" >>"$dir/files.f"
fi

make --no-print-directory -f tools/xcheck.mk xcheck-run XCHECK_DIR="$dir" XCHECK_SOURCE=$source >/dev/null 2>&1
status=$?
if [ $status -eq 0 ] && grep -q '^PASS reset_xcheck' "$dir/xcheck.log"; then
  echo "PASS reset_xcheck ($source)"
  exit 0
fi
grep -E '^(FAIL|core outputs|APB outputs)|unknown' "$dir/xcheck.log" | head -n 12
echo "FAIL reset_xcheck ($source, see $dir/xcheck.log)"
exit 1
