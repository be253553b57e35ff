# Electrical repair and detailed placement
source flow/common.tcl
load_checkpoint 3_1_global_place.odb
set_dont_use $dont_use_cells
estimate_parasitics -placement

# Global placement and the repair leave some cells where there are no rows: over the macros, and at
# the top in the channels. Each such cell goes to the nearest point of the row areas first, so that
# the legalizer has only local moves to make.
proc move_to_rows {} {
  set block [ord::get_db_block]
  set boxes [lmap row [$block getRows] {
    set box [$row getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]
  set areas {}
  foreach box [lsort -integer -index 0 [lsort -integer -index 2 [lsort -integer -index 1 $boxes]]] {
    lassign [lindex $areas end] x0 y0 x1 y1
    if {[llength $areas] && $x0 == [lindex $box 0] && $x1 == [lindex $box 2] && $y1 == [lindex $box 1]} {
      lset areas end 3 [lindex $box 3]
    } else {
      lappend areas $box
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box getDX] [$box getDY]] x y width height
    set best {}
    foreach area $areas {
      lassign $area x0 y0 x1 y1
      set new_x [expr {min(max($x, $x0), $x1 - $width)}]
      set new_y [expr {min(max($y, $y0), $y1 - $height)}]
      set distance [expr {abs($new_x - $x) + abs($new_y - $y)}]
      if {![llength $best] || $distance < [lindex $best 0]} {
        set best [list $distance $new_x $new_y]
      }
    }
    if {[lindex $best 0] > 0} {
      $inst setLocation [lindex $best 1] [lindex $best 2]
      incr moved
    }
  }
  puts "placement: $moved cells moved onto the row areas"
}

repair_design
move_to_rows
detailed_placement

# Cells moved to the strips leave long wires behind, so we repair and legalize once more. Further
# rounds halved the moved buffers each time but cost setup slack, so we stop here.
estimate_parasitics -placement
repair_design
move_to_rows
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Reports
report_timing_summary $out/reports/place_timing.txt
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_count 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
  }
}
set handle [open $out/reports/place_summary.txt w]
puts $handle [format "cells %d (taps included), cell area %.0f um2, macro area %.0f um2" $cell_count $cell_area $macro_area]
puts $handle [format "utilization %.1f%% of %.0f um2" [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $core_area]
close $handle
sta::redirect_file_begin $out/reports/place_cells.txt
report_cell_usage -verbose
sta::redirect_file_end

global_connect
write_db $out/3_place.odb
