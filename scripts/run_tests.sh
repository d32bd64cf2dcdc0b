#!/usr/bin/env bash
# Runs the integration checks in order and ends with a count of passed and failed checks.
set -u
cd "$(dirname "$0")/.."

THREADS=${THREADS:-4}
passed=0
failed=0
failures=()

check() {
  local name=$1
  shift
  echo "=== $name: $*"
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: passed"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAILED"
  fi
}

# FUNCTION
check function signoff run signoff/ats.toml --only lock,design,bench,mutants,coverage -j "$THREADS" --out build/signoff-ci

# LAYOUT
check flow make finish THREADS="$THREADS"
check flow-check make flow-check THREADS="$THREADS"
check early signoff run signoff/ats.toml --early build/ats/3_place.def -j "$THREADS" --out build/signoff-early
check floorplan make floorplan-check
check vt make vt-check

# OWN CHECKS
check scan-shift make scan_shift
check scan-capture make scan_capture
check reset-x make reset_x
check equivalence make equiv

if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
