# Placement
source flow/scripts/load.tcl
load_design 4_pdn
set block [ord::get_db_block]
set reports $::env(FLOW_BUILD)/reports

# Time the functional mode as sign-off does, with scan_en held low. With scan_en free, its
# paths to every SE pin would lead the timing-driven placer.
read_constraints 1

# Thin out the cells where the read buses of the transpose buffers pass. The outer column's
# gap carries the residual words from u_inv_buf0 up to the SSE entries beside u_fwd_buf0
# (176 wires on the vertical layers), and under the south end of u_fwd_buf1's pin edge its
# read bus turns into the channel. At full density the cells' own nets left these wires too
# few tracks, and global routing overflowed in both places.
proc macro_box {block name} {
  foreach inst [$block getInsts] {
    if {[string map {\\ ""} [$inst getName]] eq $name} {
      return [$inst getBBox]
    }
  }
  error "macro $name not found"
}
set dbu [$block getDbUnitsPerMicron]
set halo $::env(MACRO_HALO)
set core [$block getCoreArea]
set north [macro_box $block u_fwd_buf0/u_mem]
set south [macro_box $block u_inv_buf0/u_mem]
set gap [list [expr {double([$north xMin]) / $dbu}] [expr {double([$south yMax]) / $dbu + $halo}] \
  [expr {double([$core xMax]) / $dbu}] [expr {double([$north yMin]) / $dbu - $halo}]]
progress "outer column gap $gap at $::env(PLACE_GAP_DENSITY)% density"
set blockages [list]
lappend blockages [create_blockage -region $gap -max_density $::env(PLACE_GAP_DENSITY)]
set inner [macro_box $block u_fwd_buf1/u_mem]
set corner [list [expr {double([$inner xMax]) / $dbu - 6.0}] [expr {double([$inner yMin]) / $dbu - 18.0}] \
  [expr {double([$inner xMax]) / $dbu + 8.0}] [expr {double([$inner yMin]) / $dbu}]]
progress "u_fwd_buf1 pin corner $corner at $::env(PLACE_CORNER_DENSITY)% density"
lappend blockages [create_blockage -region $corner -max_density $::env(PLACE_CORNER_DENSITY)]

# place timing driven at the SS corner
progress "global placement"
set_routing_layers -signal M2-M7 -clock M2-M7
set options [list -timing_driven -density $::env(PLACE_DENSITY)]
if {$::env(PLACE_ROUTABILITY)} {
  lappend options -routability_driven
}
global_placement {*}$options

# Drop the partial blockages, since only the global placer reads them as a density limit.
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}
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
