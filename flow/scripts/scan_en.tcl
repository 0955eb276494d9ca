# scan_en timing and delay

# Time the functional mode with scan_en held low, or the shift mode's hold with scan_en free. With
# the functional clocks and scan_en free, hold is checked as in the shift mode, since both modes
# check it on the same clock edge and give every port a minimum budget of 0. Only the shift mode's
# lighter output loads (5 fF on every output) are not modelled.
proc time_mode {mode} {
  if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
  } elseif {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
  } else {
    error "mode $mode is neither func nor shift"
  }
}

# Worst hold slack of the paths from scan_en, read with scan_en free
proc scan_en_hold_slack {} {
  set worst 1e30
  foreach path [find_timing_paths -from [get_ports scan_en] -path_delay min -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

# Delay scan_en between its port and the port buffer until every SE pin holds by the margin.
# The delay cells go ahead of the whole scan_en tree, so a few of them serve every scan flop and
# clock gate. The port buffer stays last, since a delay cell is too weak to drive the tree.
# The cells are made in the database and legalized later: insert_buffer stopped with SIGFPE in
# legalCellPos on a database read in global routing.
proc delay_scan_en {margin parasitics} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm scan_en]
  set port_net [$bterm getNet]
  set master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  time_mode shift

  # check that the port reaches its buffer through earlier delay cells only
  set net $port_net
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      error "[$net getName] drives [llength $loads] cells, not the scan_en port buffer"
    }
    set first [[lindex $loads 0] getInst]
    if {![string match scan_en_delay_* [$first getName]]} break
    set net [[$first findITerm Y] getNet]
  }
  if {![string match BUF* [[$first getMaster] getName]]} {
    error "scan_en reaches [$first getName] ([[$first getMaster] getName]), not a port buffer"
  }

  # add delay cells at the pin until the margin is met
  set index 0
  while {[$block findInst scan_en_delay_$index] ne "NULL"} {
    incr index
  }
  set slack [scan_en_hold_slack]
  progress [format "scan_en hold %.1f ps with %d delay cells" $slack $index]
  set added 0
  while {$slack < $margin} {
    if {$added == 12} {
      error [format "scan_en hold still %.1f ps after %d more delay cells" $slack $added]
    }
    set head [lindex [$port_net getITerms] 0]
    set cell [odb::dbInst_create $block $master scan_en_delay_$index]
    set delayed [odb::dbNet_create $block scan_en_delay_net_$index]
    $head disconnect
    $head connect $delayed
    [$cell findITerm A] connect $port_net
    [$cell findITerm Y] connect $delayed
    $cell setLocation $pin_x $pin_y
    $cell setPlacementStatus PLACED
    estimate_parasitics -$parasitics
    set slack [scan_en_hold_slack]
    incr index
    incr added
    progress [format "scan_en hold %.1f ps with %d delay cells" $slack $index]
  }
  return $added
}
