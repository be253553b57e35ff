# Top floorplan: eight slices in two rows, the north, west and south strips, pins, taps, power grid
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
# A 2:1 die of 700 x 350 um. The slices fill it from the east edge with 10 um channels; what is left
# on the west is the strip for dispatch and merge, and the rows are split between the north strip
# (port registers, arbiters, crossbar) and the south strip (APB).
set width 700.0
set height 350.0
set channel 10.0
set south_strip 20.0
set slices [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "acl_slice"} continue
  set inst
}]
set slice_master [[lindex $slices 0] getMaster]
set slice_width [expr {double([$slice_master getWidth]) / $dbu}]
set slice_height [expr {double([$slice_master getHeight]) / $dbu}]

# The core margin keeps the edge rails and their vias inside the die, as in the slice.
set margin 2.16
set core_right [expr {$width - $margin}]
set core_top [expr {$height - $margin}]
set west_strip [expr {$core_right - 4 * $slice_width - 3 * $channel - $margin}]
set north_strip [expr {$core_top - $margin - $south_strip - 2 * $slice_height - $channel}]
if {$west_strip < 14.0 || $north_strip < 14.0} {
  error "floorplan: the slices leave a west strip of $west_strip um and a north strip of $north_strip um"
}
initialize_floorplan -site $site -die_area [list 0 0 $width $height] -core_area [list $margin $margin $core_right $core_top]
source $kit_dir/rc/make_tracks.tcl

# Slices
# Slices 2p and 2p+1 answer to fabric port p by default, so they share column p under that port's
# pins: the even one in the north row, the odd one in the south row. All are R0.
proc slice_index {inst} {
  regexp {gen_slice\\?\[(\d+)\\?\]} [$inst getName] -> index
  return $index
}
# Each slice sits on the M5 track grid, so its north-edge pins stay on track.
set track [[[ord::get_db_tech] findLayer M5] getPitch]
set slice_x0 [expr {$margin + $west_strip}]
set slice_y0 [expr {$margin + $south_strip}]
foreach inst $slices {
  set index [slice_index $inst]
  set x [expr {$slice_x0 + ($index / 2) * ($slice_width + $channel)}]
  set y [expr {$slice_y0 + ($index % 2 == 0 ? $slice_height + $channel : 0)}]
  $inst setOrient R0
  $inst setLocation [expr {[um $x] / $track * $track}] [um $y]
  $inst setPlacementStatus FIRM
}

# Rows only in the strips
# The channels and the space over the slices carry wires only: the south row's pins face the middle
# channel and are reached on M7 from the north strip. The placers treat ground without rows as full,
# so beside the slices each row stops at the west strip, a halo short of them.
# The south strip keeps rows only under the first column, beside the APB pins. Along its whole length
# it drew the logic of the south row, whose pins lie as far from it as from the north strip, and
# the placer split those cones between the two strips, 300 um apart.
set halo 1.0
set slice_x_low [tcl::mathfunc::min {*}[lmap inst $slices { [$inst getBBox] xMin }]]
set slice_y_low [tcl::mathfunc::min {*}[lmap inst $slices { [$inst getBBox] yMin }]]
set slice_y_high [tcl::mathfunc::max {*}[lmap inst $slices { [$inst getBBox] yMax }]]
set row_site [[lindex [$block getRows] 0] getSite]
set site_width [$row_site getWidth]
set west_sites [expr {($slice_x_low - [um $halo] - [um $margin]) / $site_width}]
set apb_end [expr {$slice_x0 + $slice_width}]
set south_sites [expr {([um $apb_end] - [um $margin]) / $site_width}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $slice_y_high + [um $halo]} continue
  set sites [expr {[$box yMax] <= $slice_y_low - [um $halo] ? $south_sites : $west_sites}]
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $row_site {*}$origin $orient HORIZONTAL $sites $site_width
}

# Pins
# Node fetch ports on the north edge above their slice columns; key, result, clock and core reset
# on the west; APB, its clock and reset, and the test ports on the south, along the south strip's rows.
for {set port 0} {$port < 4} {incr port} {
  set x [expr {$slice_x0 + $port * ($slice_width + $channel)}]
  set names [lmap pin [get_ports nf${port}_*] { get_full_name $pin }]
  set_io_pin_constraint -pin_names $names -region top:$x-[expr {$x + $slice_width}] -group -order
}
set west_names [lmap pin [get_ports {clk rst_n key_* result_*}] { get_full_name $pin }]
set_io_pin_constraint -pin_names $west_names -region left:*
set south_names [lmap pin [get_ports {pclk presetn apb_* scan_* test_mode}] { get_full_name $pin }]
set_io_pin_constraint -pin_names $south_names -region bottom:0-$apb_end
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x 1 -halo_width_y 1

# Power grid
# Rails on M1 and M2 in the strips, tied up to M7 straps that run over the whole die; M8 and M9 carry
# the supply from the bumps. Over each slice the M7 straps drop onto its M6 straps. Via cut pitches
# above M6 follow the deck's spacing, which pdngen's default arrays break.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.8 -pitch 20.0 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.8 -pitch 20.0 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}
define_pdn_grid -name slices -voltage_domains CORE -macro -cells acl_slice -halo {1 1 1 1}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.078 0.078}
pdngen

routing_layers
write_db $out/2_floorplan.odb

# Report
set handle [open $out/reports/floorplan.txt w]
puts $handle [format "die %.3f x %.3f um; west strip %.1f um, north strip %.1f um, south strip %.1f x %.1f um, channels %.1f um" \
  $width $height $west_strip $north_strip $south_strip $apb_end $channel]
foreach inst $slices {
  set box [$inst getBBox]
  puts $handle [format "%-20s %-3s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
close $handle
