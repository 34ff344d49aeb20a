#!/bin/bash
# Sign-off of the built layout: the signoff command in both modes, then the
# project's own checks. Every step runs, and the run fails if any fails.
set -u
cd "$(dirname "$0")/.."
threads=${THREADS:-8}
build=${BUILD:-build/fcs}
passed=0
failed=0

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@"; then
    echo "=== $name: PASS ($((SECONDS - start)) s)"
    passed=$((passed + 1))
  else
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
    failed=$((failed + 1))
  fi
}

step signoff signoff run signoff/fcs.toml -j "$threads" --record --out "$build/signoff"
step layout env CHECK_DB="$build/final.odb" openroad -no_init -no_splash -exit -threads "$threads" scripts/floorplan_check.tcl
step scan-shift make scan-shift NETLIST="$build/final.v"
step scan-shift-broken make scan-shift-broken NETLIST="$build/final.v"
step reset-x make reset-x
step reset-x-netlist make reset-x-netlist NETLIST="$build/final.v"
step reset-x-broken make reset-x-broken
step views-check make views-check BUILD="$build"
step views-check-broken make views-check-broken BUILD="$build"
step views-check-arc-broken make views-check-arc-broken BUILD="$build"
step views-check-pins-broken make views-check-pins-broken BUILD="$build"
step views-check-sdc-broken make views-check-sdc-broken BUILD="$build"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
