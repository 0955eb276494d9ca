# Post-route repair
source flow/scripts/load.tcl
load_corners 8_route
set block [ord::get_db_block]
set reports $::env(FLOW_BUILD)/reports
read_constraints 0 1
set_propagated_clock [all_clocks]

# V9 and Pad set-up for the router, as in the route stage
set tech [ord::get_db_tech]
if {[$block findTrackGrid [$tech findLayer Pad]] eq "NULL"} {
  make_tracks Pad -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080
}

# time with the routed wires at both corners
progress "extract_parasitics"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(FLOW_BUILD)/8_route.spef
read_spef -corner ss $::env(FLOW_BUILD)/8_route.spef
read_spef -corner ff $::env(FLOW_BUILD)/8_route.spef

proc timing_summary {label} {
  set_case_analysis 0 [get_ports scan_en]
  set setup [sta::worst_slack -max]
  set tns [sta::total_negative_slack -max]
  unset_case_analysis [get_ports scan_en]
  set hold [sta::worst_slack -min]
  progress [format "%s: setup %.1f ps, TNS %.1f ps, hold %.1f ps (scan_en free)" $label $setup $tns $hold]
}
timing_summary "routed"
report_check_types -max_slew -max_capacitance -max_fanout

# note every cell and its place, so that only what the repair touches is rerouted
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3-M7 0.25
global_route -start_incremental

# Resize rather than buffer for setup. Resizing keeps every net, so the extracted parasitics
# stay valid, whereas a new net would be timed without wire.
progress "repair_design"
repair_design
progress "repair_timing setup"
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 5 -skip_buffering -skip_gate_cloning -skip_buffer_removal -max_passes 10
unset_case_analysis [get_ports scan_en]
progress "repair_timing hold"
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin 5 -max_buffer_percent 5
set_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
timing_summary "repaired, before legalisation"

# Legalise with the untouched cells locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Take the wires off every net that touches a new, resized or moved cell.
set changed_cells 0
set dirty {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set dirty [$net getName] $net
  }
}
foreach net [dict values $dirty] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
progress "$changed_cells cells new, resized or moved, [dict size $dirty] nets to route again"

global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# refill, then route the open nets
set fillers {}
foreach flavour {L SL} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${name}_ASAP7_75t_$flavour
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

progress "detailed_route"
detailed_route \
  -output_drc $reports/eco_drc.rpt -output_maze $::env(FLOW_BUILD)/eco_maze.log \
  -droute_end_iter 64 -drc_report_iter_step 8 -verbose 1

write_db $::env(FLOW_BUILD)/8_1_eco.odb
