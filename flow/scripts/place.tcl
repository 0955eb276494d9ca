# Placement
source flow/scripts/load.tcl
load_design 4_pdn
set block [ord::get_db_block]
set reports $::env(FLOW_BUILD)/reports

# Time the functional mode as sign-off does, with scan_en held low. With scan_en free, its
# paths to every SE pin would lead the timing-driven placer.
read_constraints 1

# place timing driven at the SS corner
progress "global placement"
set_routing_layers -signal M2-M7 -clock M2-M7
set options [list -timing_driven -density $::env(PLACE_DENSITY)]
if {$::env(PLACE_ROUTABILITY)} {
  lappend options -routability_driven
}
global_placement {*}$options
estimate_parasitics -placement
report_worst_slack -max
report_tns

# Give each constant input a tie cell of its own beside it. Synthesis leaves one tie cell for
# all of them, and its net ran 846 um to the constant lane-feed registers (10.6 ns of slew).
progress "repair_tie_fanout"
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_L/H
estimate_parasitics -placement

# Buffer the ports and repair slew, capacitance and fanout with scan_en free, so that its
# net gets a buffer tree for shift.
progress "repair_design"
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs
repair_design
global_connect

# legalize
progress "detailed placement"
detailed_placement

# repair setup in the functional mode, then legalize the moved and new cells
if {$::env(PLACE_REPAIR_TIMING)} {
  progress "repair_timing"
  set_case_analysis 0 [get_ports scan_en]
  estimate_parasitics -placement
  repair_timing -setup -setup_margin 0 -max_passes 4
  unset_case_analysis [get_ports scan_en]
  detailed_placement
  global_connect
}
check_placement -verbose
write_db $::env(FLOW_BUILD)/5_place.odb
write_def $::env(FLOW_BUILD)/5_place.def
progress "done"
