# Detailed route of the top
# The stage runs with the thread count of its command line, which common.tcl would reset. The router
# repeats its result exactly only at the same count.
set route_threads [ord::thread_count]
source flow/common.tcl
set_thread_count $route_threads
set ::clock_tree_built 1
load_checkpoint 5_1_global_route.odb

# Signals on M2 to M7, as load_checkpoint sets them; M8 and M9 carry only the supply. The router
# writes its violations after every iteration, so that a long run can be read while it goes on.
detailed_route -output_drc $out/reports/route_drc.rpt -drc_report_iter_step 1 \
  -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
check_antennas -report_file $out/reports/route_antennas.txt

write_db $out/5_route.odb
