# Routed trellis loop timing
source flow/scripts/load.tcl

set out_dir build/checks/trellis_routed
if {[info exists ::env(TRELLIS_OUT)] && $::env(TRELLIS_OUT) ne ""} {
  set out_dir $::env(TRELLIS_OUT)
}
file mkdir $out_dir
set report [open $out_dir/trellis_routed.rpt w]
set failures {}

proc say {line} {
  puts "trellis_routed: $line"
  puts $::report "trellis_routed: $line"
  flush $::report
}

proc fail {reason} {
  lappend ::failures $reason
  say "FAIL reason: $reason"
}

proc instance_of {pin} {
  return [string range $pin 0 [expr {[string last / $pin] - 1}]]
}

# One report_checks path, split into its clock edges, clock arrivals and data path arcs. Every
# line of the block must be one of the kinds listed here, so that a new line type stops the check
# instead of being skipped.
proc parse_path {text} {
  set path [dict create pins {} edges {} required {} uncertainty 0.0 crpr 0.0 setup {}]
  set section launch
  set adjust 0.0
  set number {-?[0-9]+(?:\.[0-9]+)?}
  set lines [split $text \n]
  for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {[regexp {^\s*$} $line] || [regexp {^-+$} $line] || [regexp {^\s*Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description\s*$} $line]} {
      continue
    }
    if {[regexp {^(Startpoint|Endpoint): (\S+)(.*)$} $line -> key name rest]} {
      dict set path [string tolower $key] $name
      if {[string trim $rest] eq "" && [regexp {^\s+\(.*\)\s*$} [lindex $lines [expr {$index + 1}]]]} {
        incr index
      }
      continue
    }
    if {[regexp {^Path (Group|Type): (\S+)$} $line -> key value]} {
      dict set path [string tolower $key] $value
      continue
    }
    if {[regexp "^\\s*(?:$number\\s+)*($number)\\s+(\\^|v)\\s+(\\S+)\\s+\\((\\S+)\\)\\s*$" $line -> time edge pin cell]} {
      dict lappend path pins [list $section $pin $cell $time $adjust]
      continue
    }
    if {[regexp "^\\s*(?:$number\\s+)*($number)\\s+clock (\\S+) \\((rise|fall) edge\\)\\s*$" $line -> time clock edge]} {
      dict lappend path edges [list $clock $edge $time]
      continue
    }
    if {[regexp "^\\s*(?:$number\\s+)*($number)\\s+($number)\\s+(clock uncertainty|clock reconvergence pessimism|library setup time)\\s*$" $line -> delay time kind]} {
      set key [dict get {{clock uncertainty} uncertainty {clock reconvergence pessimism} crpr {library setup time} setup} $kind]
      dict set path $key $delay
      if {$key ne "setup"} {
        set adjust [expr {$adjust + $delay}]
      }
      continue
    }
    if {[regexp "^\\s*(?:$number\\s+)*($number)\\s+(clock source latency|clock network delay \\(propagated\\))\\s*$" $line]} {
      continue
    }
    if {[regexp "^\\s*($number)\\s+data arrival time\\s*$" $line -> time]} {
      if {$section eq "launch"} {
        dict set path arrival $time
        set section capture
      }
      continue
    }
    if {[regexp "^\\s*($number)\\s+data required time\\s*$" $line -> time]} {
      if {[dict get $path required] eq ""} {
        dict set path required $time
      }
      continue
    }
    if {[regexp "^\\s*($number)\\s+slack \\((MET|VIOLATED)\\)\\s*$" $line -> time]} {
      dict set path slack $time
      continue
    }
    error "unparsed report line '$line'"
  }
  foreach key {startpoint endpoint arrival slack} {
    if {![dict exists $path $key]} {
      error "path report without $key"
    }
  }
  foreach key {required setup} {
    if {[dict get $path $key] eq ""} {
      error "path report without $key time"
    }
  }
  if {[llength [dict get $path edges]] != 2} {
    error "path report with [llength [dict get $path edges]] clock edge lines, expected 2"
  }

  # Split the data path from the launch clock pin to the endpoint into cell arcs (within one
  # instance) and net arcs (between instances).
  set start [dict get $path startpoint]
  set end [dict get $path endpoint]
  set data {}
  set capture_clock ""
  foreach entry [dict get $path pins] {
    lassign $entry section pin cell time adjust
    if {$section eq "launch"} {
      if {[llength $data] || [instance_of $pin] eq $start} {
        lappend data $entry
      }
    } elseif {$capture_clock eq "" && [instance_of $pin] eq $end} {
      set capture_clock [expr {$time - $adjust}]
    }
  }
  if {[llength $data] < 2} {
    error "no data path from $start in the report"
  }
  if {$capture_clock eq ""} {
    error "no capture clock pin of $end in the report"
  }
  set cell_delay 0.0
  set net_delay 0.0
  set levels {}
  set buffers 0
  set previous [lindex $data 0]
  foreach entry [lrange $data 1 end] {
    set step [expr {[lindex $entry 3] - [lindex $previous 3]}]
    set instance [instance_of [lindex $entry 1]]
    if {$instance eq [instance_of [lindex $previous 1]]} {
      set cell_delay [expr {$cell_delay + $step}]
      if {$instance ni [list $start $end] && $instance ni $levels} {
        lappend levels $instance
        if {[regexp {^(BUF|INV|HB)} [lindex $entry 2]]} {
          incr buffers
        }
      }
    } else {
      set net_delay [expr {$net_delay + $step}]
    }
    set previous $entry
  }
  if {[instance_of [lindex $previous 1]] ne $end} {
    error "data path ends at [lindex $previous 1], not at $end"
  }

  # Check the report adds up, so that a misread column cannot pass
  set sum [expr {$capture_clock + [dict get $path uncertainty] + [dict get $path crpr] + [dict get $path setup]}]
  if {abs($sum - [dict get $path required]) > 0.05 || abs([dict get $path required] - [dict get $path arrival] - [dict get $path slack]) > 0.05} {
    error "path report to $end does not add up: required [dict get $path required], capture clock $capture_clock, arrival [dict get $path arrival], slack [dict get $path slack]"
  }

  lassign [lindex [dict get $path edges] 0] launch_name launch_edge launch_time
  lassign [lindex [dict get $path edges] 1] capture_name capture_edge capture_time
  dict set path launch_clock_name $launch_name
  dict set path capture_clock_name $capture_name
  dict set path launch_edge $launch_edge
  dict set path capture_edge $capture_edge
  dict set path launch_time $launch_time
  dict set path capture_time $capture_time
  dict set path launch_clock [lindex $data 0 3]
  dict set path capture_clock $capture_clock
  dict set path cell_delay $cell_delay
  dict set path net_delay $net_delay
  dict set path levels [llength $levels]
  dict set path buffers $buffers
  dict set path data_pins [lmap entry $data {lindex $entry 1}]
  return $path
}

# Synthesis flattens the packed metric array, so bit b of state s is metric[20 s + b]_reg.
proc state_of {register} {
  if {![regexp {metric\[([0-9]+)\]_reg$} $register -> bit]} {
    error "register name $register does not give a metric bit"
  }
  return [expr {$bit / 20}]
}

proc run_check {} {
  global out_dir report

  # Load the final database at the slow corner
  say "reading $::env(FLOW_BUILD)/9_final.odb with the SS views"
  load_design 9_final
  say "reading $::env(FLOW_BUILD)/9_final.spef"
  read_spef $::env(FLOW_BUILD)/9_final.spef

  # Collect the drivers without parasitics, which the loop paths must not use
  tee -quiet -variable annotation [list report_parasitic_annotation -report_unannotated]
  set unannotated {}
  foreach line [split $annotation \n] {
    if {[regexp {^Found ([0-9]+) (unannotated|partially unannotated) drivers\.$} $line -> number kind]} {
      say "parasitics: $number $kind drivers"
    } elseif {[regexp {^ (\S+)$} $line -> pin]} {
      dict set unannotated [string map {\\ {}} $pin] 1
    } elseif {[string trim $line] ne ""} {
      error "unparsed annotation line '$line'"
    }
  }

  # Read the functional constraints as sign-off does after the tree
  say "reading $::env(FUNC_SDC), mode func, tree built"
  read_constraints 1 1
  if {[info exists ::env(TRELLIS_EXTRA_SDC)] && $::env(TRELLIS_EXTRA_SDC) ne ""} {
    say "reading extra constraints $::env(TRELLIS_EXTRA_SDC)"
    read_sdc $::env(TRELLIS_EXTRA_SDC)
  }
  set_propagated_clock [all_clocks]
  set period [get_property [get_clocks clk] period]
  say [format "clk period %.2f ps" $period]
  if {abs($period - 1000) > 0.01} {
    fail [format "clk period %.2f ps in %s, the core clock is 1000 ps" $period $::env(FUNC_SDC)]
  }

  # Find the path-metric registers
  set metric [get_cells -quiet {u_quant/u_trellis/metric[*]_reg}]
  set count [llength $metric]
  say "$count path-metric registers match u_quant/u_trellis/metric\[*\]_reg"
  if {$count != 80} {
    fail "$count path-metric registers found, expected 80 (4 states of 20 bits)"
    return
  }

  # Time every metric endpoint from the metric registers
  say "timing the loop, worst setup path to each of the 80 registers"
  tee -quiet -variable sweep [list report_checks -from $metric -to $metric -path_delay max \
    -group_path_count 80 -endpoint_path_count 1 -fields {input_pins fanout cap slew} -digits 2]
  set file [open $out_dir/endpoints.rpt w]
  puts $file $sweep
  close $file
  set blocks [regexp -all -inline -indices -line {^Startpoint: } $sweep]
  if {![llength $blocks]} {
    if {[regexp {No paths found} $sweep]} {
      fail "no timed path from the path-metric registers back to them"
    } else {
      fail "report_checks gave neither a path nor 'No paths found'"
    }
    return
  }
  set paths {}
  set starts [lmap pair $blocks {lindex $pair 0}]
  lappend starts [string length $sweep]
  for {set index 0} {$index < [llength $blocks]} {incr index} {
    set text [string range $sweep [lindex $starts $index] [expr {[lindex $starts [expr {$index + 1}]] - 1}]]
    lappend paths [parse_path $text]
  }

  # Check each endpoint is reached in exactly one period
  set endpoints {}
  set off_cycle {}
  set names [lmap cell $metric {get_full_name $cell}]
  foreach path $paths {
    set end [dict get $path endpoint]
    if {$end ni $names || [dict get $path startpoint] ni $names} {
      fail "path [dict get $path startpoint] -> $end leaves the path-metric registers"
    }
    lappend endpoints $end
    set cycle [expr {[dict get $path capture_time] - [dict get $path launch_time]}]
    if {[dict get $path launch_clock_name] ne "clk" || [dict get $path capture_clock_name] ne "clk"
        || [dict get $path launch_edge] ne "rise" || [dict get $path capture_edge] ne "rise"
        || abs($cycle - $period) > 0.01} {
      lappend off_cycle [list $end $cycle [dict get $path launch_clock_name] [dict get $path launch_edge] \
        [dict get $path capture_clock_name] [dict get $path capture_edge]]
    }
  }
  set bare {}
  foreach path $paths {
    foreach pin [dict get $path data_pins] {
      if {[dict exists $unannotated [string map {\\ {}} $pin]]} {
        dict set bare $pin 1
      }
    }
  }
  if {[dict size $bare]} {
    fail "[dict size $bare] pins on the loop paths are driven without parasitics: [lrange [dict keys $bare] 0 4]"
  }
  set reached [llength [lsort -unique $endpoints]]
  say "$reached of 80 path-metric registers have a timed path from the path-metric registers"
  if {$reached != 80} {
    fail "[expr {80 - $reached}] path-metric registers have no timed loop path, as under a false path"
  }
  set kinds {}
  foreach entry $off_cycle {
    lassign $entry end cycle launch_name launch_edge capture_name capture_edge
    if {$cycle > $period + 0.01} {
      set kind "more than one cycle"
    } elseif {$cycle < $period - 0.01} {
      set kind "less than one cycle"
    } else {
      set kind "another clock or edge"
    }
    if {![dict exists $kinds $kind]} {
      dict set kinds $kind [format "capture %s %s %.2f ps after launch %s %s at %s, period %.2f ps" \
        $capture_name $capture_edge $cycle $launch_name $launch_edge $end $period]
    }
    dict lappend kinds "$kind count" $end
  }
  foreach kind {"more than one cycle" "less than one cycle" "another clock or edge"} {
    if {[dict exists $kinds $kind]} {
      fail "[llength [dict get $kinds "$kind count"]] loop paths are timed over $kind, for example [dict get $kinds $kind]"
    }
  }

  # Report the worst path
  set worst [lindex [lsort -real -index 1 [lmap path $paths {list $path [dict get $path slack]}]] 0 0]
  set data_path [expr {[dict get $worst arrival] - [dict get $worst launch_clock]}]
  say "worst loop path [dict get $worst startpoint] -> [dict get $worst endpoint]"
  say [format "  slack %.2f ps, data arrival %.2f ps, data required %.2f ps" \
    [dict get $worst slack] [dict get $worst arrival] [dict get $worst required]]
  say [format "  launch clock arrival %.2f ps (edge %.2f), capture clock arrival %.2f ps (edge %.2f)" \
    [dict get $worst launch_clock] [dict get $worst launch_time] [dict get $worst capture_clock] [dict get $worst capture_time]]
  say [format "  capture side: uncertainty %.2f ps, reconvergence pessimism %.2f ps, setup %.2f ps" \
    [dict get $worst uncertainty] [dict get $worst crpr] [dict get $worst setup]]
  say [format "  data path %.2f ps: cell delay %.2f ps, net delay %.2f ps, from the launch clock pin" \
    $data_path [dict get $worst cell_delay] [dict get $worst net_delay]]
  say [format "  %d logic levels between the registers, %d of them buffers or inverters" \
    [dict get $worst levels] [dict get $worst buffers]]
  foreach line [list "FIGURE trellis_routed_slack_ps [format %.2f [dict get $worst slack]]" \
      "FIGURE trellis_routed_data_path_ps [format %.2f $data_path]"] {
    puts $line
    puts $report $line
  }

  # Report the worst path into each state
  say "worst path into each state (metric\[20 s + b\]_reg holds bit b of state s)"
  for {set state 0} {$state < 4} {incr state} {
    set into [lmap path $paths {
      if {[state_of [dict get $path endpoint]] != $state} continue
      list $path [dict get $path slack]
    }]
    if {![llength $into]} {
      fail "no loop path into state $state"
      continue
    }
    set path [lindex [lsort -real -index 1 $into] 0 0]
    say [format "state %d: slack %.2f ps, data path %.2f ps (cell %.2f, net %.2f), %d levels, %s -> %s" \
      $state [dict get $path slack] [expr {[dict get $path arrival] - [dict get $path launch_clock]}] \
      [dict get $path cell_delay] [dict get $path net_delay] [dict get $path levels] \
      [dict get $path startpoint] [dict get $path endpoint]]
  }

  if {[dict get $worst slack] < 0} {
    fail [format "negative slack %.2f ps on the loop" [dict get $worst slack]]
  }

  # Copy the worst path report
  tee -quiet -variable worst_text [list report_checks -from $metric -to $metric -path_delay max \
    -fields {input_pins fanout cap slew} -digits 2 -format full_clock_expanded]
  puts $worst_text
  puts $report $worst_text
  set expanded [parse_path $worst_text]
  if {abs([dict get $expanded slack] - [dict get $worst slack]) > 0.01} {
    fail "the worst path report gives [dict get $expanded slack] ps of slack, the endpoint sweep [dict get $worst slack] ps"
  }
}

say "SS corner, mode func, final database and SPEF, output in $out_dir"
if {[catch {run_check} message]} {
  fail "the check did not complete: $message"
  puts $report $::errorInfo
}
if {[llength $failures]} {
  say "FAIL ([llength $failures] findings)"
  close $report
  exit 1
}
say "PASS"
close $report
exit 0
