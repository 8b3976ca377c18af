#!/usr/bin/env bash
# The hand-off views against the routed slice
# Arguments pick the checks (liberty sdc lef), all by default. FLAT_TABLES
# names the folder of an earlier run whose flat tables may be reused.
set -uo pipefail
cd "$(dirname "$0")/.."

results=${RESULTS:-build/flow/base/results/asap7/wsg_slice/base}
views=${VIEWS_DIR:-build/flow/base/views}
export DESIGN_NAME=${DESIGN_NAME:-wsg_slice}
design=$DESIGN_NAME
out=${OUT:-build/checks/views}
reuse=${FLAT_TABLES:-}
jobs=${JOBS:-4}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
items=${*:-liberty sdc lef}
corners="ss ff"
mkdir -p "$out"
passed=0
failed=0

result() {
  if [ "$1" -eq 0 ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
}

# Inputs
missing=0
for file in "$results/6_final.v" "$results/6_final.def" "$views/$design.spef" "$views/$design.lef" \
  "$views/${design}_ss.lib" "$views/${design}_ff.lib" "$views/$design"_{func,shift}_{ss,ff}.sdc; do
  if [ ! -r "$file" ]; then
    echo "FAIL setup               no $file"
    missing=1
  fi
done
if [ "$missing" -ne 0 ]; then
  echo "views: 0 passed, 1 failed"
  exit 1
fi

# Timing sessions, at most $jobs at a time
session() {
  local name=$1
  shift
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  env "$@" TABLE="$out/$name.tsv" sta -no_init -no_splash -threads 1 -exit scripts/check_views_timing.tcl \
    > "$out/$name.log" 2>&1 &
}

flat() {
  local mode=$1 corner=$2 kind=$3 sdc=$4
  local name=flat_${mode}_${corner}_$kind
  if [ "$kind" = own ] && [ -n "$reuse" ] && [ -r "$reuse/$name.tsv" ]; then
    cp "$reuse/$name.tsv" "$out/$name.tsv"
    return
  fi
  session "$name" VIEW_SIDE=flat VIEW_CORNER="$corner" SDC="$sdc" NETLIST="$results/6_final.v" \
    SPEF="$views/$design.spef"
}

for corner in $corners; do
  case " $items " in *" liberty "*)
    flat func "$corner" own constraints/func.sdc
    session "model_$corner" VIEW_SIDE=model VIEW_CORNER="$corner" SDC="$views/${design}_func_$corner.sdc" \
      LIBERTY="$views/${design}_$corner.lib"
    ;;
  esac
  case " $items " in *" sdc "*)
    for mode in func shift; do
      flat "$mode" "$corner" own "constraints/$mode.sdc"
      flat "$mode" "$corner" plain "$views/${design}_${mode}_$corner.sdc"
    done
    ;;
  esac
done
wait

# Port slacks against flat timing
compare() {
  local item=$1 flat_table=$2 view_table=$3 limit=$4
  tclsh scripts/check_views_compare.tcl "$item" "$out/$flat_table.tsv" "$out/$view_table.tsv" "$limit"
  result $?
}

for corner in $corners; do
  case " $items " in *" liberty "*)
    compare "liberty_$corner" "flat_func_${corner}_own" "model_$corner" period
    ;;
  esac
  case " $items " in *" sdc "*)
    for mode in func shift; do
      compare "sdc_${mode}_$corner" "flat_${mode}_${corner}_own" "flat_${mode}_${corner}_plain" 0.01
    done
    ;;
  esac
done

# Abstract against the DEF
case " $items " in *" lef "*)
  tclsh scripts/check_views_lef.tcl "$views/$design.lef" "$results/6_final.def"
  result $?
  ;;
esac

echo "views: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
