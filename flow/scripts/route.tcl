# Detailed route
source flow/scripts/load.tcl
load_design 7_grt 0
set reports $::env(FLOW_BUILD)/reports

# Fill the rows before routing, decaps first, so that the router sees every cell.
progress "filler_placement"
filler_placement {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose

progress "detailed_route"
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc $reports/route_drc.rpt -output_maze $::env(FLOW_BUILD)/maze.log \
  -droute_end_iter 64 -drc_report_iter_step 8 -verbose 1


write_db $::env(FLOW_BUILD)/8_route.odb
