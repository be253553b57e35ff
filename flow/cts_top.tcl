# Clock tree of the top, then setup and hold repair at both corners
source flow/common.tcl
load_checkpoint 3_scan.odb
set_dont_use $dont_use_cells
source flow/scan_timing.tcl
source flow/scan_en_top.tcl

# Clock wires
# The platform's 51 ohm/um for clock wires is a mix of the lower layers; the tree routes on
# M4 to M6, whose middle layer M5 has 19 ohm/um, so the estimates use M5.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Tree
# The trunk is our own; the tree builder grows the local trees below its taps and under every clock
# gate, and the leaf balance then lines them up with each other and with the slices.
source flow/clock_trunk_top.tcl
detailed_placement
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [join $tree_nets " "] -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} -sink_clustering_enable
detailed_placement
source flow/clock_balance_top.tcl

# Port budgets follow the tree
# The SDC measures the mean clock arrival once the tree is marked as built, so we read it again.
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
source flow/scan_timing.tcl
source flow/scan_en_top.tcl
estimate_parasitics -placement
report_timing_summary $out/reports/cts_before_repair_timing.txt

# Repair
# The tree is final here, so its buffers are left alone: setup repair had cloned a tap buffer
# onto a far leaf, 324 ps of wire from it. The hold margin covers the difference between these
# estimates and extracted wires.
set_dont_touch [get_cells {clock_* clkbuf_* clkload*}]
set setup_margin 10
set hold_margin 15
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
# Should hold repair run out of buffers (RSZ-0060), the stage goes on and the summary below gives
# the hold slack that is left.
# The scan chains' shift paths need several thousand hold buffers, more than the default cap.
if {[catch {repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_buffer_percent 40} message]} {
  puts "hold repair stopped: $message"
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# global_connect skips cells marked dont_touch, so the tree's buffers are released again.
unset_dont_touch [get_cells {clock_* clkbuf_* clkload*}]

# Reports
source flow/summary.tcl
report_stage_summary $out/reports/cts_summary.txt
set handle [open $out/reports/cts_summary.txt a]
foreach corner $corner_names {
  puts $handle [format "%s: insertion delay %.1f ps (mean at the registers)" $corner [mean_clock_arrival clk $corner]]
}

# SRAM clock pins against the mean of the registers, by the SDC helper's own latency measure
dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
  if {[[[$pin instance] cell] name] ni $macro_names} continue
  set offsets [lmap corner $corner_names {
    format "%s %+.1f ps" $corner [expr {[sta::time_sta_ui [dict get $corners $corner]] - [mean_clock_arrival clk $corner]}]
  }]
  puts $handle "[get_full_name $pin]: [join $offsets {, }] from the mean"
}
close $handle
sta::redirect_file_begin $out/reports/cts_clock.txt
report_clock_skew -setup
report_clock_skew -hold
report_clock_latency -include_internal_latency
report_cts
report_design_area
sta::redirect_file_end
report_timing_summary $out/reports/cts_timing.txt

global_connect
write_db $out/4_cts.odb
