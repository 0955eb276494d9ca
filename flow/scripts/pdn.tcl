# Power grid
source flow/scripts/load.tcl
load_design 3_floorplan 0
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# insert end caps and taps, clear of the macro halos
# The rows are cut around the macros here, before the grid, because the follow-pin rails
# follow the rows and would otherwise run through the SRAMs' M1 to M4 obstructions.
set halo $::env(MACRO_HALO)
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid. The M5 straps carry about 20% of the width per net from the north
# edge to the south edge, over the macros too, in parallel with M7. The routed drop at the
# workload's power sets that share, because M7 may hold only 25% of its tracks and the
# widest M7 strap is 0.544 um.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {M6 M7} -widths {0.544 0.16} -spacings {0.3 0.3} -core_offsets {0.2 0.2}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# Offset the M5 straps so that a VSS strap lies 0.05 um inside the rows on each side of the
# 256x256 SRAM (row ends at x = 125.766 and 163.080), where clock buffers gather. pdngen drops
# the stacks of a strap that reaches past a row end, so derive the offset again if that SRAM moves.
add_pdn_stripe -grid core -layer M5 -width 0.984 -spacing 1.416 -pitch 4.8 -offset 3.06 -extend_to_core_ring
add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing 2.144 -pitch 5.376 -offset 1.0
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 1.664 -pitch 4.416 -offset 1.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5} -max_columns 4
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

# join the macros' M4 supply rails to the M5 straps that pass over them
define_pdn_grid -name macros -voltage_domains CORE -macro -halo {2 2 2 2} \
  -cells {fakeram7_64x256 fakeram7_128x64 fakeram_256x64 fakeram7_256x256}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen -dont_add_pins

# Make supply pins of the M7 strap ends on the north and south edges, so that the grid is
# fed from those two edges only.
set die [$block getDieArea]
set m7 [$tech findLayer M7]
set pin_length [expr {1 * $dbu}]
set straps {VDD 0 VSS 0}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $name]
  }
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  $bterm setSpecial
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $m7} continue
      if {[$wire yMin] > [$die yMin] || [$wire yMax] < [$die yMax]} continue
      foreach {low high} [list [$die yMin] [expr {[$die yMin] + $pin_length}] [expr {[$die yMax] - $pin_length}] [$die yMax]] {
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $m7 [$wire xMin] $low [$wire xMax] $high
        $bpin setPlacementStatus FIRM
      }
      dict incr straps $name
    }
  }
}

# measure the share of M6 and M7 tracks that the straps cover
set report [open $::env(FLOW_BUILD)/reports/pdn.txt w]
set over 0
foreach {layer_name vertical} {M5 1 M6 0 M7 1} {
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set positions [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
  set covered 0
  set metal 0
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [$wire getTechLayer] ne $layer} continue
        set low [expr {$vertical ? [$wire xMin] : [$wire yMin]}]
        set high [expr {$vertical ? [$wire xMax] : [$wire yMax]}]
        set length [expr {$vertical ? [$wire getDY] : [$wire getDX]}]
        set span [expr {$vertical ? [$die dy] : [$die dx]}]
        if {$length < $span / 2} continue
        set metal [expr {$metal + double($high - $low)}]
        foreach position $positions {
          if {$position >= $low && $position <= $high} { incr covered }
        }
      }
    }
  }
  set extent [expr {$vertical ? [$die dx] : [$die dy]}]
  set track_share [expr {100.0 * $covered / [llength $positions]}]
  set line [format "%s straps cover %.1f%% of the tracks, metal %.1f%% of the die %s" \
    $layer_name $track_share [expr {100.0 * $metal / $extent}] [expr {$vertical ? "width" : "height"}]]
  puts "pdn: $line"
  puts $report $line
  if {$layer_name ne "M5" && $track_share > 25.0} { set over 1 }
}
set line "supply pins: [dict get $straps VDD] VDD and [dict get $straps VSS] VSS M7 straps, ends on the north and south edges"
puts "pdn: $line"
puts $report $line
close $report
if {$over} {
  error "straps cover more than 25% of the M6 or M7 tracks"
}

write_db $::env(FLOW_BUILD)/4_pdn.odb
