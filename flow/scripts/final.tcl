# Final database, netlist, parasitics and reports
source flow/scripts/load.tcl
load_corners 8_2_slew
set reports $::env(FLOW_BUILD)/reports
set final $::env(FLOW_BUILD)/9_final

# write the database and views before extraction, which drops the router's patches
write_db $final.odb
write_def $final.def
write_verilog $final.v
write_verilog -include_pwr_gnd $final.pwr.v

# extract parasitics with the kit's rules, which cover M1 to M7 unchanged
progress "extract_parasitics"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $final.spef
read_spef -corner ss $final.spef
read_spef -corner ff $final.spef

# time the functional mode at both corners with the tree built
read_constraints 1 1
set_propagated_clock [all_clocks]
proc write_reports {file commands} {
  close [open $file w]
  foreach command $commands {
    tee -file $file -append $command
  }
}
progress "reports"
write_reports $reports/final_timing.txt {
  {report_worst_slack -max}
  {report_tns}
  {report_worst_slack -min}
  {report_tns -min}
  {report_clock_skew}
  {report_design_area}
  {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  {report_checks -path_delay max -group_path_count 5 -format end}
  {report_checks -path_delay min -group_path_count 5 -format end}
  {report_checks -path_delay max -fields {slew capacitance fanout}}
  {report_checks -path_delay min -fields {slew capacitance fanout}}
}
