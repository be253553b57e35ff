# Global route of the top, repair on its parasitics, filler cells
source flow/common.tcl
set ::clock_tree_built 1
load_checkpoint 4_cts.odb
source flow/scan_timing.tcl
source flow/summary.tcl
set_dont_use $dont_use_cells

# Routing resources
# The global router counts a layer as blocked where the layers above and below it are both blocked:
# with M7 as its top layer and the slices' M6 obstructed outside the band, it took away M7 over
# most of every slice, and the north-south wires all crowded into the channels. M8 is therefore
# given to the router with no capacity at all, so that M7 stays open over the slices and no wire
# uses M8. Detailed routing keeps to M2 to M7.
# Over the slices the router counted three M7 tracks in a 0.57 um gcell with the common 25%
# adjustment, against nine at the layer's pitch, and the wires between the north strip and the
# south row overflowed there. M7, the only layer they have over a slice, gets no adjustment.
# The strips hold long parallel buses and few cells, so M2 to M6 keep 10% of their tracks for
# the detailed router rather than 25%. Five iterations on the tree of commit bb470e9 left an
# overflow of 1,042 at 10%, against 12,662 at 25%, and 30 iterations at 25% had not finished
# after 55 minutes.
set_routing_layers -signal $min_routing_layer-M8 -clock $min_clock_layer-M8
set_global_routing_layer_adjustment $min_routing_layer-M6 0.10
set_global_routing_layer_adjustment M7 0.0
set_global_routing_layer_adjustment M8 1.0

# Clock rules
# Where a congested region remains, the router takes the non-default rule off one clock net at a
# time and routes again; at the top that took more than half an hour without an end. The local
# trees' nets are routed at the default width and spacing instead.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
# tee runs its command in a scope of its own, so the report paths are substituted here.
tee -variable route_log "global_route -congestion_iterations 30 -allow_congestion \
  -congestion_report_file $out/reports/congestion.rpt -verbose"
estimate_parasitics -global_routing
report_stage_summary $out/reports/global_route_before_repair.txt

# Repair
# Each round of edits is legalized and rerouted incrementally. The clock tree's buffers are held
# as in the tree stage, and released before global_connect, which skips held cells.
set_dont_touch [get_cells {clock_* clkbuf_* clkload*}]
set setup_margin 10
set hold_margin 15
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
# Should hold repair run out of buffers (RSZ-0060), the stage goes on and the summary below gives
# the hold slack that is left.
if {[catch {repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin} message]} {
  puts "hold repair stopped: $message"
}
global_route -start_incremental
detailed_placement
tee -variable repair_route_log "global_route -end_incremental -allow_congestion \
  -congestion_report_file $out/reports/congestion_after_repair.rpt"
check_placement -verbose
estimate_parasitics -global_routing
unset_dont_touch [get_cells {clock_* clkbuf_* clkload*}]

# Filler cells
# They go in before detailed routing, so that the router sees the decaps' M1 shapes.
set fill_cells {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L
  DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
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
