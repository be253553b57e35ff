# Slice floorplan: outline, root and bitmap macros, north-edge pins, taps, power grid, M6 band
source flow/common.tcl

read_lefs
read_libs
read_verilog $out/1_synth.v
link_design $level
source flow/scan_replace.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {int(round($value * $::dbu))}] }

# Outline
# The core holds macros and cells (after scan) at 53% utilization, in the plan's 152:132 shape.
set utilization 0.53
set aspect [expr {132.0 / 152.0}]
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($macro_area + $cell_area) / $utilization}]
set site_width 0.054
set row_height 0.270
set width [expr {ceil(sqrt($core_area / $aspect) / $site_width) * $site_width}]
set height [expr {ceil($core_area / $width / $row_height) * $row_height}]

# The margin keeps the edge rails and their vias inside the die. Eight rows are also a whole number
# of M4 tracks, so the macros' M4 pins stay on track.
set margin [expr {8 * $row_height}]
set core_x0 $margin
set core_y0 $margin
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
  -core_area [list $core_x0 $core_y0 [expr {$core_x0 + $width}] [expr {$core_y0 + $height}]]
source $kit_dir/rc/make_tracks.tcl

# Root macros
# Macro m holds boundaries 2m and 2m+1, and pair m/2 compares them in its channel. Each pair faces
# its pins inward (MY on the west, R0 on the east) across the channel; the two rows of two pairs
# sit flush with the south-west corner, so no short tapless rows are left beside them.
# The gap between the pairs takes the child count and the address add.
set pair_channel 10.0
set pair_gap 10.0

# The macros' M4 obstruction covers their whole outline and counts as wide metal (0.072 um spacing),
# while their lowest pin lies 0.048 um above the bottom edge. Abutting rows would break the rule at
# every pin next to the row below, so the rows stand eight cell rows apart. That gap is a whole
# number of M4 tracks, so the upper row's pins stay on track, and the halos leave no row in it.
set row_gap [expr {8 * $row_height}]
set root_macros [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  set inst
}]

# The database keeps the netlist's escapes, so the index may stand as store\[3\].
proc macro_index {inst} {
  regexp {store\\?\[(\d+)\\?\]} [$inst getName] -> index
  return $index
}
set root_macros [lsort -command {apply {{a b} { expr {[macro_index $a] - [macro_index $b]} }}} $root_macros]
set macro_width [expr {double([[[lindex $root_macros 0] getMaster] getWidth]) / $dbu}]
set macro_height [expr {double([[[lindex $root_macros 0] getMaster] getHeight]) / $dbu}]
set pair_pitch [expr {2 * $macro_width + $pair_channel + $pair_gap}]
foreach inst $root_macros {
  set index [macro_index $inst]
  set pair [expr {$index / 2}]
  set x [expr {$core_x0 + ($pair % 2) * $pair_pitch}]
  set y [expr {$core_y0 + ($pair / 2) * ($macro_height + $row_gap)}]
  if {$index % 2 == 0} {
    $inst setOrient MY
  } else {
    set x [expr {$x + $macro_width + $pair_channel}]
    $inst setOrient R0
  }
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus FIRM
}
set root_width [expr {2 * $pair_pitch - $pair_gap}]
set root_height [expr {2 * $macro_height + $row_gap}]

# Bitmap macro, south-east corner, pins to the west
set bitmap [lindex [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
  set inst
}] 0]
set bitmap_width [expr {double([[$bitmap getMaster] getWidth]) / $dbu}]
$bitmap setOrient R0
$bitmap setLocation [um [expr {$core_x0 + $width - $bitmap_width}]] [um $core_y0]
$bitmap setPlacementStatus FIRM
if {$width - $bitmap_width < $root_width + 14.0} {
  error "floorplan: $width um leaves no room between the root macros and the bitmap macro"
}

# Macro keep-outs
# A 1 um ring keeps cells off the pin edges; the taps, the grid and the placer use the same ring.
set halo 1.0
foreach inst [concat $root_macros [list $bitmap]] {
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {max([um $core_x0], [$box xMin] - [um $halo])}] [expr {max([um $core_y0], [$box yMin] - [um $halo])}] \
    [expr {min([um [expr {$core_x0 + $width}]], [$box xMax] + [um $halo])}] \
    [expr {min([um [expr {$core_y0 + $height}]], [$box yMax] + [um $halo])}]
}

# Pins, all on the north edge, by interface from west to east
set pin_groups {
  key {key_valid key_data[*] key_set key_root[*] key_credit context_credit slot_credit}
  config {cfg_valid cfg_action cfg_addr[*] cfg_index[*] cfg_data[*] cfg_ack bank_limit[*]}
  result {result_valid result_ready result_hit result_rule[*] result_action[*] result_error result_tag[*] result_set}
  clock {clk rst_n}
  request {req_valid req_ready req_addr[*] req_slot[*]}
  response {rsp_valid rsp_slot[*] rsp_data[*] rsp_last rsp_error rsp_dropped rsp_fault}
  test {scan_en test_mode scan_in[*] scan_out[*]}
}
set pin_count 0
dict for {group patterns} $pin_groups {
  set ports [lmap port [get_ports $patterns] { get_full_name $port }]
  dict set group_ports $group $ports
  incr pin_count [llength $ports]
}
if {$pin_count != [llength [get_ports *]]} {
  error "floorplan: [expr {[llength [get_ports *]] - $pin_count}] ports belong to no pin group"
}
set edge_margin 2.0
set start [expr {$core_x0 + $edge_margin}]
dict for {group ports} $group_ports {
  set span [expr {($width - 2 * $edge_margin) * [llength $ports] / $pin_count}]
  set_io_pin_constraint -pin_names $ports -region top:$start-[expr {$start + $span}] -group -order
  set start [expr {$start + $span}]
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo -halo_width_y $halo

# Power grid
# M1 and M2 rails, M5 and M6 straps at the platform's widths; the M6 straps are the slice's supply
# pins, which the top joins from M7. The root macros' M4 supply bars take vias from the M5 straps.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_names -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid macros -layers {M4 M5}
pdngen

# M5 strips along the root macros' side edges
# The router runs M5 over the macros and, next to their edges, dropped vias to M4 on or just
# beside the M4 obstruction, where no via can keep the wide-metal spacing: at the pins, and where a
# wire crossed the gap between the rows. M5 is therefore blocked from 1 um inside each side edge to
# 0.1 um outside it, which leaves the pins planar access on M4. The strips stop at the supply straps
# that cross them.
set m5 [[ord::get_db_tech] findLayer M5]
set m5_straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getTechLayer] eq $m5} {
        lappend m5_straps [list [$wire xMin] [$wire xMax]]
      }
    }
  }
}
set m5_straps [lsort -integer -index 0 -unique $m5_straps]
foreach inst $root_macros {
  set box [$inst getBBox]
  set edges [list [list [expr {[$box xMin] - [um 0.1]}] [expr {[$box xMin] + [um 1.0]}]] \
    [list [expr {[$box xMax] - [um 1.0]}] [expr {[$box xMax] + [um 0.1]}]]]
  foreach edge $edges {
    lassign $edge low high
    foreach strap $m5_straps {
      lassign $strap strap_low strap_high
      if {$strap_high <= $low || $strap_low >= $high} continue
      if {$strap_low > $low} {
        odb::dbObstruction_create $block $m5 $low [$box yMin] $strap_low [$box yMax]
      }
      set low [expr {max($low, $strap_high)}]
    }
    if {$high > $low} {
      odb::dbObstruction_create $block $m5 $low [$box yMin] $high [$box yMax]
    }
  }
}
set m5_strips [llength [lmap obstruction [$block getObstructions] {
  if {[[$obstruction getBBox] getTechLayer] ne $m5} continue
  set obstruction
}]]

# M6 band for the top's wires
# About 42% of the slice height over the macro rows carries no slice signal on M6, so that more
# than a third of the slice's M6 tracks stay free in the abstract. The band is blocked on M6
# between the supply straps, which keep their pitch across it. Its edges stay in the database for
# the abstract.
set band_height [expr {0.42 * $height}]
set band_low [um [expr {$core_y0 + $root_height / 2 - $band_height / 2}]]
set band_high [um [expr {$core_y0 + $root_height / 2 + $band_height / 2}]]
odb::dbIntProperty_create $block m6_band_low $band_low
odb::dbIntProperty_create $block m6_band_high $band_high
set m6 [[ord::get_db_tech] findLayer M6]
foreach gap [strap_gaps M6] {
  lassign $gap low high
  set low [expr {max($low, $band_low)}]
  set high [expr {min($high, $band_high)}]
  if {$high > $low} {
    odb::dbObstruction_create $block $m6 0 $low [um [expr {$width + 2 * $margin}]] $high
  }
}

routing_layers
write_db $out/2_floorplan.odb
write_verilog $out/2_floorplan.v

# Report
set handle [open $out/reports/floorplan.txt w]
puts $handle [format "core %.3f x %.3f um, %.0f um2" $width $height [expr {$width * $height}]]
puts $handle [format "macros %.0f um2, cells after scan %.0f um2, utilization %.1f%%" \
  $macro_area $cell_area [expr {100.0 * ($macro_area + $cell_area) / ($width * $height)}]]
puts $handle [format "M6 band y %.2f to %.2f um (%.0f%% of the height)" \
  [expr {double($band_low) / $dbu}] [expr {double($band_high) / $dbu}] [expr {100.0 * ($band_high - $band_low) / $dbu / $height}]]
puts $handle "M5 strips along the root macros' side edges: $m5_strips"
foreach inst [concat $root_macros [list $bitmap]] {
  set box [$inst getBBox]
  puts $handle [format "%-28s %-3s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
close $handle
