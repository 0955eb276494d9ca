# Slew repair on the routed database
source flow/scripts/load.tcl
load_corners 8_1_eco
set block [ord::get_db_block]
read_constraints 0 1
set_propagated_clock [all_clocks]

# Read the routed wires at both corners. The threshold swaps of the repair before this one keep
# every wire, so the extraction of the routed database still holds.
read_spef -corner ss $::env(FLOW_BUILD)/8_route.spef
read_spef -corner ff $::env(FLOW_BUILD)/8_route.spef

# Read the limit 5% tighter than the libraries' 320 ps, because this extraction and the
# sign-off one differ by a few ps.
set_max_transition 304 [current_design]
proc slew_violations {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -max_count 100000 -no_line_splits
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      dict set pins $name 1
    }
  }
  return [dict keys $pins]
}
proc timing_summary {label} {
  set_case_analysis 0 [get_ports scan_en]
  set setup [sta::worst_slack -max]
  set hold_func [sta::worst_slack -min]
  set_case_analysis 1 [get_ports scan_en]
  set hold_shift [sta::worst_slack -min]
  set_case_analysis 0 [get_ports scan_en]
  progress [format "%s: setup %.1f ps, hold %.1f ps (func) and %.1f ps (shift), %d pins over 304 ps" \
    $label $setup $hold_func $hold_shift [llength [slew_violations]]]
}
timing_summary "before"

# list the nets whose slew is over the limit
set violations [slew_violations]
set nets {}
foreach name $violations {
  set net [get_nets -of_objects [get_pins $name]]
  dict set nets [get_full_name $net] 1
}
progress "[llength $violations] pins on [dict size $nets] nets over 304 ps"
if {[dict size $nets] == 0} {
  write_db $::env(FLOW_BUILD)/8_2_slew.odb
  exit
}

# note every cell's master and place
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getMaster] [$inst getLocation]]
}

# Size and buffer the failing nets only. Fillers make room for the new buffers and come back
# after routing.
progress "repair_design"
remove_fillers
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental
set_dont_touch [get_nets -hierarchical *]
foreach name [dict keys $nets] {
  unset_dont_touch [get_nets $name]
}
repair_design -slew_margin 0 -cap_margin 0
unset_dont_touch [get_nets -hierarchical *]

# Legalize the new and resized cells only. Every other cell is locked in place.
set changed {}
set status {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location
    if {$master eq [$inst getMaster]} {
      dict set status $name [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
      continue
    }
  }
  dict set changed $name $inst
}
detailed_placement
dict for {name placement} $status {
  [$block findInst $name] setPlacementStatus $placement
}
progress "[dict size $changed] cells new or resized"

# Drop the wires of every net on a changed cell, so that the router connects them again.
set rerouted {}
foreach inst [dict values $changed] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set rerouted [$net getName] $net
  }
}
foreach net [dict values $rerouted] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
progress "[dict size $rerouted] nets to route again"
global_route -end_incremental -congestion_report_file $::env(FLOW_BUILD)/reports/grt_slew_congestion.rpt

# route the changed nets and fill the rows again
progress "detailed_route"
detailed_route \
  -output_drc $::env(FLOW_BUILD)/reports/route_slew_drc.rpt \
  -droute_end_iter 64 -drc_report_iter_step 8 -verbose 1
set fillers {}
foreach flavour {L SL} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${name}_ASAP7_75t_$flavour
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

write_db $::env(FLOW_BUILD)/8_2_slew.odb
