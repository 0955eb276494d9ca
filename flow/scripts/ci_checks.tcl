# Placed design checks
source flow/scripts/load.tcl
load_design 5_place
set block [ord::get_db_block]
set failures {}
set report [open $::env(FLOW_BUILD)/ci_checks.log w]

proc result {name ok detail} {
  set line [format "ci_checks: %-12s %s %s" $name [expr {$ok ? "PASS" : "FAIL"}] $detail]
  puts $line
  puts $::report $line
  if {!$ok} { lappend ::failures $name }
}

# Read the constraints with scan_en free, as the later stages time them, and catch names
# that match nothing.
tee -variable sdc_log {read_constraints 0}
set unmatched [regexp -all -line -inline {^.*(not found|matched nothing|no .* objects? match).*$} $sdc_log]
result sdc [expr {[llength $unmatched] == 0}] "[llength $unmatched] unmatched names in $::env(FUNC_SDC)"
foreach line $unmatched { puts $report "  $line" }

# find unconstrained endpoints, unclocked registers and loops
estimate_parasitics -placement
tee -variable setup_log {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}
set problems [regexp -all -line -inline {^.*\S.*$} $setup_log]
result constrained [expr {[llength $problems] == 0}] "[llength $problems] lines from check_setup"
foreach line [lrange $problems 0 40] { puts $report "  $line" }
tee -variable unconstrained_log {report_checks -unconstrained -path_delay max -format end -group_path_count 20}
set open_paths [regexp -all -line -inline {^.*\(unconstrained\).*$|^.*unconstrained.*$} $unconstrained_log]
result endpoints [expr {[llength $open_paths] == 0}] "[llength $open_paths] unconstrained paths reported"
foreach line [lrange $open_paths 0 20] { puts $report "  $line" }

# check each macro is placed on the grid, inside the core and clear of the others
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set macros {}
set bad {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend bad "$name is [$inst getPlacementStatus]" }
  if {[$inst getOrient] ni {R0 MY}} { lappend bad "$name is [$inst getOrient]" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend bad "$name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % [$site getWidth] || ([$box yMin] - [$core yMin]) % [$site getHeight]} {
    lappend bad "$name is off the placement grid"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getId] >= [$second getId]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend bad "[$first getName] overlaps [$second getName]"
    }
  }
}
set macro_boxes {}
foreach macro $macros {
  set box [$macro getBBox]
  lappend macro_boxes [list [$macro getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  foreach entry $macro_boxes {
    lassign $entry name mx0 my0 mx1 my1
    if {$x0 < $mx1 && $mx0 < $x1 && $y0 < $my1 && $my0 < $y1} {
      lappend bad "[$inst getName] overlaps $name"
    }
  }
}
result macros [expr {[llength $macros] == 11 && [llength $bad] == 0}] "[llength $macros] macros, [llength $bad] faults"
foreach line [lrange $bad 0 40] { puts $report "  $line" }

# check legal cell placement
set legal [expr {![catch {check_placement -verbose} message]}]
result placement $legal [expr {$legal ? "check_placement clean" : $message}]

# check every supply pin is on its net and each net reaches its pins
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
result supply_pins [expr {[llength $loose] == 0}] "[llength $loose] supply pins off VDD or VSS"
foreach line [lrange $loose 0 40] { puts $report "  $line" }
foreach net {VDD VSS} {
  set status [catch {tee -variable grid_log "check_power_grid -net $net"} message]
  set warnings [regexp -all -line -inline {^.*(WARNING|ERROR).*$} $grid_log]
  result grid_$net [expr {$status == 0 && [llength $warnings] == 0}] \
    [expr {$status ? $message : "[llength $warnings] warnings from check_power_grid"}]
  foreach line [lrange $warnings 0 20] { puts $report "  $line" }
}

close $report
if {[llength $failures]} {
  error "checks failed: $failures"
}
file copy -force $::env(FLOW_BUILD)/ci_checks.log $::env(FLOW_BUILD)/ci_checks.rpt
