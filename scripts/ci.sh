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

# signoff exits 0 on PARTIAL and OPEN, 1 on FAIL
step kit make flow-kit
step model_selftest python3 model/intra_trial_model.py --selftest
step function signoff run signoff/intra_trial.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci_function
step flow make ci-flow
step early signoff run signoff/intra_trial.toml --early build/flow/5_place.odb -j 8 --out build/signoff/ci_early
step floorplan openroad -python -exit scripts/check_floorplan.py build/flow/5_1_scan.odb
step floorplan_fault openroad -python -exit scripts/check_floorplan.py --self-test build/flow/5_1_scan.odb
step stack_fault make test-stack
step scan_shift make scan-shift
step reset_four_state make reset-four-state

grep -h -E "^SIGNOFF|^  (FAIL|fail)" build/ci/function.log build/ci/early.log 2>/dev/null | head -40
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
