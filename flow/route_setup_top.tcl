# Global route settings of the top, shared by the clock balance and the global route stages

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
# overflow of 1,042 at 10%, against 12,662 at 25%.
set_routing_layers -signal $min_routing_layer-M8 -clock $min_clock_layer-M8
set_global_routing_layer_adjustment $min_routing_layer-M6 0.10
set_global_routing_layer_adjustment M7 0.0
set_global_routing_layer_adjustment M8 1.0

# Filler cells, placed before detailed routing so that the router sees the decaps' M1 shapes
set fill_cells {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L
  DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# Clock rules
# Where a congested region remains, the router takes the non-default rule off one clock net at a
# time and routes again; at the top that took more than half an hour without an end. The local
# trees' nets are routed at the default width and spacing instead.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
# Route
# More congestion iterations made the route worse here. On the tree of commit 79b0a34, five
# iterations left an overflow of 38 and a setup slack of -308 ps on these parasitics, and thirty
# left 294 and -403 ps after 26 minutes, by longer detours. Layer assignment by resistance keeps
# the long strip wires off M2 (total negative slack -322 ns against -484 ns before repair).
# tee runs its command in a scope of its own, so the report path is substituted here.
proc route_top {report} {
  tee -variable ::route_log "global_route -congestion_iterations 5 -allow_congestion -resistance_aware \
    -congestion_report_file $report -verbose"
}
