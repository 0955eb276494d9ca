# Placement reports
source flow/scripts/load.tcl
load_design 5_place
set reports $::env(FLOW_BUILD)/reports
read_constraints 1

# report timing and area in the functional mode
progress "reports"
proc write_reports {file commands} {
  close [open $file w]
  foreach command $commands {
    tee -file $file -append $command
  }
}
estimate_parasitics -placement
set_case_analysis 0 [get_ports scan_en]
write_reports $reports/place_timing.txt {
  {report_worst_slack -max}
  {report_tns}
  {report_design_area}
  {report_checks -path_delay max -group_path_count 5 -format end}
  {report_checks -path_delay max -fields {slew capacitance fanout}}
}

# report timing with scan_en free, as the later stages repair it
unset_case_analysis [get_ports scan_en]
write_reports $reports/place_timing_scan_en_free.txt {
  {report_worst_slack -max}
  {report_tns}
  {report_checks -path_delay max -group_path_count 5 -format end}
}

# route globally for a congestion read only, without saving the routes
progress "congestion read"
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.25
tee -file $reports/place_congestion.txt {global_route -allow_congestion -verbose}
progress "done"
