# Writes the origin and area of every standard cell of a database (fillers left out), one cell a
# line in um: x y area. Input for scripts/marker_map.py.
# usage: env LEVEL=... DATABASE=<odb> CELLS=<output> openroad -exit flow/cell_positions.tcl
source flow/common.tcl
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set handle [open $::env(CELLS) w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} continue
  lassign [$inst getLocation] x y
  puts $handle [format "%.3f %.3f %.4f" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
    [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]]
}
close $handle
