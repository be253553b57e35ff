# Global placement, timing driven
source flow/common.tcl
load_checkpoint 2_floorplan.odb
set_dont_use $dont_use_cells

# Synthesis buffers go, so that the placer's repair sees the real loads; each port gets its own buffer.
remove_buffers
buffer_ports

global_placement -timing_driven -density $place_density -overflow [dict get $place_overflow $level]
estimate_parasitics -placement
report_timing_summary $out/reports/global_place_timing.txt

global_connect
write_db $out/3_1_global_place.odb
