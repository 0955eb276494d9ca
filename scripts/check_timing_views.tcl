# Port timing of a hand-off view

proc progress {message} {
  puts "check_timing_views: $message"
}

proc require_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "environment variable $name is not set"
  }
  return $::env($name)
}

set side [require_env VIEWS_SIDE]

# Swap the kit's flop views for the view stages' copies, whose ICG cells have an unconditional clock arc
proc flow_libraries {corner} {
  set libraries {}
  foreach lib [require_env [string toupper $corner]_LIBS] {
    if {[string match *_SEQ_* [file tail $lib]]} {
      set lib [require_env VIEWS_WORK]/[file tail $lib]
    }
    lappend libraries $lib
  }
  return $libraries
}

# Write a faulty model in openroad, the way the view stage writes its maximum arcs but with one fault.
# The minimum clock-to-output arcs are left out, since both faults show in the maximum arcs.
if {$side eq "writer"} {
  set fault [require_env VIEWS_FAULT]
  suppress_message STA 1212
  if {$fault eq "driver"} {
    foreach lib [flow_libraries ss] {
      read_liberty $lib
    }
  } elseif {$fault eq "two_corners"} {
    define_corners ss ff
    foreach lib [flow_libraries ss] {
      read_liberty -corner ss $lib
    }
    foreach lib [flow_libraries ff] {
      read_liberty -corner ff $lib
    }
  } else {
    error "VIEWS_FAULT is $fault, not driver or two_corners"
  }
  read_db [require_env VIEWS_DATABASE]
  read_spef [require_env VIEWS_SPEF]
  set ::clock_tree_built 1
  set ::sdc_hold_scan_en 1
  set ::sdc_port_drivers [expr {$fault eq "driver"}]
  read_sdc [require_env VIEWS_SDC]
  set_propagated_clock [all_clocks]

  # Read the parasitics again, or the arcs count each port load twice: the SDC's first timing query
  # reduces every net with its load, and write_timing_model's own removal of the loads misses them.
  read_spef [require_env VIEWS_SPEF]
  if {$fault eq "driver"} {
    write_timing_model -library_name intra_trial_func_ss -cell_name intra_trial [require_env VIEWS_MODEL]
  } else {
    write_timing_model -scene ff -library_name intra_trial_func_ff -cell_name intra_trial [require_env VIEWS_MODEL]
  }
  progress "$fault model written to $::env(VIEWS_MODEL)"
  exit
}

set report [open [require_env VIEWS_REPORT] w]

proc emit {args} {
  puts $::report [join $args \t]
}

# Read the corner's libraries
suppress_msg 1212
foreach lib [require_env VIEWS_LIBS] {
  read_liberty $lib
}

# Link the model in its wrapper, or the netlist with its parasitics
if {$side eq "model"} {
  read_liberty [require_env VIEWS_MODEL]
  read_verilog [require_env VIEWS_WRAPPER]
  link_design intra_trial_wrapper
} elseif {$side eq "block"} {
  read_verilog [require_env VIEWS_NETLIST]
  link_design intra_trial
  progress "reading [file tail $::env(VIEWS_SPEF)]"
  read_spef [require_env VIEWS_SPEF]
} else {
  error "VIEWS_SIDE is $side, not model or block"
}
progress "$side linked"

# Read the same constraints on both sides
read_sdc [require_env VIEWS_SDC]

# Propagate the clocks on both sides. The model keeps its clock latency in clock_tree_path arcs, and
# OpenSTA takes that latency back out of every clocked arc of the model when the clock is ideal.
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

foreach clock [all_clocks] {
  emit clock [get_name $clock] [get_property $clock period] [get_property $clock is_propagated]
}

# Sort the ports into groups
set port_groups {
  in_predictor  input  {res_* prd_* cmd_* rec_*}
  in_coder      input  {lvl_*}
  in_register   input  {s_axi_* aresetn}
  in_control    input  {rst_n scan_en scan_in*}
  out_predictor output {rec_* cmd_* res_* prd_*}
  out_coder     output {lvl_*}
  out_register  output {s_axi_*}
  out_control   output {scan_out*}
}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach {group direction patterns} $port_groups {
  set members($group) {}
}
set data_inputs {}
set data_outputs {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$name in $clock_ports} {
    emit port $name $direction clock
    continue
  }
  if {$side eq "model" && $name in {VDD VSS}} {
    emit port $name $direction supply
    continue
  }
  set found ""
  foreach {group group_direction patterns} $port_groups {
    if {$direction ne $group_direction} continue
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set found $group
        break
      }
    }
    if {$found ne ""} break
  }
  if {$found eq ""} {
    error "port $name ($direction) is in no port group"
  }
  lappend members($found) $port
  emit port $name $direction $found
  if {$direction eq "input"} {
    lappend data_inputs $port
  } else {
    lappend data_outputs $port
  }
}

proc path_type {check} {
  return [expr {$check eq "setup" ? "max" : "min"}]
}

# Worst path among the path ends that find_timing_paths gives, as {slack endpoint startpoint}
proc worst_path {check args} {
  set worst {}
  foreach end [find_timing_paths -path_delay [path_type $check] -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    set slack [get_property $end slack]
    if {![llength $worst] || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $end endpoint]] [get_full_name [get_property $end startpoint]]]
    }
  }
  return $worst
}

proc emit_worst {kind name check worst} {
  if {[llength $worst]} {
    emit $kind $name $check [format %.3f [lindex $worst 0]] [lindex $worst 1] [lindex $worst 2]
  } else {
    emit $kind $name $check none
  }
}

# Report every group at setup and hold
foreach check {setup hold} {
  foreach {group direction patterns} $port_groups {
    if {![llength $members($group)]} {
      emit group $group $check none
      continue
    }
    if {$direction eq "input"} {
      set worst [worst_path $check -from $members($group)]
    } else {
      set worst [worst_path $check -to $members($group)]
    }
    emit_worst group $group $check $worst
  }
  emit_worst group port_to_port $check [worst_path $check -from $data_inputs -to $data_outputs]
  progress "$check slack of every port group reported"
}

# Give the figures that sign-off reports for the whole block
if {$side eq "block"} {
  emit worst setup [format %.3f [worst_slack -max]]
  emit worst hold [format %.3f [worst_slack -min]]
}

# List every endpoint with its worst path, as sign-off's own endpoint list does
if {$side eq "block" && [info exists ::env(VIEWS_ENDPOINTS)]} {
  foreach check $::env(VIEWS_ENDPOINTS) {
    foreach end [find_timing_paths -path_delay [path_type $check] -group_path_count 10000000] {
      emit end $check [$end check_role] [format %.3f [get_property $end slack]] [get_full_name [$end pin]] \
        [get_full_name [get_property $end startpoint]]
    }
    progress "$check slack of every endpoint listed"
  }
}

emit done
close $report
progress "$side report written to $::env(VIEWS_REPORT)"
