# Electrical repair and detailed placement
source flow/common.tcl
load_checkpoint 3_1_global_place.odb
set_dont_use $dont_use_cells
estimate_parasitics -placement

repair_design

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
save_image -resolution 0.1 $out/reports/place.png
