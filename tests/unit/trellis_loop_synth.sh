#!/usr/bin/env bash
# Trellis loop timing, dq_trellis synthesized alone at the SS corner
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/unit/trellis_loop
budget_ps=${TRELLIS_BUDGET_PS:-850}
period_ps=1000
mkdir -p "$build/lib"
cd "$root"

fail() {
  echo "trellis_loop_synth: $*"
  echo "trellis_loop: FAIL"
  exit 1
}

for tool in yosys sta; do
  command -v $tool > /dev/null || fail "$tool not found"
done
test -n "${FLOW_HOME:-}" || fail "FLOW_HOME is not set"
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

# unpack the LVT SS views next to the run
echo "trellis_loop_synth: LVT SS views into $build/lib"
libs=()
for view in "$lib_dir"/*_LVT_SS_*; do
  name=$(basename "$view" .gz)
  if [ "$view" != "${view%.gz}" ]; then
    gunzip -c "$view" > "$build/lib/$name"
  else
    cp "$view" "$build/lib/$name"
  fi
  libs+=("$build/lib/$name")
done
seq_lib=$(ls "$build"/lib/asap7sc7p5t_SEQ_LVT_SS_*.lib)
logic_libs=$(ls "$build"/lib/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_LVT_SS_*.lib)
test -f "$seq_lib" || fail "no SEQ view"
test "$(echo "$logic_libs" | wc -l)" -eq 4 || fail "logic views missing"

# synthesize with the block flow's mapping rules, buffering and sizing in abc
echo "trellis_loop_synth: synthesizing dq_trellis"
printf 'set_driving_cell BUFx2_ASAP7_75t_L\nset_load 3.9\n' > "$build/abc.constr"
dont_use="-dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG* -dont_use DFFHQx4* -dont_use DFFLQx4* -dont_use DFFLQN* -dont_use DFFASRHQN*"
{
  for lib in "${libs[@]}"; do
    echo "read_liberty -lib $lib"
  done
  echo "read_slang -D SYNTHESIS --ignore-assertions --top dq_trellis rtl/clock_gate.sv rtl/dq_trellis.sv"
  echo "hierarchy -check -top dq_trellis"
  echo "synth -flatten -top dq_trellis -noabc"
  echo "opt -purge"
  echo "dfflibmap -liberty $seq_lib $dont_use"
  echo "opt"
  echo "abc -D $period_ps -constr $build/abc.constr $(for lib in $logic_libs; do echo -n "-liberty $lib "; done) $dont_use"
  echo "opt_clean -purge"
  echo "check -assert -mapped"
  echo "tee -o $build/stat.txt stat $(for lib in $logic_libs $seq_lib; do echo -n "-liberty $lib "; done)"
  echo "write_verilog -noattr -noexpr $build/dq_trellis.v"
} > "$build/synth.ys"
yosys -q -l "$build/yosys.log" -s "$build/synth.ys" > /dev/null 2>&1 || { tail -20 "$build/yosys.log"; fail "yosys failed"; }
cells=$(awk '/cells$/ {print $1; exit} /Number of cells/ {print $NF; exit}' "$build/stat.txt")
test -n "$cells" || fail "no cell count in the synthesis report"
echo "trellis_loop_synth: $cells cells"

# worst register-to-register path at 1.0 GHz
echo "trellis_loop_synth: timing with OpenSTA"
{
  for lib in "${libs[@]}"; do
    echo "read_liberty $lib"
  done
  echo "read_verilog $build/dq_trellis.v"
  echo "link_design dq_trellis"
  echo "create_clock -name clk -period $period_ps [get_ports clk]"
  echo "report_checks -from [all_registers -clock_pins] -to [all_registers -data_pins] -path_delay max -fields {fanout cap slew} -digits 1"
  # the branch metrics and position masks come from flops of the branch pipeline
  echo "set inputs [lsearch -all -inline -not [all_inputs] [get_ports {clk scan_en}]]"
  echo "set_driving_cell -lib_cell DFFHQNx1_ASAP7_75t_L -from_pin CLK -pin QN \$inputs"
  echo "set_input_delay 0 -clock clk \$inputs"
  echo "report_checks -from \$inputs -to [all_registers -data_pins] -path_delay max -fields {fanout cap slew} -digits 1"
  echo "exit"
} > "$build/sta.tcl"
sta -no_init -exit "$build/sta.tcl" > "$build/sta.log" 2>&1 || { tail -20 "$build/sta.log"; fail "sta failed"; }

# first report: register to register, second: branch pipeline flops to the loop
field() {
  awk -v n="$1" -v key="$2" '/^Startpoint:/ {count++} count == n && index($0, key) {print $1; exit}' "$build/sta.log"
}
worst=0
for n in 1 2; do
  arrival=$(field $n "data arrival time")
  required=$(field $n "data required time")
  slack=$(field $n "slack (")
  if [ -z "$arrival" ] || [ -z "$required" ] || [ -z "$slack" ]; then
    fail "path report $n missing in $build/sta.log"
  fi
  setup=$(awk -v p="$period_ps" -v r="$required" 'BEGIN {printf "%.1f", p - r}')
  label=$([ $n -eq 1 ] && echo "register to register" || echo "branch flops to loop flops")
  echo "trellis_loop_synth: $label: data arrival $arrival ps, setup $setup ps, slack $slack ps at $period_ps ps"
  if [ $n -eq 1 ]; then
    echo "FIGURE trellis_loop_delay_ps $arrival"
  fi
  worst=$(awk -v a="$arrival" -v w="$worst" 'BEGIN {print (a > w) ? a : w}')
done
if awk -v a="$worst" -v b="$budget_ps" 'BEGIN {exit !(a <= b)}'; then
  echo "trellis_loop_synth: worst $worst ps, within the $budget_ps ps budget by $(awk -v a="$worst" -v b="$budget_ps" 'BEGIN {printf "%.1f", b - a}') ps"
  echo "trellis_loop: PASS"
else
  fail "the loop takes $worst ps, over the $budget_ps ps budget"
fi
