# Hand-off constraints of one mode and corner
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set final $::env(FLOW_BUILD)/9_final
set views $::env(FLOW_BUILD)/views
set work $views/work
set sdc constraints/$mode.sdc

proc say {message} {
  puts "handoff_sdc: $message"
}

proc fail {message} {
  puts "handoff_sdc: FAIL $message"
  exit 1
}

proc number {value} {
  set text [format %.3f $value]
  set text [string trimright [string trimright $text 0] .]
  return [expr {$text in {"" "-0"} ? "0" : $text}]
}

# Load one corner, with the flop views that sign-off reads
set_thread_count $::env(THREADS)
suppress_message STA 1212
say "reading the $corner views, $final.odb and $final.spef"
foreach lib $::env([string toupper $corner]_LIBS) {
  if {[string match *_SEQ_* [file tail $lib]]} {
    set lib $work/[file tail $lib]
  }
  read_liberty $lib
}
read_db $final.odb
read_spef $final.spef

# Read the mode with the tree built
say "reading $sdc"
set ::clock_tree_built 1
set ::sdc_hold_scan_en 1
set ::sdc_port_drivers 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Write the constraints back as the timer holds them
set channel [file tempfile held .sdc]
close $channel
write_sdc -no_timestamp $held
set channel [open $held]
set lines [split [read $channel] \n]
close $channel
file delete $held
say "[llength $lines] lines of constraints as read"

# Sort the port delays from the rest
set delay_pattern {^(set_input_delay|set_output_delay) (-?[0-9.]+) -clock \[get_clocks \{([^{}]+)\}\] -(min|max) -add_delay -reference_pin \[get_pins \{([^{}]+)\}\] \[get_ports \{([^{}]+)\}\]$}
set group_pattern {^(set_load|set_driving_cell) (.*) \[get_ports \{([^{}]+)\}\]$}
set passed {create_clock set_clock_uncertainty set_propagated_clock set_case_analysis set_timing_derate \
  set_max_transition set_max_capacitance set_max_fanout set_false_path set_multicycle_path set_max_delay \
  set_min_delay set_clock_groups set_disable_timing set_clock_gating_check set_input_transition}
set delays {}
set references {}
set grouped {}
set kept {}
foreach line $lines {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#" || $line eq "current_design [current_design]"} {
    continue
  }
  if {[regexp $delay_pattern $line -> command budget clock side reference port]} {
    if {[dict exists $references $clock] && [dict get $references $clock] ne $reference} {
      fail "$clock has budgets from two registers, [dict get $references $clock] and $reference"
    }
    dict set references $clock $reference
    dict lappend delays [list $command $clock $side $budget] $port
  } elseif {[regexp {^set_(input|output)_delay } $line]} {
    fail "budget not counted from a register, so it cannot be resolved: $line"
  } elseif {[regexp $group_pattern $line -> command options port]} {
    dict lappend grouped [list $command $options] $port
  } elseif {[lindex [split $line] 0] in $passed && ![string match *-reference_pin* $line]} {
    lappend kept $line
  } else {
    fail "unexpected constraint: $line"
  }
}
if {![dict size $delays]} {
  fail "$sdc sets no port budget"
}

# Measure the reference registers
set measured {}
dict for {clock reference} $references {
  set pin [get_pins -quiet $reference]
  if {[llength $pin] != 1 || [get_full_name $pin] ne $reference} {
    fail "reference register pin $reference not found"
  }
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1 || [get_name $clocks] ne $clock} {
    fail "$reference is not clocked by $clock alone"
  }
  set edge [sta::time_sta_ui [[sta::find_clock $clock] time rise]]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || $late < $early} {
    fail "no clock arrival at $reference"
  }
  set late [expr {$late - $edge}]
  set early [expr {$early - $edge}]
  set mean [mean_clock_arrival $clock]
  dict set measured $clock [dict create reference $reference late $late early $early mean $mean]
  say "$clock at $corner: $reference late [number $late] early [number $early], mean of all registers [number $mean] ps"
}

# Find whole buses
set bus_bits {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[regexp {^(.+)\[[0-9]+\]$} $name -> bus]} {
    dict lappend bus_bits $bus $name
  }
}

proc port_list {names} {
  global bus_bits
  set words {}
  set buses {}
  foreach name [lsort -dictionary -unique $names] {
    if {[regexp {^(.+)\[[0-9]+\]$} $name -> bus] && [dict exists $bus_bits $bus]
        && [llength [dict get $bus_bits $bus]] == [llength [lsearch -all -inline -glob $names "$bus\\\[*"]]} {
      if {$bus ni $buses} {
        lappend buses $bus
        lappend words "$bus\[*\]"
      }
    } else {
      lappend words $name
    }
  }
  return "\[get_ports {[join $words]}\]"
}

# The block's own constraints count each port budget from the clock arrival at a reference
# register near the mean of the tree, and the timer takes that register's late arrival for
# -max and its early arrival for -min. The chip times the block with propagated clocks from
# its ports, so the budgets are counted here from the ideal edge at the port instead:
#   input  -max  budget + late arrival     input  -min  budget + early arrival
#   output -max  budget - late arrival     output -min  budget - early arrival
# The derates put the late and early arrivals about 30 ps either side of the mean at SS, and
# the tree's delay falls by about 170 ps from SS to FF, so each corner has a file of its own.
set resolved {}
set count 0
dict for {key ports} $delays {
  lassign $key command clock side budget
  set arrival [dict get $measured $clock [expr {$side eq "max" ? "late" : "early"}]]
  set value [expr {$command eq "set_input_delay" ? $budget + $arrival : $budget - $arrival}]
  lappend resolved [list $command $clock $side $budget $value $ports]
  incr count [llength $ports]
}

# Write the file, under a temporary name until it is checked
set label [string toupper $corner]
set out $views/intra_trial_${mode}_$corner.sdc
set channel [open $out.part w]
puts $channel "# Hand-off constraints of intra_trial, $mode mode at $label (ps, fF)"
puts $channel "# Generated by flow/scripts/handoff_sdc.tcl from $sdc and the final database. Do not edit."
puts $channel "#"
puts $channel "# Time the block at $label with these constraints, propagated clocks and its final parasitics."
puts $channel "# Setup and hold are then as at sign-off. Every port budget counts from the ideal clock edge at"
puts $channel "# the port and adds to the block's budget the $label clock arrival at the register that the block's"
puts $channel "# own constraints count from: the late arrival for -max and the early arrival for -min. The other"
puts $channel "# corners have files of their own, because the numbers follow the clock tree at $label only."
puts $channel "# The arrivals were measured with ICG views whose gated clock arc has no when condition, as"
puts $channel "# sign-off reads them. Neither mode holds scan_en high, so the kit's own views give the same."
puts $channel "#"
puts $channel "# $label clock arrivals (ps)"
puts $channel [format "# %-5s  %8s  %8s  %8s  %s" Clock Late Early Mean Register]
dict for {clock entry} $measured {
  puts $channel [format "# %-5s  %8s  %8s  %8s  %s" $clock [number [dict get $entry late]] [number [dict get $entry early]] \
    [number [dict get $entry mean]] [dict get $entry reference]]
}
puts $channel ""
puts $channel "set_units -time ps -capacitance fF"
puts $channel ""
puts $channel "# Clocks, uncertainty, derates and case analysis"
foreach line $kept {
  puts $channel $line
}
puts $channel ""
puts $channel "# Port drivers and loads"
dict for {key ports} $grouped {
  lassign $key command options
  if {$command eq "set_driving_cell" && [llength $ports] == [llength [all_inputs]]} {
    puts $channel "$command $options \[all_inputs\]"
  } else {
    puts $channel "$command $options [port_list $ports]"
  }
}
foreach command {set_input_delay set_output_delay} {
  puts $channel ""
  puts $channel "# [expr {$command eq {set_input_delay} ? {Input} : {Output}}] budgets"
  set entries [lsearch -all -inline -index 0 $resolved $command]
  set entries [lsort -index 1 [lsort -index 2 [lsort -real -index 3 $entries]]]
  foreach entry $entries {
    lassign $entry command clock side budget value ports
    set from [expr {$side eq "max" ? "the late arrival" : "the early arrival"}]
    puts $channel "# [number $budget] ps budget on $clock from $from"
    puts $channel "$command -clock $clock -$side [number $value] [port_list $ports]"
    say "$command -$side on $clock: budget [number $budget], written [number $value] ps for [llength $ports] ports"
  }
}
close $channel

# Check the file stands alone
set channel [open $out.part]
set text [read $channel]
close $channel
foreach word {source ::sdc_ clock_tree_built reference_pin at_mean_arrival mean_clock_arrival /opt/ /work/ /var/ /tmp/ /home/ $} {
  if {[string first $word $text] >= 0} {
    fail "$out.part contains '$word'"
  }
}
file rename -force $out.part $out
say "PASS $count port budgets resolved, written to $out"
