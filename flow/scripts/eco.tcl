# Post-route repair
source flow/scripts/load.tcl
source flow/scripts/scan_en.tcl
load_corners 8_route
set block [ord::get_db_block]
set reports $::env(FLOW_BUILD)/reports

# Time with the routed wires at both corners. The extraction runs in a session of its own,
# because extract_parasitics drops the router's patches from the database that it reads.
progress "read_spef"
read_spef -corner ss $::env(FLOW_BUILD)/8_route.spef
read_spef -corner ff $::env(FLOW_BUILD)/8_route.spef

# Read the constraints after the wires, since the port budgets count from the mean clock
# arrival at the registers. Read before them, the budgets left two port paths 4.6 ps short
# of hold at sign-off.
read_constraints 0 1
set_propagated_clock [all_clocks]

# read hold in both sign-off modes
proc timing_summary {label} {
  time_mode func
  set setup [sta::worst_slack -max]
  set tns [sta::total_negative_slack -max]
  set hold_func [sta::worst_slack -min]
  time_mode shift
  set hold_shift [sta::worst_slack -min]
  time_mode func
  progress [format "%s: setup %.1f ps, TNS %.1f ps, hold %.1f ps (func) and %.1f ps (shift)" \
    $label $setup $tns $hold_func $hold_shift]
}
timing_summary "routed"

# note every cell's master and place
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getMaster] [$inst getLocation]]
}

# Repair setup by threshold swaps only: every LVT cell on a failing path takes its SLVT twin.
# A swap keeps the footprint and the pins, so the routed wires stay as they are and no cell
# moves. Sizing or buffering would need the router again, which on this database reroutes
# every net. repair_timing's own swap move crashed here in the global router's callback.
proc failing_path_cells {min_max slack_limit count} {
  set cells {}
  foreach path_end [find_timing_paths -path_delay $min_max -slack_max $slack_limit \
      -group_path_count $count -endpoint_path_count 1] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} continue
      set cell [get_cells -of_objects $pin]
      dict set cells [get_full_name $cell] $cell
    }
  }
  return [dict values $cells]
}
proc twin {cell from to} {
  set ref [get_property $cell ref_name]
  if {![regsub "_$from\$" $ref "_$to" other]} {
    return ""
  }
  set lib_cells [get_lib_cells -quiet $other]
  if {[llength $lib_cells] == 0} {
    return ""
  }
  return [lindex $lib_cells 0]
}

time_mode func
set swapped_cells {}
for {set round 1} {$round <= 6} {incr round} {
  if {[sta::worst_slack -max] >= 5.0} break
  set count 0
  foreach cell [failing_path_cells max 5.0 5000] {
    set other [twin $cell L SL]
    if {$other eq ""} continue
    replace_cell $cell $other
    dict set swapped_cells [get_full_name $cell] $cell
    incr count
  }
  progress [format "round %d: %d cells to SLVT, setup %.1f ps, TNS %.1f ps" $round $count \
    [sta::worst_slack -max] [sta::total_negative_slack -max]]
  if {$count == 0} break
}

# Repair slew by threshold swaps of the drivers. The limit is read 5% tighter than the
# libraries' 320 ps, because this extraction and the sign-off one differ by a few ps.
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
set_max_transition 304 [current_design]
set slew_swapped {}
for {set round 1} {$round <= 3} {incr round} {
  set violations [slew_violations]
  set count 0
  foreach name $violations {
    set pin [get_pins $name]
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set cell [get_cells -of_objects $driver]
      set other [twin $cell L SL]
      if {$other eq ""} {
        set other [twin $cell R L]
      }
      if {$other eq ""} continue
      replace_cell $cell $other
      dict set slew_swapped [get_full_name $cell] $cell
      dict set swapped_cells [get_full_name $cell] $cell
      incr count
    }
  }
  progress "slew round $round: [llength $violations] pins over 304 ps, $count drivers to a faster twin"
  if {$count == 0} break
}
set violations [slew_violations]
progress "[llength $violations] pins over 304 ps after the swaps"
foreach name $violations {
  progress "  over the slew limit: $name"
}

# give back the swaps on paths that now miss hold in either mode
set restored 0
foreach mode {func shift} {
  time_mode $mode
  foreach cell [failing_path_cells min 0.0 5000] {
    if {![dict exists $swapped_cells [get_full_name $cell]]} continue
    if {[dict exists $slew_swapped [get_full_name $cell]]} continue
    if {![string match "*_SL" [get_property $cell ref_name]]} continue
    replace_cell $cell [twin $cell SL L]
    incr restored
  }
}
time_mode func
progress "$restored swaps given back for hold"

# Repair hold the same way, by swaps to the slower twin (SLVT to LVT, LVT to RVT) of the cells
# on paths that miss hold in either mode. A swap stands only where every path through the
# cell keeps 10 ps of setup slack in the functional mode. Hold buffers would need the router.
proc setup_slack_of {cell} {
  set slack 1e30
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set pin_slack [get_property $pin slack_max]
    if {$pin_slack ne "" && $pin_slack < $slack} {
      set slack $pin_slack
    }
  }
  return $slack
}
set slowed 0
set hold_slowed {}
foreach mode {func shift} {
  for {set round 1} {$round <= 4} {incr round} {
    time_mode $mode
    if {[sta::worst_slack -min] >= 3.0} break
    set candidates {}
    foreach cell [failing_path_cells min 3.0 2000] {
      if {[dict exists $slew_swapped [get_full_name $cell]]} continue
      set other [twin $cell SL L]
      if {$other eq ""} {
        set other [twin $cell L R]
      }
      if {$other ne ""} {
        lappend candidates [list $cell $other [get_property $cell ref_name]]
      }
    }
    time_mode func
    set count 0
    foreach candidate $candidates {
      lassign $candidate cell other ref
      replace_cell $cell $other
      if {[setup_slack_of $cell] < 10.0} {
        replace_cell $cell [lindex [get_lib_cells $ref] 0]
      } else {
        dict set swapped_cells [get_full_name $cell] $cell
        dict set hold_slowed [get_full_name $cell] $ref
        incr count
      }
    }
    time_mode $mode
    incr slowed $count
    progress [format "hold round %d, %s: %d of %d cells to a slower twin, hold %.1f ps" \
      $round $mode $count [llength $candidates] [sta::worst_slack -min]]
    if {$count == 0} break
  }
}
time_mode func
progress "$slowed swaps for hold"

# undo hold swaps whose drivers now break the slew limit
set undone 0
foreach name [slew_violations] {
  foreach driver [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"] {
    set cell [get_cells -of_objects $driver]
    set cell_name [get_full_name $cell]
    if {![dict exists $hold_slowed $cell_name]} continue
    replace_cell $cell [lindex [get_lib_cells [dict get $hold_slowed $cell_name]] 0]
    dict unset hold_slowed $cell_name
    incr undone
  }
}
set violations [slew_violations]
progress "$undone hold swaps undone for slew, [llength $violations] pins over 304 ps"
timing_summary "swapped"

# check that every change is a swap between masters of the same pins
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    error "eco: new cell $name"
  }
  lassign [dict get $before $name] master location
  if {$location ne [$inst getLocation]} {
    error "eco: $name moved"
  }
  if {$master eq [$inst getMaster]} continue
  incr swapped
  set new [$inst getMaster]
  if {[$master getWidth] != [$new getWidth] || [$master getHeight] != [$new getHeight]} {
    error "eco: $name changed size from [$master getName] to [$new getName]"
  }
  foreach mterm [$master getMTerms] {
    set other [$new findMTerm [$mterm getName]]
    if {$other eq "NULL"} {
      error "eco: [$new getName] has no pin [$mterm getName]"
    }
    set shapes {}
    foreach pin [$mterm getMPins] {
      foreach box [$pin getGeometry] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set other_shapes {}
    foreach pin [$other getMPins] {
      foreach box [$pin getGeometry] {
        lappend other_shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {[lsort $shapes] ne [lsort $other_shapes]} {
      error "eco: pin [$mterm getName] differs between [$master getName] and [$new getName]"
    }
  }
}
progress "$swapped cells swapped, none moved or added"

write_db $::env(FLOW_BUILD)/8_1_eco.odb
