#!/usr/bin/env bash
# Trellis mutant proof runner
set -u

name=proof
expect=pass
task=fresh
mutant=
out=
limit=900
jobs=4

while [ $# -gt 0 ]; do
  case $1 in
    --name) name=$2; shift 2 ;;
    --expect) expect=$2; shift 2 ;;
    --task) task=$2; shift 2 ;;
    --mutant) mutant=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --timeout) limit=$2; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    *) echo "$name: unknown option $1"; echo "$name: FAIL, bad command line"; exit 1 ;;
  esac
done

fail() {
  echo "$name: FAIL, $*"
  exit 1
}

# check the tools and inputs
for tool in sby yosys yosys-abc yosys-smtbmc yosys-witness z3 timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
case $expect in
  pass|counterexample) ;;
  *) fail "--expect must be pass or counterexample" ;;
esac
[ -n "$out" ] || fail "no --out folder"
[ -f "$mutant" ] || fail "mutant $mutant not found"
root=$(cd "$(dirname "$0")/../.." && pwd)
mkdir -p "$out"
out=$(realpath "$out")
log=$out/sby.log
workdir=$out/sby

# run the proof, printing the main steps of the sby log
echo "$name: sby task $task on $mutant, limit $limit s, log $log"
start=$(date +%s)
(
  cd "$root"
  TRELLIS_MUTANT=$(realpath "$mutant") timeout "$limit" \
    sby -f -j "$jobs" -d "$workdir" tests/formal/trellis_m106.sby "$task"
) 2>&1 | tee "$log" \
  | grep --line-buffered -E '(base|prep|aig|smt2): finished|engine_0: (Proved output|All outputs solved|Output [0-9]+ of miter|Property proved|##.*(Assert failed|Status))|summary: |DONE|ERROR' \
  | sed -u -e "s/^SBY [0-9:]* \[[^]]*\] /$name: /"
status=${PIPESTATUS[0]}
seconds=$(( $(date +%s) - start ))

# judge the run
[ "$status" -ne 124 ] || fail "time-out after $seconds s"
[ -f "$workdir/status" ] || fail "sby left no status file (exit $status)"
result=$(awk '{print $1; exit}' "$workdir/status")
step=$(sed -n 's/.*summary: *failed assertion .* step \([0-9]*\)$/\1/p' "$log" | head -1)

if [ "$expect" = pass ]; then
  [ "$result" = PASS ] && [ "$status" -eq 0 ] || fail "sby status $result (exit $status) after $seconds s"
  grep -q 'engine_0: Property proved' "$log" || fail "sby passed without an unbounded proof from pdr"
  echo "$name: PASS, the mutant equals dq_trellis on every compared output, unbounded proof by pdr ($seconds s)"
else
  [ "$result" = FAIL ] && [ "$status" -eq 2 ] || fail "sby status $result (exit $status) after $seconds s, expected a counterexample"
  grep -q 'summary: counterexample trace' "$log" || fail "sby failed without a counterexample trace"
  grep -q 'Assert failed in trellis_m106_miter' "$log" || fail "the counterexample did not replay on the SMT model"
  [ -n "$step" ] || fail "no failing step in the sby summary"
  echo "$name: PASS, counterexample at step $step as expected, trace $workdir/engine_0/trace.vcd ($seconds s)"
fi
