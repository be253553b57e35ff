# Global route of the top, repair on its parasitics, filler cells
# The clock balance stage has routed the top once and padded the early clock groups; the stages'
# nets are routed here with the rest. Done in one session, the balance's edits left the estimates
# in a state that stopped repair_design with EST-0104.
source flow/common.tcl
set ::clock_tree_built 1
load_checkpoint 5_0_clock_balance.odb
source flow/scan_timing.tcl
source flow/scan_en_top.tcl
source flow/summary.tcl
set_dont_use $dont_use_cells
source flow/route_setup_top.tcl

route_top $out/reports/congestion.rpt
estimate_parasitics -global_routing
report_stage_summary $out/reports/global_route_before_repair.txt

# Repair
# Each round of edits is legalized and rerouted incrementally; the repairs themselves run outside
# the incremental route, which stops them with EST-0104. The clock tree's buffers are held as in
# the tree stage, and released before global_connect, which skips held cells.
set_dont_touch [get_cells {clock_* clkbuf_* clkload*}]
set setup_margin 10
# The case on test_mode is lifted for the repair, as in the scan stage, so that its wires are
# buffered too.
estimate_parasitics -global_routing
repair_design_test_controls
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
# Hold is repaired in the tree stage (15 ps margin), not here. On these
# parasitics every hold buffer reran the incremental route over the whole die (FastRoute's edge
# check), and 1,510 hold endpoints had not finished one pass after 30 minutes.
global_route -start_incremental
detailed_placement
tee -variable repair_route_log "global_route -end_incremental -allow_congestion \
  -congestion_report_file $out/reports/congestion_after_repair.rpt"
check_placement -verbose
estimate_parasitics -global_routing
unset_dont_touch [get_cells {clock_* clkbuf_* clkload*}]

# Filler cells
# They go in before detailed routing, so that the router sees the decaps' M1 shapes.
filler_placement $fill_cells
check_placement -verbose
global_connect

# Reports
report_stage_summary $out/reports/global_route_summary.txt
set handle [open $out/reports/global_route_summary.txt a]
foreach {name text} [list first $route_log "after repair" $repair_route_log] {
  foreach line [split $text \n] {
    if {[regexp {^Total\s} $line] || [string match {*overflow*} $line]} {
      puts $handle "$name: [string trim $line]"
    }
  }
}
close $handle
report_timing_summary $out/reports/global_route_timing.txt

write_db $out/5_1_global_route.odb
