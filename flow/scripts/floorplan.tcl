# Outline and rows
source flow/scripts/load.tcl
load_design 2_scan 0
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# sum cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Align macro pins to M4 tracks and macro edges to rows: both grids meet every 2.16 um.
foreach lib [[ord::get_db] getLibs] {
  if {[set site [$lib findSite asap7sc7p5t]] ne "NULL"} break
}
set row_height [$site getHeight]
set site_width [$site getWidth]
set m4_pitch [[$tech findLayer M4] getPitch]
proc gcd {a b} { expr {$b == 0 ? $a : [gcd $b [expr {$a % $b}]]} }
set macro_grid [expr {$row_height * $m4_pitch / [gcd $row_height $m4_pitch]}]
set margin [expr {int(round($::env(CORE_MARGIN) * $dbu))}]
if {$margin % $macro_grid != 0} {
  error "CORE_MARGIN must be a multiple of [expr {double($macro_grid) / $dbu}] um"
}

# Check the frozen core against the grid, so that a transpose buffer flush with the north edge
# lies on the grid with the least gap above it.
set buffer [[ord::get_db] findMaster fakeram7_64x256]
set height_rest [expr {[$buffer getHeight] % $macro_grid}]
set height_rest [expr {int(ceil(double($height_rest) / $row_height)) * $row_height}]
set width [expr {int(round($::env(CORE_WIDTH) * $dbu))}]
set height [expr {int(round($::env(CORE_HEIGHT) * $dbu))}]
if {$width % $site_width != 0} {
  error "CORE_WIDTH $::env(CORE_WIDTH) um is not a whole number of sites"
}
if {($height - $height_rest) % $macro_grid != 0} {
  error "CORE_HEIGHT $::env(CORE_HEIGHT) um does not put a flush north buffer on the macro grid"
}

set core [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set die [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]
proc to_microns {values} {
  lmap value $values { expr {double($value) / $::dbu} }
}
initialize_floorplan -site asap7sc7p5t -die_area [to_microns $die] -core_area [to_microns $core]
source $::env(TRACKS_TCL)

# report the outline
set core_box [$block getCoreArea]
set core_width [expr {double([$core_box dx]) / $dbu}]
set core_height [expr {double([$core_box dy]) / $dbu}]
set die_box [$block getDieArea]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
set report [open $::env(FLOW_BUILD)/reports/outline.txt w]
foreach line [list \
  [format "cell area        %10.1f um2" $cell_area] \
  [format "macro area       %10.1f um2" $macro_area] \
  [format "die              %.3f x %.3f um" [expr {double([$die_box dx]) / $dbu}] [expr {double([$die_box dy]) / $dbu}]] \
  [format "core             %.3f x %.3f um at (%.3f, %.3f)" $core_width $core_height [expr {double([$core_box xMin]) / $dbu}] [expr {double([$core_box yMin]) / $dbu}]] \
  [format "core aspect      %.3f" [expr {$core_width / $core_height}]] \
  [format "utilization      %.1f %%" $utilization] \
  [format "rows             %d" [llength [$block getRows]]]] {
  puts "floorplan: $line"
  puts $report $line
}
close $report
if {$core_width < $core_height || $core_width / $core_height > 1.3} {
  error "core aspect [expr {$core_width / $core_height}] is outside 1.0 to 1.3"
}

write_db $::env(FLOW_BUILD)/3_1_outline.odb
