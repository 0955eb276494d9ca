# Hand-off views of one corner
source flow/scripts/load.tcl
set corner $::env(VIEW_CORNER)
set final $::env(FLOW_BUILD)/9_final
set views $::env(FLOW_BUILD)/views
file mkdir $views

# Load one corner only: with several loaded, the fast view takes the slow clock-to-output.
set_thread_count $::env(THREADS)
suppress_message STA 1212
foreach lib $::env([string toupper $corner]_LIBS) {
  read_liberty $lib
}
read_db $final.odb
read_spef $final.spef

# Read the constraints without port drivers, which write_timing_model would count into every arc.
set ::clock_tree_built 1
set ::sdc_hold_scan_en 1
set ::sdc_port_drivers 0
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
write_timing_model -library_name intra_trial_$corner -cell_name intra_trial $views/intra_trial_$corner.lib

# the abstract and the netlist go out once, with the slow corner
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/intra_trial.lef
  write_verilog $views/intra_trial.v
  file copy -force $final.spef $views/intra_trial.spef
  file copy -force $final.gds $views/intra_trial.gds
  foreach mode {func shift} {
    file copy -force constraints/$mode.sdc $views/intra_trial_$mode.sdc
  }
}
puts "views: $corner written to $views"
