# Clock insertion delay and skew at every sink

set corner $::env(CLOCK_TREE_CORNER)
set database $::env(CLOCK_TREE_DB)
set parasitics $::env(CLOCK_TREE_SPEF)
set out $::env(CLOCK_TREE_OUT)
set clocks {clk aclk}
set groups {register sram gate}
set sram_count 11
set failures {}

proc say {message} {
  puts "clock_tree: $::corner: $message"
  flush stdout
}

proc fail {message} {
  lappend ::failures $message
  say "FAIL $message"
}

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# load one corner
foreach path [list $database $parasitics $::env(FUNC_SDC) $::env(RC_TCL)] {
  if {![file exists $path]} {
    error "$path not found"
  }
}
set libraries $::env([string toupper $corner]_LIBS)
if {[llength $libraries] == 0} {
  error "no libraries for corner $corner"
}
file mkdir $out
set_thread_count $::env(CLOCK_TREE_THREADS)
suppress_message STA 1212
say "reading [llength $libraries] libraries"
foreach library $libraries {
  read_liberty $library
}
say "reading $database"
read_db $database
source $::env(RC_TCL)
say "reading $parasitics"
read_spef $parasitics

# list the drivers that the parasitics leave out
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
set unannotated {}
set section ""
set listed 0
foreach line [split $text \n] {
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> stated]} {
    set section none
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line]} {
    set section partial
  } elseif {[regexp {^\s+(\S+)$} $line -> name] && $section ne ""} {
    dict set unannotated [string map {\\ {}} $name] $section
    if {$section eq "none"} {
      incr listed
    }
  } elseif {[string trim $line] ne ""} {
    error "unexpected line from report_parasitic_annotation: $line"
  }
}
if {![info exists stated] || $stated != $listed} {
  error "report_parasitic_annotation listed $listed of [expr {[info exists stated] ? $stated : {?}}] unannotated drivers"
}
say "$listed drivers without parasitics in the whole design"

set ::clock_tree_built 1
set ::sdc_hold_scan_en 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
foreach clock $clocks {
  if {[sta::find_clock $clock] in {"" NULL}} {
    error "clock $clock is not defined by $::env(FUNC_SDC)"
  }
}

# count sequential masters in the database
set master_count [dict create DFF 0 SDF 0 ICG 0 fakeram 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  foreach prefix [dict keys $master_count] {
    if {[string match $prefix* $master]} {
      dict incr master_count $prefix
    }
  }
}
say "database masters: [join [lmap {prefix count} $master_count {list $prefix* $count}] {, }]"

# find the clock pin of every sink
set sinks {}
foreach {group pattern} {register DFF* register SDF* sram fakeram* gate ICG*} {
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ $pattern"] {
    set clock_pins {}
    foreach pin [get_pins -of_objects $cell] {
      set port [$pin liberty_port]
      if {$port ne "NULL" && [get_property $port is_clock]} {
        lappend clock_pins $pin
      }
    }
    if {[llength $clock_pins] != 1} {
      fail "[get_full_name $cell] ([get_property $cell ref_name]) has [llength $clock_pins] clock pins, not one"
      continue
    }
    lappend sinks [list $group [lindex $clock_pins 0]]
  }
}

# compare the counts with the database and the timer
set found [dict create register 0 sram 0 gate 0]
foreach sink $sinks {
  dict incr found [lindex $sink 0]
}
set register_masters [expr {[dict get $master_count DFF] + [dict get $master_count SDF]}]
if {[dict get $found register] != $register_masters} {
  fail "[dict get $found register] register clock pins found for $register_masters DFF and SDF instances"
}
if {[dict get $found sram] != [dict get $master_count fakeram] || [dict get $found sram] != $sram_count} {
  fail "[dict get $found sram] SRAM clock pins found, [dict get $master_count fakeram] fakeram instances, $sram_count expected"
}
if {[dict get $found gate] != [dict get $master_count ICG]} {
  fail "[dict get $found gate] clock gate pins found for [dict get $master_count ICG] ICG instances"
}
dict for {group count} $found {
  if {$count == 0} {
    fail "no $group sinks in the design"
  }
}

# The timer's own register list must hold nothing but the flops and SRAMs counted above, so
# that a latch or another sequential master cannot escape the groups.
set timer_registers 0
foreach cell [all_registers -cells] {
  set master [get_property $cell ref_name]
  if {[string match DFF* $master] || [string match SDF* $master] || [string match fakeram* $master]} {
    incr timer_registers
  } else {
    fail "[get_full_name $cell] ($master) is a sequential cell outside the register and SRAM groups"
  }
}
if {$timer_registers != $register_masters + [dict get $master_count fakeram]} {
  fail "timer lists $timer_registers registers and SRAMs, database has [expr {$register_masters + [dict get $master_count fakeram]}]"
}
say "sinks: [dict get $found register] registers, [dict get $found sram] SRAMs, [dict get $found gate] clock gates"

# update timing
set start [clock seconds]
sta::find_timing_cmd 1
say "timing updated in [expr {[clock seconds] - $start}] s"

# Arrivals of the source's rising edge as a rise at a pin, as {clock {early late}}. Only propagated
# arrivals count, so a pin that sees an ideal clock reads as not reached.
proc rise_arrivals {pin} {
  set times {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (\S+)\)} [$path tag] -> clock edge kind]} continue
      if {$edge ne "^" || $kind ne "prop"} continue
      dict lappend times $clock,$side [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
    }
    $paths finish
  }
  set result {}
  foreach key [dict keys $times] {
    lassign [split $key ,] clock side
    if {$side ne "min" || ![dict exists $times $clock,max]} continue
    dict set result $clock [list [tcl::mathfunc::min {*}[dict get $times $clock,min]] \
      [tcl::mathfunc::max {*}[dict get $times $clock,max]]]
  }
  return $result
}

# Any clock path at all, for the message about a pin that the rising edge does not reach
proc other_arrivals {pin} {
  set seen {}
  set vertex [lindex [$pin vertices] 0]
  foreach rf {rise fall} {
    set paths [$vertex path_iterator $rf max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ (\S+ [v^] \(clock \S+\))} [$path tag] -> what]} {
        lappend seen "$rf from $what"
      }
    }
    $paths finish
  }
  return [lsort -unique $seen]
}

# measure the port nets
# The SDC's driving cell delay lies on the edge from the port to its loads, so the timer reads
# zero at the port itself and the driver counts into every insertion delay below.
set port_net_arrival {}
foreach clock $clocks {
  set net [get_nets -quiet $clock]
  if {[llength $net] != 1} {
    error "no net $clock at the clock port"
  }
  set late_arrival {}
  foreach pin [get_pins -of_objects $net] {
    set arrival [rise_arrivals $pin]
    if {[dict exists $arrival $clock]} {
      lappend late_arrival [lindex [dict get $arrival $clock] 1]
    }
  }
  if {[llength $late_arrival] == 0} {
    error "no load of port $clock has a propagated arrival of $clock"
  }
  dict set port_net_arrival $clock [tcl::mathfunc::max {*}$late_arrival]
  say [format "port %s: %.1f ps late at its loads (SDC driving cell and port net)" $clock [ps [dict get $port_net_arrival $clock]]]
}

# measure every sink
set insertion {}
set sink_pin {}
set reached_count 0
foreach sink $sinks {
  lassign $sink group pin
  set name [get_full_name $pin]
  set arrival [rise_arrivals $pin]
  set reaching {}
  foreach clock $clocks {
    if {[dict exists $arrival $clock]} {
      lappend reaching $clock
    }
  }
  if {[llength $reaching] == 0} {
    set other [other_arrivals $pin]
    if {[llength $other] == 0} {
      fail "$group sink $name has no arrival from clk or aclk"
    } else {
      fail "$group sink $name has no propagated rising arrival from clk or aclk, only [join $other {, }]"
    }
    continue
  }
  if {[llength $reaching] > 1} {
    fail "$group sink $name is reached by both clk and aclk"
    continue
  }
  set clock [lindex $reaching 0]
  lassign [dict get $arrival $clock] early late
  dict lappend insertion $clock,$group [list $name $early $late]
  dict set sink_pin $name $pin
  incr reached_count
}
say "$reached_count of [llength $sinks] sinks reached"

# Check that every driver on the way to a sink has parasitics, once per leaf net, because an
# unannotated clock net would read as an ideal wire.
set leaf_nets {}
set tree_pins {}
dict for {name pin} $sink_pin {
  set net [get_full_name [$pin net]]
  if {[dict exists $leaf_nets $net]} continue
  dict set leaf_nets $net 1
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  foreach step [$path pins] {
    set step_name [get_full_name $step]
    if {[dict exists $tree_pins $step_name]} break
    dict set tree_pins $step_name 1
    if {[dict exists $unannotated $step_name]} {
      fail "clock driver $step_name has [expr {[dict get $unannotated $step_name] eq {none} ? {no} : {partial}}] parasitics"
    }
  }
}
say "[dict size $leaf_nets] leaf nets and [dict size $tree_pins] clock pins on their paths checked for parasitics"

# Count, min, mean, max and skew of one side (1 early, 2 late), in ps, with the first and last sink
proc statistics {records side} {
  if {[llength $records] == 0} {
    return [dict create count 0]
  }
  set sorted [lsort -real -index $side $records]
  set total 0.0
  foreach record $records {
    set total [expr {$total + [lindex $record $side]}]
  }
  set low [lindex $sorted 0]
  set high [lindex $sorted end]
  return [dict create count [llength $records] \
    min [ps [lindex $low $side]] mean [ps [expr {$total / [llength $records]}]] max [ps [lindex $high $side]] \
    skew [ps [expr {[lindex $high $side] - [lindex $low $side]}]] first [lindex $low 0] last [lindex $high 0]]
}

set results {}
foreach clock $clocks {
  set every {}
  foreach group $groups {
    set records [expr {[dict exists $insertion $clock,$group] ? [dict get $insertion $clock,$group] : {}}]
    lappend every {*}$records
    foreach side {early late} index {1 2} {
      dict set results $clock $group $side [statistics $records $index]
    }
  }
  foreach side {early late} index {1 2} {
    dict set results $clock all $side [statistics $every $index]
  }
  foreach group {register all} {
    if {[dict get $results $clock $group late count] == 0} {
      fail "$clock reaches no [expr {$group eq {all} ? {sink} : $group}]"
    }
  }
}

# derive the offset between the clocks
set offset {}
foreach side {early late} {
  if {[dict get $results aclk register $side count] > 0 && [dict get $results clk register $side count] > 0} {
    dict set offset $side [expr {[dict get $results aclk register $side mean] - [dict get $results clk register $side mean]}]
  }
}

# cross-check the latest clk register and SRAM with report_checks
set cross_checks {}
foreach {clock group} {clk register clk sram} {
  if {[dict get $results $clock $group late count] == 0} continue
  set name [dict get $results $clock $group late last]
  set expected [expr {[dict get $results $clock $group late max] + [ps [[sta::find_clock $clock] time rise]]}]
  set pin [dict get $sink_pin $name]
  sta::redirect_string_begin
  report_checks -from $pin -path_delay max -format full_clock_expanded -digits 3
  set text [sta::redirect_string_end]
  set reported ""
  foreach line [split $text \n] {
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+\^\s+(\S+)\s+\(} $line -> delay time where] && $where eq $name} {
      set reported $time
      break
    }
  }
  if {$reported eq ""} {
    fail "report_checks gives no launch path through $name to cross-check"
    continue
  }
  set difference [expr {abs($reported - $expected)}]
  lappend cross_checks [dict create sink $name expected_ps $expected reported_ps $reported]
  if {$difference > 0.01} {
    fail [format "report_checks reads %.3f ps at %s, the path iterator %.3f ps" $reported $name $expected]
  } else {
    say [format "report_checks agrees at %s: %.3f ps from the clock edge" $name $reported]
  }
}

# Worst register-to-register slack between the clocks, which bounds how far the chip may
# misalign aclk to clk at the pins: a late aclk takes from clk-to-aclk hold and aclk-to-clk setup.
set crossings {}
foreach {from to} {clk aclk aclk clk} {
  foreach delay {max min} {
    set paths [find_timing_paths -from [all_registers -clock $from -clock_pins] \
      -to [all_registers -clock $to -data_pins] -path_delay $delay -group_path_count 1]
    if {[llength $paths] == 0} {
      fail "no register path from $from to $to for [expr {$delay eq {max} ? {setup} : {hold}}]"
      continue
    }
    # get_property gives the slack in the timer's user unit, which the kit sets to ps
    set slack [get_property [lindex $paths 0] slack]
    set check [expr {$delay eq "max" ? "setup" : "hold"}]
    dict set crossings $from,$to,$check $slack
    say [format "crossing %s to %s: worst %s slack %.1f ps" $from $to $check $slack]
  }
}

# write the corner report
proc figure {value} {
  return [format %.1f $value]
}

set report [open $out/clock_tree_$corner.rpt w]
puts $report "Clock insertion delay and skew, mode func, corner [string toupper $corner]"
puts $report ""
puts $report "Database    $database"
puts $report "Parasitics  $parasitics"
puts $report "Constraints $::env(FUNC_SDC), propagated clocks"
puts $report ""
puts $report "Insertion delay is the propagated arrival of the rising clock edge at each sink clock pin, from"
puts $report "the clock port, read with the timer's path iterator. It includes the SDC driving cell at the port."
puts $report "Late and early include the SDC derates. Skew is max minus min over the group. No skew limit is"
puts $report "applied to these groups. Sign-off checks only its own skew between port registers."
puts $report ""
puts $report [format "%-5s %-9s %-6s %6s %8s %8s %8s %8s  %s" Clock Group Side Sinks "Min ps" "Mean ps" "Max ps" "Skew ps" "Latest sink"]
foreach clock $clocks {
  foreach group [concat $groups all] {
    foreach side {late early} {
      set row [dict get $results $clock $group $side]
      if {[dict get $row count] == 0} {
        puts $report [format "%-5s %-9s %-6s %6d %8s %8s %8s %8s" $clock $group $side 0 - - - -]
        continue
      }
      puts $report [format "%-5s %-9s %-6s %6d %8s %8s %8s %8s  %s" $clock $group $side [dict get $row count] \
        [figure [dict get $row min]] [figure [dict get $row mean]] [figure [dict get $row max]] \
        [figure [dict get $row skew]] [dict get $row last]]
    }
  }
}
puts $report ""
foreach clock $clocks {
  puts $report [format "Port %-4s %s ps late at its loads (SDC driving cell and port net)" $clock [figure [ps [dict get $port_net_arrival $clock]]]]
}
foreach side {late early} {
  if {[dict exists $offset $side]} {
    puts $report [format "Offset aclk - clk at the registers, %s: %s ps" $side [figure [dict get $offset $side]]]
  }
}
dict for {key slack} $crossings {
  lassign [split $key ,] from to check
  puts $report [format "Crossing %-4s to %-4s worst %-5s slack %s ps" $from $to $check [figure $slack]]
}
puts $report "Parasitics checked on [dict size $leaf_nets] leaf clock nets and [dict size $tree_pins] pins of their paths"
puts $report "Database masters: [join [lmap {prefix count} $master_count {list $prefix* $count}] {, }]"
foreach check $cross_checks {
  puts $report [format "Cross-check %s: report_checks %.3f ps, path iterator %.3f ps" \
    [dict get $check sink] [dict get $check reported_ps] [dict get $check expected_ps]]
}
puts $report ""
if {[llength $failures] == 0} {
  puts $report "Result: PASS"
} else {
  foreach failure $failures {
    puts $report "FAIL $failure"
  }
  puts $report "Result: FAIL ([llength $failures] failures)"
}
close $report

# write the corner data for the summary
proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc json_row {row} {
  if {[dict get $row count] == 0} {
    return "{\"count\": 0}"
  }
  set fields [list "\"count\": [dict get $row count]"]
  foreach key {min mean max skew} {
    lappend fields "\"${key}_ps\": [format %.3f [dict get $row $key]]"
  }
  lappend fields "\"earliest\": [json_string [dict get $row first]]" "\"latest\": [json_string [dict get $row last]]"
  return "{[join $fields {, }]}"
}

set clock_entries {}
foreach clock $clocks {
  set group_entries [list "\"port_loads_late_ps\": [format %.3f [ps [dict get $port_net_arrival $clock]]]"]
  foreach group [concat $groups all] {
    set sides {}
    foreach side {late early} {
      lappend sides "\"$side\": [json_row [dict get $results $clock $group $side]]"
    }
    lappend group_entries "\"$group\": {[join $sides {, }]}"
  }
  lappend clock_entries "\"$clock\": {\n      [join $group_entries ",\n      "]\n    }"
}
set offset_entries [lmap side [dict keys $offset] {format "\"%s\": %.3f" $side [dict get $offset $side]}]
set json [open $out/clock_tree_$corner.json w]
puts $json "{"
puts $json "  \"corner\": [json_string $corner],"
puts $json "  \"mode\": \"func\","
puts $json "  \"database\": [json_string $database],"
puts $json "  \"parasitics\": [json_string $parasitics],"
puts $json "  \"masters\": {[join [lmap {prefix count} $master_count {format {"%s": %d} $prefix* $count}] {, }]},"
puts $json "  \"parasitics_checked\": {\"leaf_nets\": [dict size $leaf_nets], \"tree_pins\": [dict size $tree_pins]},"
puts $json "  \"sinks\": {\"register\": [dict get $found register], \"sram\": [dict get $found sram], \"gate\": [dict get $found gate], \"reached\": $reached_count},"
puts $json "  \"clocks\": {\n    [join $clock_entries ",\n    "]\n  },"
puts $json "  \"offset_aclk_minus_clk_ps\": {[join $offset_entries {, }]},"
puts $json "  \"crossing_slack_ps\": {[join [lmap key [dict keys $crossings] {format {"%s": %.3f} [string map {, _} $key] [dict get $crossings $key]}] {, }]},"
puts $json "  \"cross_checks\": \[[join [lmap check $cross_checks {format {{"sink": %s, "report_checks_ps": %.3f, "path_iterator_ps": %.3f}} [json_string [dict get $check sink]] [dict get $check reported_ps] [dict get $check expected_ps]}] {, }]\],"
puts $json "  \"failures\": \[[join [lmap failure $failures {json_string $failure}] {, }]\]"
puts $json "}"
close $json

if {[llength $failures] == 0} {
  say "PASS"
  exit 0
}
say "FAIL ([llength $failures] failures)"
exit 1
