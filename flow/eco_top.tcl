# Timing ECO on the routed top: threshold-voltage swaps on the failing setup paths
# An SLVT cell has the metal of its LVT twin, so the swaps keep every routed wire. They are made in
# a session with extracted parasitics and then copied into a clean read of the routed database.
source flow/common.tcl
set ::clock_tree_built 1
read_libs
foreach corner $corner_names {
  foreach lib [cell_libs SLVT $corner] {
    read_liberty -corner $corner $lib
  }
}
read_db $out/5_route.odb
routing_layers
set_dont_use $dont_use_cells

# Global route
# A swapped cell marks its nets for the global router, which stops in addDirtyNet unless it holds
# a route. The guides themselves are not used.
source flow/route_setup_top.tcl
route_top $out/reports/congestion_eco.rpt

# Extracted parasitics
file mkdir $out/objects
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rc/rcx_patterns.rules
write_spef $out/objects/5_route.spef
foreach corner $corner_names {
  read_spef -corner $corner $out/objects/5_route.spef
}
# The SDC's port budgets count from the register nearest the mean clock arrival, which it picks when
# it is read; read before the parasitics, it picked another register than sign-off does, and the
# input budgets moved by 40 ps (r18). So the constraints come after the extracted parasitics.
read_constraints
source flow/scan_timing.tcl
source flow/scan_en_top.tcl
source flow/summary.tcl
report_stage_summary $out/reports/eco_before.txt

# Swaps
# Only the swap move runs, so no cell changes size or place.
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
repair_timing -setup -sequence vt_swap -setup_margin 10
# The swap move still gave 49 cells another size on the routed top (r18), and a wider cell on the routed
# database overlaps its neighbours. Only a change to the same cell in the other flavour is kept;
# every other change is undone here before the reports.
proc vt_twins {a b} {
  expr {[regsub {_SL$} $a _L] eq [regsub {_SL$} $b _L]}
}
set swaps {}
set undone 0
set cell_count 0
set slvt_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set before [dict get $masters [$inst getName]]
  if {[$master getName] ne $before && ![vt_twins [$master getName] $before]} {
    $inst swapMaster [[ord::get_db] findMaster $before]
    incr undone
    set master [$inst getMaster]
  }
  if {[$master getName] ne $before} {
    lappend swaps [list [$inst getName] [$master getName]]
  }
  if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} continue
  incr cell_count
  if {[string match *_SL [$master getName]]} {
    incr slvt_count
  }
}

# Reports
report_stage_summary $out/reports/eco_summary.txt
set handle [open $out/reports/eco_summary.txt a]
puts $handle [format "SLVT cells %d of %d (%.2f%%), %d swapped here, %d other changes undone" $slvt_count \
  $cell_count [expr {100.0 * $slvt_count / $cell_count}] [llength $swaps] $undone]
close $handle
report_timing_summary $out/reports/eco_timing.txt

# Routed database with the swaps
set routed [odb::dbDatabase_create]
odb::read_db $routed $out/5_route.odb
set routed_block [[$routed getChip] getBlock]
foreach swap $swaps {
  lassign $swap name master
  [$routed_block findInst $name] swapMaster [$routed findMaster $master]
}
odb::write_db $routed $out/5_2_eco.odb
