# Flat timing of the top with its eight slices in OpenSTA, one mode and one corner a session
source flow/config.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
proc setting {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}
set top_netlist [setting TOP_NETLIST build/acl_top/6_final.v]
set top_spef [setting TOP_SPEF build/acl_top/6_final.spef]
set slice_netlist [setting SLICE_NETLIST build/acl_slice/6_final.v]
set slice_spef [setting SLICE_SPEF build/acl_slice/6_final.spef]
set sdc [setting SDC ""]
if {$sdc eq ""} {
  set sdc constraints/acl_top.$mode.sdc
}
set out [setting OUT build/own/flat_timing]
file mkdir $out
set report_file $out/${mode}_$corner.txt
sta::set_thread_count 1

foreach file [list $top_netlist $top_spef $slice_netlist $slice_spef $sdc] {
  if {![file exists $file] || [file size $file] == 0} {
    puts "flat timing $mode $corner: FAIL $file is missing"
    exit 1
  }
}

# Cells, both thresholds, and the SRAMs' typical views
foreach vt {LVT SLVT} {
  foreach lib [cell_libs $vt $corner] {
    read_liberty $lib
  }
}
foreach lib $macro_libs {
  read_liberty $lib
}

# Netlists and parasitics
# The slice's SPEF names its nets from the slice's top, so each copy reads it under its instance.
read_verilog $slice_netlist
read_verilog $top_netlist
link_design acl_top
read_spef $top_spef
set slices [get_cells -filter "ref_name == acl_slice" *]
if {[llength $slices] != 8} {
  puts "flat timing $mode $corner: FAIL [llength $slices] slices in the top netlist, expected 8"
  exit 1
}
foreach slice $slices {
  read_spef -path [get_full_name $slice] $slice_spef
}

# Constraints
# The top's SDC, then the SRAM derate from the slice's SDC, which the top's does not carry because
# the top alone sees no SRAM.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]

# Reports
set setup [worst_slack -max]
set hold [worst_slack -min]
set setup_tns [total_negative_slack -max]
set hold_tns [total_negative_slack -min]
sta::redirect_file_begin $report_file
puts "flat timing, mode $mode, corner $corner"
puts "top $top_netlist $top_spef $sdc"
puts "slices $slice_netlist $slice_spef ([llength $slices] copies)"
report_parasitic_annotation
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance input_pin} -digits 1
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance input_pin} -digits 1
sta::redirect_file_end

# Unannotated nets
# A driver with no load (the clock tree's dummy loads) needs no parasitics, so only loaded nets count.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set listing [sta::redirect_string_end]
if {![regexp {Found \d+ unannotated drivers} $listing]} {
  puts "flat timing $mode $corner: FAIL no parasitic annotation report"
  exit 1
}
set unannotated 0
foreach line [split $listing \n] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  if {[string first / $name] >= 0} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } else {
    set net [get_nets -quiet $name]
  }
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    incr unannotated
  }
}

# Scan inputs in functional mode
# The functional SDC takes setup paths from scan_in[*] out on the grounds that scan_en at 0
# deselects every SI input. OpenSTA keeps the SI checks whatever the enable, so with that exception
# removed, every path from a scan input must end on an SI pin whose flop has SE held at 0.
set scan_paths 0
set scan_live 0
if {$mode eq "func"} {
  unset_path_exceptions -setup -from [get_ports scan_in[*]]
  foreach path_end [find_timing_paths -from [get_ports scan_in[*]] -path_delay max -group_path_count 10000 -endpoint_path_count 1] {
    incr scan_paths
    set name [get_full_name [$path_end pin]]
    set enable [get_pins -quiet [regsub {/SI$} $name /SE]]
    if {![string match */SI $name] || $enable eq "" || [sta::pin_sim_logic_value $enable] ne "0"} {
      incr scan_live
      puts "scan input reaches $name with no enable held at 0"
    }
  }
}

set passed [expr {$setup >= 0 && $hold >= 0 && $unannotated == 0 && $scan_live == 0}]
puts [format "flat timing %s %s: %s setup %.1f ps (TNS %.1f ps), hold %.1f ps (TNS %.1f ps), %d loaded nets without parasitics, %d of %d setup paths from scan inputs live" \
  $mode $corner [expr {$passed ? "PASS" : "FAIL"}] $setup $setup_tns $hold $hold_tns $unannotated $scan_live $scan_paths]
exit [expr {$passed ? 0 : 1}]
