# Setup swaps on the top after the hold ECO
# The hold ECO's buffers and slew repairs cost setup on paths that share nets with hold-critical
# ones: r24's final stage read -52.0 ps (127 endpoints at sign-off), from nf3_req_ready through
# three hold buffers into nf3_req_addr[2]_reg. Only LVT to SLVT swaps are kept (flow/vt_swap.tcl),
# so no wire changes: on r24's hold ECO database 90 swaps took setup to -39.2 ps at SS (TNS from
# -2.42 to -0.14 ns) and FF hold from +7.9 to +5.4 ps. A trial that also kept the move's 8
# upsizes, which a routed database cannot take without legalizing and routing again, read +6.0 ps.
source flow/common.tcl
set ::clock_tree_built 1
read_libs
foreach corner $corner_names {
  foreach lib [cell_libs SLVT $corner] {
    read_liberty -corner $corner $lib
  }
}
read_db $out/5_3_hold_eco.odb
routing_layers
set_dont_use $dont_use_cells

# A swapped cell marks its nets for the global router, which stops in addDirtyNet unless it holds
# a route (as in the setup ECO stage).
source flow/route_setup_top.tcl
route_top $out/reports/congestion_setup_swap.rpt

# Extracted parasitics, then the constraints (setup ECO stage)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rc/rcx_patterns.rules
write_spef $out/objects/5_3_hold_eco.spef
foreach corner $corner_names {
  read_spef -corner $corner $out/objects/5_3_hold_eco.spef
}
read_constraints
source flow/scan_timing.tcl
source flow/scan_en_top.tcl
source flow/summary.tcl
report_stage_summary $out/reports/setup_swap_before.txt

source flow/vt_swap.tcl
lassign [vt_swap_repair 10] swaps undone cell_count slvt_count

report_stage_summary $out/reports/setup_swap_summary.txt
set handle [open $out/reports/setup_swap_summary.txt a]
puts $handle [format "SLVT cells %d of %d (%.2f%%), %d swapped here, %d other changes undone" $slvt_count \
  $cell_count [expr {100.0 * $slvt_count / $cell_count}] [llength $swaps] $undone]
close $handle
report_timing_summary $out/reports/setup_swap_timing.txt

write_with_swaps $out/5_3_hold_eco.odb $out/5_4_setup_swap.odb $swaps
