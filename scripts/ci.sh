#!/bin/bash
# Landing checks, in order; every step runs, and the run fails if any fails.
set -u
cd "$(dirname "$0")/.."
mkdir -p build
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

step model python3 -m unittest model.test_model
step cases python3 tests/cases/gen.py --check
step signoff signoff run signoff/fcs.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci
step reset-x make reset-x
step reset-x-broken make reset-x-broken
step flow make report THREADS=8
step floorplan make check THREADS=8
step early make early THREADS=8

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
