#!/bin/bash
# Run record status lines
#
# usage: scripts/run_status.sh RUN COMMIT SIGNOFF_LOG [LABEL:LOG ...] > runs/RUN_signoff_status.txt
set -euo pipefail
run=$1
commit=$2
signoff_log=$3

# sign-off command lines: checks, notes, figures, verdict
command_lines() {
  grep -E '^(PASS|FAIL|OPEN|N/A|ERROR) +[a-z]+ +|^        note:|^figures:|^SIGNOFF' "$1" | cut -c1-300
}

echo "Status lines of run $run, commit $commit, cut from the logs by scripts/run_status.sh (generated, lines at most 300 characters)."
echo
grep -E '^start ' "$signoff_log" || echo "no start line in $signoff_log"
echo
echo "The sign-off command that make signoff ran (its signoff-run target):"
echo "signoff run signoff/intra_trial.toml -j 8 --out build/signoff/full"
command_lines "$signoff_log"

# own checks: verdicts, main figures and bad-input rejections
echo
echo "The project's own checks, run by the same make signoff:"
grep -E '^(check_stack|check_floorplan|grid_share|slvt_share|check_gds_layers|trellis_loop|trellis_routed|trellis_routed_bad|check_lef|macro-libs-bad): (PASS|ok|self-test|LEF|west|south|VDD|VSS|worst|  slack|  data|M6|M7|intra_trial has|no shape)|^clock_tree: ([a-z]+: rejected|PASS)|^  (SS|TT|FF) +(clk|aclk) +(register|sram|gate) |^  Corner|^check_timing_views: (PASS|.*rejected|func (setup|hold)|shift (setup|hold))|^(PASS|FAIL) [a-z]|^  clock_tree: ff: crossing|^signoff: ' "$signoff_log" | cut -c1-300
echo
echo "Wall time and exit status of make signoff:"
grep -E '^real' "$signoff_log" | head -1 || echo "no wall time in $signoff_log"
grep -E '^make signoff rc' "$signoff_log" || echo "no exit line in $signoff_log"

# further sign-off runs on the same build, each given as LABEL:LOG
for extra in "${@:4}"; do
  label=${extra%%:*}
  log=${extra#*:}
  echo
  echo "The $label run on the same build:"
  grep -E '^start |^signoff run ' "$log" || echo "no start line in $log"
  command_lines "$log"
  grep -E '^real|^rc=|^[a-z]+ rc=' "$log" || echo "no exit line in $log"
done
