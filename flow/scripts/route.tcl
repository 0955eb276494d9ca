# Detailed route
source flow/scripts/load.tcl
load_design 7_grt 0
set reports $::env(FLOW_BUILD)/reports

# The reduced stack keeps V9 and Pad above M7, since only M8, M9, V7 and V8 are removed, but
# V9 has lost its only via (VIA9Pad lands on M9). Track assignment reads the default via of
# the cut above every routing layer that has another routing layer over it, and crashed on
# V9 (FlexTAWorker::initFixedObjs, signal 11). Give V9 a via from M7 to Pad with VIA9Pad's
# shapes, in the database (not in the technology LEF), and Pad its kit tracks. No net is
# routed above M7, so neither is used.
set tech [ord::get_db_tech]
set block [ord::get_db_block]
if {[$tech findVia VIA7Pad] eq "NULL"} {
  set via [odb::dbTechVia_create $tech VIA7Pad]
  set half [expr {int(0.05 * [$tech getDbUnitsPerMicron])}]
  foreach layer {M7 V9 Pad} {
    odb::dbBox_create $via [$tech findLayer $layer] -$half -$half $half $half
  }
  $via setDefault
}
if {[$block findTrackGrid [$tech findLayer Pad]] eq "NULL"} {
  make_tracks Pad -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080
}

# Fill the rows before routing, decaps first, so that the router sees every cell.
progress "filler_placement"
# Each threshold flavour needs its own fillers, since the implant of a gap follows its neighbours.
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
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route \
  -output_drc $reports/route_drc.rpt -output_maze $::env(FLOW_BUILD)/maze.log \
  -droute_end_iter 64 -drc_report_iter_step 8 -verbose 1

write_db $::env(FLOW_BUILD)/8_route.odb
