# Slew repair on the routed database: buffer and size the nets whose routed wires leave a pin
# over the slew limit, and route only what changed.
source flow/scripts/load.tcl
source flow/scripts/scan_en.tcl
load_corners 8_1_eco
set block [ord::get_db_block]
set reports $::env(FLOW_BUILD)/reports

# The threshold swaps of the stage before this one keep every wire, so the extraction of the
# routed database still holds. The constraints are read after the wires, since the port
# budgets count from the mean clock arrival.
read_spef -corner ss $::env(FLOW_BUILD)/8_route.spef
read_spef -corner ff $::env(FLOW_BUILD)/8_route.spef
read_constraints 0 1
set_propagated_clock [all_clocks]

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
  time_mode func
  set setup [sta::worst_slack -max]
  set hold_func [sta::worst_slack -min]
  time_mode shift
  set hold_shift [sta::worst_slack -min]
  time_mode func
  progress [format "%s: setup %.1f ps, hold %.1f ps (func) and %.1f ps (shift), %d pins over 304 ps" \
    $label $setup $hold_func $hold_shift [llength [slew_violations]]]
}
timing_summary "before"

# the signal nets whose slew is over the limit; a clock net is left to the tree
set violations [slew_violations]
set nets {}
foreach name $violations {
  set pin [get_pins -quiet $name]
  if {[llength $pin] > 0} {
    set sta_net [get_nets -of_objects $pin]
    set net_name [[sta::sta_to_db_net $sta_net] getName]
  } else {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "eco_slew: $name is neither a pin nor a port"
    }
    set net_name [[$bterm getNet] getName]
    set sta_net [get_nets -quiet $name]
    if {[llength $sta_net] == 0} {
      error "eco_slew: no net of the port $name"
    }
  }
  set db_net [$block findNet $net_name]
  if {$db_net eq "NULL"} {
    error "eco_slew: net $net_name of $name not found"
  }
  if {[$db_net getSigType] eq "CLOCK"} {
    progress "  $name is on the clock net $net_name, left as it is"
    continue
  }
  progress "  over 304 ps: $name"
  dict set nets $net_name $sta_net
}
progress "[llength $violations] pins over 304 ps, [dict size $nets] signal nets to repair"
if {[dict size $nets] == 0} {
  write_db $::env(FLOW_BUILD)/8_2_slew.odb
  exit
}

# note every cell's master and place
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getMaster] [$inst getLocation]]
}

# Put a repeater halfway between the driver and the loads of each failing net. The nets over the
# limit are long wires (two loads 140 um from a BUFx5 read 498 ps in one run), and
# repair_design does not see them here: with the routed wires only in the SPEF it estimates
# no wire at all (EST-0027) and buffered 1 of 11 such nets. Fillers make room for the new
# buffers and come back after routing.
progress "repeaters"
remove_fillers
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3-M7 0.25
global_route -start_incremental
set dbu [$block getDbUnitsPerMicron]
set repeaters 0
dict for {net_name sta_net} $nets {
  set db_net [$block findNet $net_name]
  set driver_xy ""
  foreach iterm [$db_net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      set driver_xy [list $x $y]
    }
  }
  if {$driver_xy eq ""} {
    foreach bterm [$db_net getBTerms] {
      lassign [$bterm getFirstPinLocation] found x y
      set driver_xy [list $x $y]
    }
  }
  set loads [get_pins -of_objects $sta_net -filter "direction == input"]
  if {$driver_xy eq "" || [llength $loads] == 0} {
    error "eco_slew: net $net_name has no driver or no load"
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach load $loads {
    lassign [[sta::sta_to_db_pin $load] getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  lassign $driver_xy driver_x driver_y
  set x [expr {($driver_x + $sum_x / [llength $loads]) / 2.0 / $dbu}]
  set y [expr {($driver_y + $sum_y / [llength $loads]) / 2.0 / $dbu}]
  insert_buffer -buffer_cell BUFx6f_ASAP7_75t_SL -net $sta_net -load_pins $loads -location [list $x $y] \
    -buffer_name slew_repeater_$repeaters -net_name slew_repeater_net_$repeaters
  progress [format "  repeater on %s for %d loads at (%.2f, %.2f)" $net_name [llength $loads] $x $y]
  incr repeaters
}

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

# Drop the wires of every net on a changed cell, so that the router connects them again. The
# signal nets of the cells beside a changed cell are dropped too: a first try stopped in
# detailed route on DRT-1231 (a pin without an access point) at a register beside a new
# buffer. Pins that stopped an earlier try of this stage are listed in the access pin file.
set rerouted {}
proc drop_nets_of {inst clock_too} {
  upvar rerouted rerouted
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {!$clock_too && [$net getSigType] eq "CLOCK"} continue
    dict set rerouted [$net getName] $net
  }
}
set near [expr {[$block getDbUnitsPerMicron]}]
set boxes {}
foreach inst [dict values $changed] {
  drop_nets_of $inst 1
  set box [$inst getBBox]
  lappend boxes [list [expr {[$box xMin] - $near}] [expr {[$box yMin] - $near}] \
    [expr {[$box xMax] + $near}] [expr {[$box yMax] + $near}]]
}
set neighbours 0
foreach inst [$block getInsts] {
  if {[dict exists $changed [$inst getName]] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach area $boxes {
    lassign $area x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      drop_nets_of $inst 0
      incr neighbours
      break
    }
  }
}
set access_file $reports/slew_access_pins.txt
set access_pins 0
if {[file exists $access_file]} {
  set handle [open $access_file]
  foreach line [split [read $handle] "\n"] {
    if {![regexp {^(.*)/([^/]+)$} [string trim $line] -> inst_name pin_name]} continue
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "eco_slew: cell $inst_name of an access pin not found"
    }
    drop_nets_of $inst 1
    incr access_pins
  }
  close $handle
}
foreach net [dict values $rerouted] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
progress "[dict size $rerouted] nets to route again: on changed cells, on $neighbours cells beside them and on $access_pins listed access pins"
global_route -end_incremental -congestion_report_file $reports/grt_slew_congestion.rpt

# route the changed nets and fill the rows again
progress "detailed_route"
detailed_route \
  -output_drc $reports/route_slew_drc.rpt \
  -droute_end_iter 64 -drc_report_iter_step 8 -verbose 1
# RVT fillers too, since the hold swaps of the stage before this one leave RVT cells, whose
# rows the other fillers do not fit (DPL-0050 on run C's database)
set fillers {}
foreach flavour {L SL R} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${name}_ASAP7_75t_$flavour
  }
}
filler_placement $fillers
global_connect
check_placement -verbose
write_db $::env(FLOW_BUILD)/8_2_slew.odb
