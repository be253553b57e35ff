# Global placement of the top, timing driven, with a site of padding on each side of every cell
# (CELL_PADDING); the legalizer then packs the cells only where the padded places overlap
# At the shared settings (timing driven only, target density 60%) the placer packed the port
# logic of each column into the north strip at up to 89% of a 10 um bin (r17's band layout; the
# strip as a whole holds 24%), and the detailed route of that layout left 93,522 violations after
# its first iteration, against 69,740 on r16's open strip. The padding keeps room for the pins and
# their access. The placer's routability mode, tried with it on the band layout, inflated the cells
# by 57% and diverged (GPL-0305) short of the 2% overflow that the strips need (r19).
source flow/common.tcl
set padding $::env(CELL_PADDING)
load_checkpoint 2_floorplan.odb
set_dont_use $dont_use_cells

# Synthesis buffers go, so that the placer's repair sees the real loads; each port gets its own buffer.
remove_buffers
buffer_ports

global_placement -timing_driven -density $place_density \
  -overflow [dict get $place_overflow $level] -pad_left $padding -pad_right $padding
estimate_parasitics -placement
report_timing_summary $out/reports/global_place_timing.txt

global_connect
write_db $out/3_1_global_place.odb
