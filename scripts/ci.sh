#!/bin/bash
# Checks run on every landing
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
names=()

# run one step, record its verdict
step() {
  local name=$1
  shift
  echo "ci: ---- $name: $*"
  if "$@" >"build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed"
  else
    failed=$((failed + 1))
    names+=("$name")
    echo "ci: $name FAILED, last lines of build/ci/$name.log:"
    tail -n 30 "build/ci/$name.log"
  fi
}

# start one step in the background; collect reads its verdict
start() {
  local name=$1
  shift
  echo "ci: ---- $name (background): $*"
  rm -f "build/ci/$name.rc"
  ( "$@" >"build/ci/$name.log" 2>&1; echo $? >"build/ci/$name.rc" ) &
}

collect() {
  local name
  wait
  for name in "$@"; do
    if [ "$(cat "build/ci/$name.rc" 2>/dev/null)" = "0" ]; then
      passed=$((passed + 1))
      echo "ci: $name passed"
    else
      failed=$((failed + 1))
      names+=("$name")
      echo "ci: $name FAILED, last lines of build/ci/$name.log:"
      tail -n 30 "build/ci/$name.log"
    fi
  done
}

step kit make flow-kit
step model_selftest python3 model/intra_trial_model.py --selftest

# Run the function checks beside the flow (signoff exits 0 on PARTIAL and OPEN, 1 on FAIL), since global placement keeps about one core busy.
start function signoff run signoff/intra_trial.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/ci_function
step flow make flow-place flow-scan-chains
collect function

# The checks on the placed database read it and write only their own folders, so they run side
# by side. make ci-flow finds placement and stitching done and runs only the placed-design checks.
start ci_checks make ci-flow
start early signoff run signoff/intra_trial.toml --early build/flow/5_place.odb -j 4 --out build/signoff/ci_early
start floorplan openroad -python -exit scripts/check_floorplan.py build/flow/5_1_scan.odb
start floorplan_fault openroad -python -exit scripts/check_floorplan.py --self-test build/flow/5_1_scan.odb
start scan_shift make scan-shift
start reset_four_state make reset-four-state
step stack_fault make test-stack
collect ci_checks early floorplan floorplan_fault scan_shift reset_four_state

grep -h -E "^SIGNOFF|^  (FAIL|fail)" build/ci/function.log build/ci/early.log 2>/dev/null | head -40
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
