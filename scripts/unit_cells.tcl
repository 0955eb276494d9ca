# Cells by unit
yosys -import
package require json

set build $::env(UNIT_CELLS_BUILD)
file mkdir $build

# read the design list
set handle [open $::env(DESIGN_JSON)]
set design [json::json2dict [read $handle]]
close $handle
set top [dict get $design top]
set files [dict get $design files]

# read cell and macro views as black boxes
foreach lib $::env(SS_LIBS) {
  read_liberty -lib $lib
}
set blackboxes {}
foreach lef $::env(MACRO_LEFS) {
  lappend blackboxes --blackboxed-module [file rootname [file tail $lef]]
}
read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $top {*}$blackboxes {*}$files
setattr -unset init
hierarchy -check -top $top

# Map as the flow does, but keep the hierarchy, so that cells can be counted by unit.
yosys proc
memory_collect
memory_map
opt_clean
setattr -set keep 1 {t:$dff} {t:$adff} {t:$aldff} {t:$dffsr} {t:$dffe} {t:$adffe} {t:$sdff} {t:$sdffe} {t:$sdffce} {t:$dlatch}
synth -top $top -noabc -nordff -extra-map +/choices/han-carlson.v
opt -purge

# map flops and logic as the flow does
set dont_use {}
foreach pattern $::env(DONT_USE) {
  lappend dont_use -dont_use $pattern
}
dfflibmap -liberty $::env(SYNTH_SEQ_LIB) {*}$dont_use
opt
setundef -zero
set constraints $build/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.9"
close $handle
set liberty {}
foreach lib $::env(SYNTH_LIBS) {
  lappend liberty -liberty $lib
}
set script "+strash;dch;map,{D},-B,0.9;topo;stime,-c;buffer,-c;upsize,-c;dnsize,-c"
abc -script $script -D $::env(SYNTH_CLOCK_PS) -constr $constraints {*}$liberty {*}$dont_use
opt_clean -purge

# write the counts of every module and the hierarchy
set views {}
foreach lib $::env(SS_LIBS) {
  lappend views -liberty $lib
}
tee -o $build/unit_cells_stat.txt stat -top $top {*}$views
tee -q -o $build/unit_cells_stat.json stat -json -top $top {*}$views
