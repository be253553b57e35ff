# Final DEF and netlist of the top, then extracted parasitics and the final timing
source flow/common.tcl
set ::clock_tree_built 1
read_libs
foreach corner $corner_names {
  foreach lib [cell_libs SLVT $corner] {
    read_liberty -corner $corner $lib
  }
}
read_db $out/5_4_setup_swap.odb
routing_layers

global_connect
check_placement -verbose

# Net names
# Synthesis joined the tied-low outputs on one net, named after the first of them (scan_out[32]);
# the scan stitch then moved that port to its chain, and the net kept the name. Written so, the
# netlist read apb_prdata[31:16] as copies of scan_out[32] (r18). A net that bears the name of a
# port it does not connect is renamed.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net eq "NULL" || [$bterm getNet] eq $net} continue
  set name "[string map {\[ _ \] {}} [$bterm getName]]_moved"
  while {[$block findNet $name] ne "NULL"} {
    append name _
  }
  puts "final: net [$net getName] renamed $name, since port [$bterm getName] is not on it"
  $net rename $name
}

# The DEF and the netlist are the stage's layout; flow/assemble_top.tcl reads the DEF back against the
# routed slice's LEF into the final database.
write_def $out/6_final.def
write_verilog $out/6_final.v

# Parasitics
# extract_parasitics drops the router's patches from the database, so it comes after the writes
# above. The kit has one set of extraction rules; each corner reads the same file.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rc/rcx_patterns.rules
write_spef $out/6_final.spef
foreach corner $corner_names {
  read_spef -corner $corner $out/6_final.spef
}
# Constraints after the parasitics (setup ECO stage)
read_constraints
source flow/scan_timing.tcl
source flow/scan_en_top.tcl
source flow/summary.tcl

# Reports
report_stage_summary $out/reports/final_summary.txt
report_timing_summary $out/reports/final_timing.txt
sta::redirect_file_begin $out/reports/final_clock.txt
report_clock_skew -setup
report_clock_skew -hold
report_clock_latency -include_internal_latency
sta::redirect_file_end
