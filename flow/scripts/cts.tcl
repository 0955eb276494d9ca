# Clock tree
source flow/scripts/load.tcl
source flow/scripts/scan_en.tcl
load_corners 5_1_scan
set block [ord::get_db_block]
set reports $::env(FLOW_BUILD)/reports
read_constraints 0

# Take the SRAM clock pins off before the tree, so that the tree builder does not put the
# SRAMs on a macro tree of their own that is clocked early.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  lappend sram_clocks [list $inst [$net getName]]
  $pin disconnect
}
progress "[llength $sram_clocks] SRAM clock pins taken off the tree"

# The scan inputs are joined to their chains after buffer_ports has run, so a chain whose
# first flop has no port buffer meets logic straight from the port: give it one at the port.
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
foreach port [get_ports scan_in*] {
  set name [get_full_name $port]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match "BUF*" [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  # insert_buffer crashed here in naming the new cell, so the buffer is made in the database
  regsub -all {[][]} $name _ stem
  set buffer [odb::dbInst_create $block $buffer_master "${stem}port_buffer"]
  set buffered [odb::dbNet_create $block "${stem}port_buffered"]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  lassign [$bterm getFirstPinLocation] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  progress "port buffer for $name"
}
global_connect
detailed_placement

# build both trees with M5 wire parasitics and BUFx12 class buffers
set_wire_rc -clock -layer M5
progress "clock_tree_synthesis"
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -apply_ndr none
set_propagated_clock [all_clocks]

# Hang each SRAM on the leaf buffer of its own clock branch that lies nearest its clock pin.
# Where that leaf's driver is more than 20 um from the pin, the SRAM gets a leaf of its own
# instead: a buffer beside its clock pin, driven from the same net as the nearest leaf, so
# that it is clocked at the same depth. Two SRAMs hung on one leaf 67 um and 41 um from its
# driver left a register on that leaf with a 198 ps clock edge at TT after routing.
proc leaf_buffers {net_name} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "clock net $net_name not found after the tree"
  }
  set leaves {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set buffers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match "BUF*" [[$inst getMaster] getName]]} continue
      set out [[$inst findITerm Y] getNet]
      if {$out eq "NULL"} continue
      lappend queue $out
      incr buffers
    }
    # an SRAM's own leaf takes no other sink
    if {$buffers == 0 && ![string match "sram_clock_leaf_net_*" [$net getName]]} {
      lappend leaves $net
    }
  }
  return $leaves
}
set sram_leaves {}
set sram_own_leaf_limit [expr {20 * [$block getDbUnitsPerMicron]}]
set sram_buffer_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set own_leaves 0
foreach entry $sram_clocks {
  lassign $entry inst net_name
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_driver ""
  set best_distance 1e18
  foreach leaf [leaf_buffers $net_name] {
    foreach iterm [$leaf getITerms] {
      if {![$iterm isOutputSignal]} continue
      lassign [$iterm getAvgXY] found lx ly
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$distance < $best_distance} {
        set best $leaf
        set best_driver [$iterm getInst]
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "no leaf of $net_name for [$inst getName]"
  }
  if {$best_distance <= $sram_own_leaf_limit} {
    $pin connect $best
    dict incr sram_leaves [$best getName]
    progress "[$inst getName] clk on [$best getName], [expr {$best_distance / 1000.0}] um from its driver"
    continue
  }
  set parent [[$best_driver findITerm A] getNet]
  set buffer [odb::dbInst_create $block $sram_buffer_master "sram_clock_leaf_$own_leaves"]
  set leaf_net [odb::dbNet_create $block "sram_clock_leaf_net_$own_leaves"]
  $leaf_net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $leaf_net
  $pin connect $leaf_net
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  incr own_leaves
  progress "[$inst getName] clk on a leaf of its own from [$parent getName], since the nearest leaf driver was [expr {$best_distance / 1000.0}] um away"
}

# Drive the leaves that took an SRAM harder. Two SRAMs on one BUFx8 leaf gave a register on
# it a 99 ps clock edge at TT. A leaf of its own put an SRAM 57 um from its driver instead.
dict for {leaf_name count} $sram_leaves {
  set master [expr {$count > 1 ? "BUFx24_ASAP7_75t_L" : "BUFx16f_ASAP7_75t_L"}]
  foreach iterm [[$block findNet $leaf_name] getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    progress "[$driver getName] from [[$driver getMaster] getName] to $master for $count SRAM clock pins"
    $driver swapMaster [[ord::get_db] findMaster $master]
  }
}

# Move registers that the tree left on a branch net far from its driver (one sat 70 um from a
# mid-tree buffer and its clock pin saw 96 ps of slew at TT) to the nearest leaf of the same
# clock branch. Where no leaf is that near, a buffer halfway drives the register. Clock gates
# stay where the tree put them, since their branches were balanced from there.
proc branch_root {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "" || ![string match "BUF*" [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}
proc driver_distance {net x y} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found dx dy
      return [expr {abs($dx - $x) + abs($dy - $y)}]
    }
  }
  return 1e18
}
set far_limit [expr {40 * [$block getDbUnitsPerMicron]}]
set moved 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match "ICG*" [$master getName]]} continue
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
  set net [$pin getNet]
  lassign [$pin getAvgXY] found x y
  set distance [driver_distance $net $x $y]
  if {$distance <= $far_limit} continue
  set best ""
  set best_distance $distance
  foreach leaf [leaf_buffers [[branch_root $net] getName]] {
    set leaf_distance [driver_distance $leaf $x $y]
    if {$leaf_distance < $best_distance} {
      set best $leaf
      set best_distance $leaf_distance
    }
  }
  if {$best ne "" && $best_distance <= $distance / 2} {
    $pin disconnect
    $pin connect $best
    progress "[$inst getName] clock from [$net getName] ([expr {$distance / 1000.0}] um) to [$best getName] ([expr {$best_distance / 1000.0}] um)"
  } else {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { lassign [$iterm getAvgXY] found driver_x driver_y }
    }
    set dbu [$block getDbUnitsPerMicron]
    set location [list [expr {($x + $driver_x) / 2.0 / $dbu}] [expr {($y + $driver_y) / 2.0 / $dbu}]]
    insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -net [get_nets [$net getName]] \
      -load_pins [get_pins "[$inst getName]/CLK"] -location $location -buffer_name clock_reach -net_name clock_reach_net
    progress "[$inst getName] clock from [$net getName] ([expr {$distance / 1000.0}] um) through a buffer at $location"
  }
  incr moved
}
progress "$moved registers brought nearer their clock driver"

# Drive the clk tree's root from a strong buffer at the clk pin. The root sits near the middle
# of the die, about 220 um from the pin, and the port's own driver gave its input a 340 ps
# slew. The buffer goes in after the tree is built: put in before it, it moved the tree's
# root to the pin and the tree came out 119 ps deeper, with 90 ps more spread.
set bterm [$block findBTerm clk]
lassign [$bterm getFirstPinLocation] found pin_x pin_y
set dbu [$block getDbUnitsPerMicron]
insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -net [get_nets clk] \
  -load_pins [get_pins -of_objects [get_nets clk] -filter "direction == input"] \
  -buffer_name clk_port_buffer -net_name clk_port_buffered \
  -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]]
set port_loads [[$bterm getNet] getITerms]
set port_buffer [[lindex $port_loads 0] getInst]
if {[llength $port_loads] != 1 || [[$port_buffer getMaster] getName] ne "BUFx16f_ASAP7_75t_L"} {
  error "the clk port buffer did not go in"
}
[[$port_buffer findITerm Y] getNet] setSigType CLOCK
progress "clk port buffer [$port_buffer getName] ([[$port_buffer getMaster] getName]) at [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]"

# Balance aclk to the clk tree's insertion delay, since every crossing is a timed path.
# Buffers go in series at the aclk root in batches sized from the delay that the last batch
# gave, taking three quarters of the remaining gap each time to avoid overshooting.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
estimate_parasitics -placement
set clk_arrival [mean_clock_arrival clk ss]
set aclk_arrival [mean_clock_arrival aclk ss]
progress "mean clock arrival before balancing: clk $clk_arrival, aclk $aclk_arrival"
set balance_buffers 0
set batch 1
set step_delay 0.0
for {set round 0} {$round < 16 && $aclk_arrival < $clk_arrival - 15.0} {incr round} {
  if {$step_delay > 5.0} {
    set batch [expr {max(1, int(0.75 * ($clk_arrival - $aclk_arrival) / $step_delay))}]
  }
  for {set step 0} {$step < $batch} {incr step} {
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net aclk -buffer_name aclk_balance_$balance_buffers \
      -net_name aclk_balance_net_$balance_buffers
    incr balance_buffers
  }
  estimate_parasitics -placement
  set arrival [mean_clock_arrival aclk ss]
  set step_delay [expr {($arrival - $aclk_arrival) / $batch}]
  set aclk_arrival $arrival
  progress "aclk arrival $aclk_arrival after $balance_buffers buffers, [format %.1f $step_delay] ps a buffer"
}
progress "mean clock arrival after $balance_buffers balance buffers: clk $clk_arrival, aclk $aclk_arrival"
detailed_placement

# Read the constraints again with the tree built, so that port budgets count from it.
read_constraints 0 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# repair setup in the functional mode at both corners
progress "repair_timing setup"
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 0 -max_passes 4
unset_case_analysis [get_ports scan_en]

# Delay scan_en at its pin before hold repair. repair_timing adds no delay on the scan_en paths,
# because it reads their setup with the functional clock, where the scan_en tree (24 buffers
# deep) is 1.3 ns short. scan_en changes only in the shift mode, whose 5000 ps period leaves room.
delay_scan_en 15 placement

# Repair hold with scan_en free, so that shift paths are repaired too. The half-height delay
# cells are allowed here only, since the SRAM inputs need about 50 ps of hold each.
progress "repair_timing hold"
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin 10 -max_buffer_percent 20
set_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]

detailed_placement
global_connect
check_placement -verbose
write_db $::env(FLOW_BUILD)/6_cts.odb

# report timing at both corners in the functional mode
progress "reports"
proc write_reports {file commands} {
  close [open $file w]
  foreach command $commands {
    tee -file $file -append $command
  }
}
estimate_parasitics -placement
set_case_analysis 0 [get_ports scan_en]
write_reports $reports/cts_timing.txt {
  {report_worst_slack -max}
  {report_tns}
  {report_worst_slack -min}
  {report_tns -min}
  {report_clock_skew}
  {report_design_area}
  {report_checks -path_delay max -group_path_count 5 -format end}
  {report_checks -path_delay min -group_path_count 5 -format end}
  {report_checks -path_delay max -fields {slew capacitance fanout}}
}
