# Scan chains of the top's own registers, stitched by location, with port buffers for the test pins
source flow/common.tcl
load_checkpoint 3_place.odb
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster [lindex $buffer_cell 0]]
lassign [lrange $buffer_cell 1 2] buffer_input buffer_output

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Order within a chain: bands of columns, south to north in one band and back in the next
proc serpentine {flops band_width} {
  set keyed {}
  foreach flop $flops {
    lassign [center $flop] x y
    set band [expr {$x / $band_width}]
    lappend keyed [list $band [expr {$band % 2 ? -$y : $y}] $flop]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# Buffer beside a test pin; the placer legalizes it below.
proc pin_buffer {name bterm input_net output_net} {
  global block buffer_master buffer_input buffer_output
  set buffer [odb::dbInst_create $block $buffer_master $name]
  [$buffer findITerm $buffer_input] connect $input_net
  [$buffer findITerm $buffer_output] connect $output_net
  set pin [$bterm getBBox]
  set step [expr {10 * [$buffer_master getHeight]}]
  if {[$pin yMin] > [[$block getDieArea] yMax] / 2} {
    $buffer setLocation [$pin xMin] [expr {[$pin yMin] - $step}]
  } else {
    $buffer setLocation [$pin xMin] [expr {[$pin yMax] + $step}]
  }
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Chains
# The slices own scan ports 0 to 31, so the top's four chains take ports 32 to 35. The pclk registers
# form the last chain on their own, so no chain crosses between the clocks; the clk registers are
# split by x into three chains of equal length.
set first_port 32
set chain_count 4
set pclk_flops [lmap inst [all_registers -clock pclk -cells] { get_full_name $inst }]
set clk_flops {}
set apb_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $scan_flop_cell} continue
  if {[string map {\\ {}} [$inst getName]] in [string map {\\ {}} $pclk_flops]} {
    lappend apb_flops $inst
  } else {
    lappend clk_flops [list {*}[center $inst] $inst]
  }
}
set clk_flops [lsort -integer -index 0 $clk_flops]
set band_width [expr {10 * [$buffer_master getHeight]}]

# A clk chain takes the registers of its third below the middle of the north row first, west to
# east, and then those above it, east to west. It climbs over the north row once and ends on the
# north edge beside its ports. Bands over the whole height had crossed the row about 80 times a
# chain, and the chain ends had been up to 800 um from their ports.
set slices [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq "acl_slice" ? $inst : [continue]} }]
set north_row_low [tcl::mathfunc::max {*}[lmap inst $slices { [$inst getBBox] yMin }]]
set north_row_high [tcl::mathfunc::max {*}[lmap inst $slices { [$inst getBBox] yMax }]]
set split [expr {($north_row_low + $north_row_high) / 2}]
set chains {}
for {set chain 0} {$chain < 3} {incr chain} {
  set first [expr {$chain * [llength $clk_flops] / 3}]
  set last [expr {($chain + 1) * [llength $clk_flops] / 3 - 1}]
  set low {}
  set high {}
  foreach entry [lrange $clk_flops $first $last] {
    lassign $entry x y flop
    if {$y < $split} {
      lappend low $flop
    } else {
      lappend high $flop
    }
  }
  lappend chains [concat [serpentine $low $band_width] [lreverse [serpentine $high $band_width]]]
}
lappend chains [serpentine $apb_flops $band_width]

# Ports of the clk chains
# Each chain's two ports go on the north edge in the gap between columns, or the west strip, nearest
# its last register. No fetch or slice scan port stands in those gaps.
set slice_boxes [lsort -integer -index 0 [lsort -unique [lmap inst $slices {
  list [[$inst getBBox] xMin] [[$inst getBBox] xMax]
}]]]
set gaps [list [expr {([[$block getCoreArea] xMin] + [lindex $slice_boxes 0 0]) / 2}]]
foreach left [lrange $slice_boxes 0 end-1] right [lrange $slice_boxes 1 end] {
  lappend gaps [expr {([lindex $left 1] + [lindex $right 0]) / 2}]
}
set reference [[lindex [[$block findBTerm "scan_in\[0\]"] getBPins] 0] getBoxes]
set pin_width [expr {double([[lindex $reference 0] xMax] - [[lindex $reference 0] xMin]) / $dbu}]
set pin_height [expr {double([[lindex $reference 0] yMax] - [[lindex $reference 0] yMin]) / $dbu}]
set die_top [expr {double([[$block getDieArea] yMax]) / $dbu}]
for {set chain 0} {$chain < 3} {incr chain} {
  lassign [center [lindex $chains $chain end]] end_x
  set nearest [lindex [lsort -real -index 1 [lmap gap $gaps { list $gap [expr {abs($gap - $end_x)}] }]] 0 0]
  set x [expr {double($nearest) / $dbu + 2.0 * ($chain - 1)}]
  set port [expr {$first_port + $chain}]
  place_pin -pin_name "scan_in\[$port\]" -layer $pin_layer_vertical -location [list [expr {$x - 0.48}] $die_top] \
    -pin_size [list $pin_width $pin_height] -force_to_die_boundary
  place_pin -pin_name "scan_out\[$port\]" -layer $pin_layer_vertical -location [list [expr {$x + 0.48}] $die_top] \
    -pin_size [list $pin_width $pin_height] -force_to_die_boundary
}

# No chain ends on a synchronizer, whose first stage would take the shift data from another clock's
# crossing: the last such flop trades places with the nearest ordinary one before it.
set chains [lmap chain $chains {
  set end [expr {[llength $chain] - 1}]
  set swap $end
  while {$swap > 0 && [string match *sync* [[lindex $chain $swap] getName]]} {
    incr swap -1
  }
  if {$swap != $end} {
    set last [lindex $chain $end]
    lset chain $end [lindex $chain $swap]
    lset chain $swap $last
  }
  set chain
}]

# Stitching
# SDFHx1 has only QN, so each link inverts: flop k holds the scan-in bit inverted when k is odd.
set tie_net [$block findNet scan_tie_low]
set old_out_nets {}
set report [open $out/reports/scan_chains.txt w]
puts $report "# chain position instance inverted (the flop holds the scan-in bit inverted; scan_out is the last flop's QN)"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [expr {$first_port + $chain}]
  set scan_in [$block findBTerm "scan_in\[$port\]"]
  set scan_out [$block findBTerm "scan_out\[$port\]"]
  set in_net [$scan_in getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$port\]"]
    $scan_in connect $in_net
  }
  set previous [odb::dbNet_create $block scan_in_buffered_$port]
  pin_buffer scan_in_buffer_$port $scan_in $in_net $previous

  set position 0
  foreach flop [lindex $chains $chain] {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    puts $report "$port $position [string map {\\ {}} [$flop getName]] [expr {$position % 2 ? "yes" : "no"}]"
    set output [$flop findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block scan_link_[incr link_count]]
      $output connect $previous
    }
    incr position
  }

  # The RTL ties scan_out low; the chain end takes its place.
  lappend old_out_nets [$scan_out getNet]
  $scan_out disconnect
  set out_net [odb::dbNet_create $block scan_out_buffered_$port]
  $scan_out connect $out_net
  pin_buffer scan_out_buffer_$port $scan_out $previous $out_net
}
close $report

# Ties left without loads
foreach net [lsort -unique [concat $old_out_nets [list $tie_net]]] {
  if {$net eq "NULL"} continue
  set iterms [$net getITerms]
  if {[llength [$net getBTerms]] || [llength $iterms] != 1} continue
  odb::dbInst_destroy [[lindex $iterms 0] getInst]
  odb::dbNet_destroy $net
}
odb::dbIntProperty_create $block scan_chains $chain_count

# Scan enable and test mode
# Case analysis in the SDC hid both from buffer_ports and repair_design. Once freed, scan_en gets a
# buffer tree for the top's flops and clock gates from repair_design.
# The slices' pins get a chain of their own: a port buffer, then a repeater per column in the channel
# between the rows, 5 um west of the column's east edge, where both slices of the column have their
# scan_en pins on their north edges. Each repeater drives the next and its column's two pins. On the
# shared net, repair_design had strung 46 repeaters in a row, each with 30 to 57 loads, for slew
# alone: 4.33 ns from the port to slice 6 (r23). On a net of only the slices' pins it lays none,
# since their views give those pins no slew limit: 6.4 ns of slew at slice 6 on placement estimates.
source flow/scan_timing.tcl
source flow/scan_en_top.tcl
set repeater_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
proc slice_repeater {name input_net output_net x y} {
  global block repeater_master
  set buffer [odb::dbInst_create $block $repeater_master $name]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
set scan_en_pin [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
set previous [odb::dbNet_create $block scan_en_slices]
slice_repeater scan_en_slice_buffer [[$block findBTerm scan_en] getNet] $previous \
  [$scan_en_pin xMin] [expr {[$scan_en_pin yMax] + 10 * [$repeater_master getHeight]}]
set row_tops [lsort -integer -unique [lmap inst $slices { [$inst getBBox] yMax }]]
set row_bottoms [lsort -integer -unique [lmap inst $slices { [$inst getBBox] yMin }]]
set channel_y [expr {([lindex $row_tops 0] + [lindex $row_bottoms end]) / 2}]
set column 0
foreach edge [lsort -integer -unique [lmap inst $slices { [$inst getBBox] xMax }]] {
  set net [odb::dbNet_create $block scan_en_slices_$column]
  slice_repeater scan_en_slice_repeater_$column $previous $net [expr {$edge - 5 * $dbu}] $channel_y
  foreach slice $slices {
    if {[[$slice getBBox] xMax] != $edge} continue
    set iterm [$slice findITerm scan_en]
    $iterm disconnect
    $iterm connect $net
  }
  set previous $net
  incr column
}
foreach port {scan_en test_mode} {
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  set loads [lmap iterm [$port_net getITerms] {
    expr {[[$iterm getInst] getName] eq "scan_en_slice_buffer" ? [continue] : $iterm}
  }]
  set buffered [odb::dbNet_create $block ${port}_buffered]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  pin_buffer ${port}_buffer $bterm $port_net $buffered
}

# test_mode and the reset controls below it are constant under case analysis, which repair_design
# skips. Left so, they crossed the die on one BUFx2 and had 6.9 ns of slew at global route, so the
# case is lifted for every repair (flow/scan_timing.tcl).
estimate_parasitics -placement
repair_design_test_controls
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Reports
set handle [open $out/reports/scan_summary.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length 0.0
  foreach flop [lindex $chains $chain] {
    lassign [center $flop] x y
    if {[info exists previous_x]} {
      set length [expr {$length + (abs($x - $previous_x) + abs($y - $previous_y)) / double($dbu)}]
    }
    lassign [list $x $y] previous_x previous_y
  }
  unset previous_x previous_y
  puts $handle [format "chain %d (port %d): %d flops, %.0f um between neighbours" $chain \
    [expr {$first_port + $chain}] [llength [lindex $chains $chain]] $length]
}
close $handle
set_case_analysis 0 [get_ports scan_en]
report_timing_summary $out/reports/scan_timing.txt

global_connect
write_db $out/3_scan.odb
