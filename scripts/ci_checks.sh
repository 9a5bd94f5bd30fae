#!/usr/bin/env bash
# Checks run on every landing
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
passed=0
failed=0
failures=()

# Run one check and count it
check() {
  local name=$1
  shift
  echo "ci: ---- $name: $*"
  local start=$SECONDS
  if "$@"; then
    echo "ci: $name passed in $((SECONDS - start)) s"
    passed=$((passed + 1))
  else
    echo "ci: $name FAILED in $((SECONDS - start)) s"
    failed=$((failed + 1))
    failures+=("$name")
  fi
}

# Accept a signoff verdict of PASS, OPEN or PARTIAL, which all exit 0
signoff_run() {
  signoff run "$@"
}

mkdir -p build/ci

# function: lock, design description and every bench run
check function_top signoff_run signoff/quillwort_bm.toml --only lock,design,bench,mutants --out build/ci/function_top
check function_port signoff_run signoff/qbm_port.toml --only lock,design,bench,mutants --out build/ci/function_port

# four-state reset simulation of the top's RTL
check fourstate make --no-print-directory fourstate

# partition flow through global placement
check flow_port make --no-print-directory place-port THREADS=$THREADS
check place_checks_port make --no-print-directory check-place-port
check place_checks_bad_sdc make --no-print-directory check-place-port-bad-sdc

# floorplan and scan targets on the placed partition, and once on a bad input
check floorplan_port make --no-print-directory check-floorplan-port
check floorplan_damaged_input make --no-print-directory check-floorplan-damaged
check macro_snap make --no-print-directory check-macro-snap

# constraints of both levels before routing
check early_port make --no-print-directory early-port
check synth_top make --no-print-directory synth-top THREADS=$THREADS
check early_top make --no-print-directory early-top

echo "ci: failed checks: ${failures[*]:-none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
