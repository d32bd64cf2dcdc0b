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

# The grade's flow and its early sign-off run beside the function checks and the base's flow, on threads of their
# own. The early sign-off leaves its exit status in a file, so that a missing file counts as a failure.
mkdir -p build
rm -f build/ci-fast-early.status
fast_jobs() {
  make fast THREADS="$THREADS" > build/ci-fast-flow.log 2>&1 || return 1
  signoff run signoff/ats_fast.toml --early build/ats_fast/3_place.def -j "$THREADS" --out build/signoff-early-fast \
    > build/ci-fast-early.log 2>&1
  echo $? > build/ci-fast-early.status
}
fast_jobs &
fast_flow=$!

fast_flow_done() {
  if wait "$fast_flow"; then
    return 0
  fi
  tail -20 build/ci-fast-flow.log
  return 1
}

fast_early_done() {
  tail -3 build/ci-fast-early.log
  [ "$(cat build/ci-fast-early.status 2>/dev/null)" = 0 ]
}

# The low-power revision is placed, not routed, and judged by an early sign-off on its placement, in the
# background in the same way.
rm -f build/ci-lp-early.status
lp_jobs() {
  make DESIGN=ats_lp place THREADS="$THREADS" > build/ci-lp-flow.log 2>&1 || return 1
  signoff run signoff/ats_lp.toml --early build/ats_lp/3_place.def -j "$THREADS" --out build/signoff-early-lp \
    > build/ci-lp-early.log 2>&1
  echo $? > build/ci-lp-early.status
}
lp_jobs &
lp_flow=$!

lp_flow_done() {
  if wait "$lp_flow"; then
    return 0
  fi
  tail -20 build/ci-lp-flow.log
  return 1
}

lp_early_done() {
  tail -3 build/ci-lp-early.log
  [ "$(cat build/ci-lp-early.status 2>/dev/null)" = 0 ]
}

# The compact revision is placed, not routed, and judged by an early sign-off on its placement (lock, constraints,
# taps), in the background in the same way.
rm -f build/ci-compact-early.status
compact_jobs() {
  make DESIGN=ats_compact place THREADS="$THREADS" > build/ci-compact-flow.log 2>&1 || return 1
  signoff run signoff/ats_compact.toml --early build/ats_compact/3_place.def -j "$THREADS" \
    --out build/signoff-early-compact > build/ci-compact-early.log 2>&1
  echo $? > build/ci-compact-early.status
}
compact_jobs &
compact_flow=$!

compact_flow_done() {
  if wait "$compact_flow"; then
    return 0
  fi
  tail -20 build/ci-compact-flow.log
  return 1
}

compact_early_done() {
  tail -3 build/ci-compact-early.log
  [ "$(cat build/ci-compact-early.status 2>/dev/null)" = 0 ]
}

# The late ECO and the injection-count revision start from the base's layout, so they run in the background once
# the base's flow has ended, beside the own checks.
rm -f build/ci-eco.status
eco_jobs() {
  { make eco THREADS="$THREADS" && make eco2 THREADS="$THREADS"; } > build/ci-eco-flow.log 2>&1
  echo $? > build/ci-eco.status
}

eco_flow_done() {
  wait "$eco_flow"
  grep -E '^(compare_clocks|eco_changes|check_floorplan):' build/ci-eco-flow.log
  if [ "$(cat build/ci-eco.status 2>/dev/null)" = 0 ]; then
    return 0
  fi
  tail -20 build/ci-eco-flow.log
  return 1
}

# FUNCTION
check function signoff run signoff/ats.toml --only lock,design,bench,mutants,coverage -j "$THREADS" --out build/signoff-ci
check function-fast signoff run signoff/ats_fast.toml --only lock,design,bench -j "$THREADS" --out build/signoff-ci-fast
check function-lp signoff run signoff/ats_lp.toml --only lock,design,bench -j "$THREADS" --out build/signoff-ci-lp
check function-eco2 sh -c "make eco2-src && signoff run signoff/ats_eco2.toml --only lock,design,bench -j $THREADS \
  --out build/signoff-ci-eco2"

# LAYOUT
check flow make finish THREADS="$THREADS"
eco_jobs &
eco_flow=$!
check flow-check make flow-check THREADS="$THREADS"
check early signoff run signoff/ats.toml --early build/ats/3_place.def -j "$THREADS" --out build/signoff-early
check floorplan make floorplan-check
check vt make vt-check

# OWN CHECKS
check scan-shift make scan_shift
check scan-capture make scan_capture
check reset-x make reset_x
check equivalence make equiv

# THE 1.25 GHz GRADE
check flow-fast fast_flow_done
check flow-check-fast make DESIGN=ats_fast flow-check THREADS="$THREADS"
check early-fast fast_early_done
check floorplan-fast make DESIGN=ats_fast floorplan-check
check vt-fast make DESIGN=ats_fast vt-check
check equivalence-fast make DESIGN=ats_fast equiv_layout

# THE LOW-POWER REVISION (placed only)
check place-lp lp_flow_done
check early-lp lp_early_done
check floorplan-lp make DESIGN=ats_lp floorplan-check

# THE COMPACT REVISION (placed only)
check place-compact compact_flow_done
check early-compact compact_early_done
check floorplan-compact make DESIGN=ats_compact floorplan-check
check spare-fault-compact make compact-spare-fault

# THE LATE ECO AND THE INJECTION-COUNT REVISION
check flow-eco eco_flow_done
check flow-check-eco make eco-flow-check THREADS="$THREADS"
check flow-check-eco2 make eco2-flow-check THREADS="$THREADS"
check flow-fault-eco make eco-flow-fault
check wiring-fault-eco make eco-wiring-fault THREADS="$THREADS"
check scan-shift-eco2 make eco2-scan

if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
