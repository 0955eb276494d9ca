# Global route
source flow/scripts/load.tcl
source flow/scripts/scan_en.tcl
load_corners 6_cts
set reports $::env(FLOW_BUILD)/reports

# Read the constraints before routing too, so that the router knows the clock nets. Without
# them it found no clock net in run 17 and routed the tree as signal nets.
read_constraints 0 1
set_propagated_clock [all_clocks]

# Route signals on M2 to M7 and clocks on M4 to M7. M2 keeps more room for the cell pins.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3-M7 0.21

progress "global_route"
global_route -congestion_iterations 50 -congestion_report_file $reports/grt_congestion.rpt -verbose
estimate_parasitics -global_routing

# Read the constraints again after the wires, since the port budgets count from the mean
# clock arrival. Read only before them, the budgets counted from an arrival 107 ps later than
# the wires give at FF, so every input port path showed 107 ps more hold than it had.
read_constraints 0 1
set_propagated_clock [all_clocks]

# repair with routed parasitics: design rules, setup in func, then hold with scan_en free
if {$::env(GRT_REPAIR)} {
  progress "repair after global route"
  global_route -start_incremental
  # Leave slew and capacitance margin, because after detailed routing only threshold swaps
  # are made, which need no new wires.
  repair_design -slew_margin 15 -cap_margin 10
  set_case_analysis 0 [get_ports scan_en]
  # Aim 10 ps over the period, since detailed routing lost 3 ps on the worst path last time
  # and more on the SRAM inputs.
  repair_timing -setup -setup_margin 10 -max_passes 4
  unset_case_analysis [get_ports scan_en]
  # delay scan_en further if the wires took its margin, since hold repair leaves its paths alone
  delay_scan_en 15 global_routing
  unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
  repair_timing -hold -hold_margin 5 -max_buffer_percent 20
  set_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]

  # Hold buffers landed on setup paths and on nets with long wires (one path fell to -1.4 ns),
  # so repair slew and setup once more, by sizing only, which keeps the hold buffers in place.
  repair_design -slew_margin 15 -cap_margin 10
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -setup_margin 10 -max_passes 4 -skip_buffering -skip_gate_cloning -skip_buffer_removal
  unset_case_analysis [get_ports scan_en]
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/grt_incremental_congestion.rpt
  estimate_parasitics -global_routing
}
global_connect
write_db $::env(FLOW_BUILD)/7_grt.odb

# report timing with routed parasitics, functional mode
progress "reports"
proc write_reports {file commands} {
  close [open $file w]
  foreach command $commands {
    tee -file $file -append $command
  }
}
set_case_analysis 0 [get_ports scan_en]
write_reports $reports/grt_timing.txt {
  {report_worst_slack -max}
  {report_tns}
  {report_worst_slack -min}
  {report_tns -min}
  {report_design_area}
  {report_checks -path_delay max -group_path_count 5 -format end}
  {report_checks -path_delay min -group_path_count 5 -format end}
  {report_checks -path_delay max -fields {slew capacitance fanout}}
}
