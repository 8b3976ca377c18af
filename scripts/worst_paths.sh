#!/usr/bin/env bash
# Worst setup paths at SS and hold paths at FF of a sign-off run, by mode

set -u

if [[ $# -ne 1 ]]; then
  echo "usage: worst_paths.sh SIGNOFF_RUN_DIR" >&2
  exit 2
fi
excerpt="$(cd "$(dirname "$0")" && pwd)/timing_excerpt.py"
timing="$1/timing"
status=0

for mode in func shift; do
  for check in "setup SS" "hold FF"; do
    read -r kind corner <<< "$check"
    report="$timing/$mode/$corner/$kind.rpt"
    title="$mode, $kind at $corner"
    echo "$title"
    printf '%*s\n\n' "${#title}" "" | tr ' ' '-'

    # A missing report fails like one that holds no path.
    if [[ ! -f $report || ! -r $report ]]; then
      echo "FAIL $report is missing or unreadable"
      status=1
    elif ! python3 "$excerpt" "$report" 5; then
      status=1
    fi
    echo
  done
done

if (( status )); then
  echo "worst_paths: FAIL, a report of $1 is missing or unreadable" >&2
fi
exit $status
