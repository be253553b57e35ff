# The top's placement: the shared electrical repair and legalization, then setup repair on the
# placement estimates, before the scan stitch and the tree
# Without it the placed top read -165.2 ps at the slow corner (r17), and the tree stage's repair left
# -153.1 ps; a trial of this stage on r17's global placement read -104.5 ps (26 buffers, 205 cells
# sized up, 80 pin swaps, 3 clones). The worst paths then run from a slice's request ready register
# through its port's arbiter into the port's request address register, the same-cycle path that
# keeps the response-to-request latency at 5 cycles (specification, pipeline and latency).
source flow/detail_place.tcl
file rename -force $out/reports/place_timing.txt $out/reports/place_before_repair_timing.txt
# The repair stopped with EST-0104 unless the estimates were made again here.
estimate_parasitics -placement
set setup_margin 10
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
move_to_rows
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_timing_summary $out/reports/place_timing.txt
global_connect
write_db $out/3_place.odb
