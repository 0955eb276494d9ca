#!/usr/bin/env bash
# Routed trellis loop check on bad constraints
set -uo pipefail

cd "$(dirname "$0")/.."
out=${1:-build/checks/trellis_routed}
sdc=${FUNC_SDC:-constraints/func.sdc}
status=0

fail() {
  echo "trellis_routed_bad: $*"
  status=1
}

if ! command -v openroad > /dev/null; then
  echo "trellis_routed_bad: openroad not found"
  echo "trellis_routed_bad: FAIL"
  exit 1
fi
for name in FLOW_BUILD SS_LIBS RC_TCL THREADS; do
  if [ -z "${!name:-}" ]; then
    echo "trellis_routed_bad: $name is not set, run through make"
    echo "trellis_routed_bad: FAIL"
    exit 1
  fi
done

# Run the check on one bad case. It must fail with the required reason, and every other reason
# it gives must match the allowed pattern, which covers the side effects of the same fault.
expect_reject() {
  local case=$1
  local required=$2
  local allowed=$3
  shift 3
  local log=$out/$case/check.log
  echo "trellis_routed_bad: $case: running the check, log in $log"
  env TRELLIS_OUT="$out/$case" "$@" openroad -exit -no_init -threads "$THREADS" scripts/trellis_routed.tcl > "$log" 2>&1
  local rc=$?
  local reasons
  reasons=$(grep '^trellis_routed: FAIL reason: ' "$log")
  if [ $rc -eq 0 ] || ! grep -q '^trellis_routed: FAIL' "$log"; then
    fail "$case: the check passed (exit $rc), expected a failure for $required"
  elif ! echo "$reasons" | grep -q -- "$required"; then
    fail "$case: the check failed (exit $rc) without the reason '$required'"
    echo "$reasons" | head -5 | sed 's/^/  /'
  elif echo "$reasons" | grep -E -v -q -- "$allowed"; then
    fail "$case: the check also failed for another reason:"
    echo "$reasons" | grep -E -v -- "$allowed" | head -5 | sed 's/^/  /'
  else
    echo "trellis_routed_bad: $case: rejected as expected ($(echo "$reasons" | wc -l) findings)"
    echo "$reasons" | sed 's/^/  /'
  fi
}

# add a two-cycle setup exception on the loop
mkdir -p "$out/bad_multicycle"
cat > "$out/bad_multicycle/multicycle.sdc" << 'EOF'
set_multicycle_path 2 -setup -from [get_cells {u_quant/u_trellis/metric[*]_reg}] -to [get_cells {u_quant/u_trellis/metric[*]_reg}]
EOF
expect_reject bad_multicycle "more than one cycle" "more than one cycle" TRELLIS_EXTRA_SDC="$out/bad_multicycle/multicycle.sdc"

# cut the loop paths into state 0 with a false path
mkdir -p "$out/bad_false_path"
cat > "$out/bad_false_path/false_path.sdc" << 'EOF'
set_false_path -from [get_cells {u_quant/u_trellis/metric[*]_reg}] -to [get_cells {u_quant/u_trellis/metric[?]_reg u_quant/u_trellis/metric[1?]_reg}]
EOF
expect_reject bad_false_path "have no timed loop path" "have no timed loop path|no loop path into state 0" TRELLIS_EXTRA_SDC="$out/bad_false_path/false_path.sdc"

# Shorten the clk period to 700 ps in a copy of the constraints. The loop has about 190 ps of
# slack at 1000 ps, so it misses by about 110 ps.
mkdir -p "$out/bad_period"
sed "s/^create_clock -name clk -period 1000 -waveform {0 500} /create_clock -name clk -period 700 -waveform {0 350} /" \
  "$sdc" > "$out/bad_period/func.sdc"
if ! grep -q "^create_clock -name clk -period 700 " "$out/bad_period/func.sdc"; then
  fail "bad_period: no clk period of 1000 ps to replace in $sdc"
else
  expect_reject bad_period "negative slack" "negative slack|clk period 700.00 ps" FUNC_SDC="$out/bad_period/func.sdc"
fi

if [ $status -eq 0 ]; then
  echo "trellis_routed_bad: PASS, every bad case was rejected for the expected reason"
else
  echo "trellis_routed_bad: FAIL"
fi
exit $status
