#!/usr/bin/env bash
# Continuous integration checks

set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0

# Run one check, keep its log, count the result
run_check() {
  local name=$1
  shift
  echo "ci: $name: started $(date -u +%T)"
  if "$@" > "build/ci/$name.log" 2>&1; then
    echo "ci: $name: PASS"
    passed=$((passed + 1))
  else
    echo "ci: $name: FAIL (last lines of build/ci/$name.log follow)"
    tail -40 "build/ci/$name.log"
    failed=$((failed + 1))
  fi
}

# Model: RV40 edge order against the block's pass order
run_check deblock_order python3 model/check_deblock_order.py

# Model: the deblocking window, lane and hazard rules against RV40's order
run_check deblock_lane python3 model/check_lane.py

# Unit testbenches of every unit
run_check unit_tests make -k unit-tests

# Sign-off: lock, design, bench, mutants and coverage
run_check signoff_function signoff run signoff/rv40_recon.toml -j 8 --only lock,design,bench,mutants,coverage --out build/ci/signoff_function

# Flow through placement, with the constraint, macro and supply gate on the global placement
run_check flow_place make place
run_check flow_gate make ci-checks

# Floorplan and scan targets on the placed design
run_check floorplan make check-floorplan

# Equivalence of the global placement's netlist with the RTL
run_check equivalence make equivalence

# Early sign-off of the constraints on the placed DEF
run_check signoff_early make early

echo "$passed passed, $failed failed"
test "$failed" -eq 0
