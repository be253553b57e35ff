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
# A 2:1 die of 780 x 390 um. The slices fill it from the east edge with 10 um channels between the
# columns and a 12 um middle channel between the rows; what is left on the west is the strip for
# dispatch and merge, and the rows are split between the north strip (port registers, arbiters,
# crossbar) and the south strip (APB). At 700 x 350 um the north strip was 36.5 um, and the four
# port buses that cross it spilled over the north row (global route overflow 127,517 after five
# iterations). At 720 x 360 um with a 10 um middle channel, the tree's global route still
# overflowed in the north strip over the middle columns and where the middle channel meets the
# west strip. At 740 x 370 um (a north strip of 54.5 um) the global route left 49 of overflow, but
# the detailed route left 37,150 violations after two iterations, 89% of them in the north strip
# on M2 to M4, where the port buses run beside the crossbar's cells.
set width 780.0
set height 390.0
set channel 10.0
set middle_channel 12.0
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
set north_strip [expr {$core_top - $margin - $south_strip - 2 * $slice_height - $middle_channel}]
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
  set y [expr {$slice_y0 + ($index % 2 == 0 ? $slice_height + $middle_channel : 0)}]
  $inst setOrient R0
  $inst setLocation [expr {[um $x] / $track * $track}] [um $y]
  $inst setPlacementStatus FIRM
}

# Rows in the strips and the channels
# The placers treat ground without rows as full, so each row stops a halo short of the slices. The
# middle channel and the channels between the columns keep their rows for repair buffers and the
# south row's near stages.
set halo 1.0
set slice_x_low [tcl::mathfunc::min {*}[lmap inst $slices { [$inst getBBox] xMin }]]
set slice_y_low [tcl::mathfunc::min {*}[lmap inst $slices { [$inst getBBox] yMin }]]
set slice_y_high [tcl::mathfunc::max {*}[lmap inst $slices { [$inst getBBox] yMax }]]
set row_site [[lindex [$block getRows] 0] getSite]
set site_width [$row_site getWidth]
set apb_end [expr {$slice_x0 + $slice_width}]

# Free intervals of x at one row height: the core less every slice that the row meets, with its halo
proc free_spans {row_low row_high} {
  global block slices
  set core [$block getCoreArea]
  set spans [list [list [$core xMin] [$core xMax]]]
  foreach inst $slices {
    set box [$inst getBBox]
    if {[$box yMax] + [um $::halo] <= $row_low || [$box yMin] - [um $::halo] >= $row_high} continue
    set low [expr {[$box xMin] - [um $::halo]}]
    set high [expr {[$box xMax] + [um $::halo]}]
    set kept {}
    foreach span $spans {
      lassign $span span_low span_high
      if {$span_low < $low} {
        lappend kept [list $span_low [expr {min($span_high, $low)}]]
      }
      if {$span_high > $high} {
        lappend kept [list [expr {max($span_low, $high)}] $span_high]
      }
    }
    set spans $kept
  }
  return $spans
}

foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $slice_y_high + [um $halo]} continue
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  set spans [free_spans [$box yMin] [$box yMax]]
  set part 0
  foreach span $spans {
    lassign $span low high
    set first [expr {($low - [lindex $origin 0] + $site_width - 1) / $site_width}]
    set sites [expr {($high - [lindex $origin 0]) / $site_width - $first}]
    if {$sites < 10} continue
    odb::dbRow_create $block ${name}_$part $row_site [expr {[lindex $origin 0] + $first * $site_width}] \
      [lindex $origin 1] $orient HORIZONTAL $sites $site_width
    incr part
  }
}

# Channel blockages
# Soft blockages keep the global placer's logic out of the channels between the columns; repair
# buffers and the legalizer still use their rows. The middle channel stays open for the south row's
# near stages and the repeaters of the wires that drop onto its pins. With the middle channel
# blocked as well (tried twice), the request and crossbar logic of the south row was drawn away
# from its pins and placed timing fell by several hundred picoseconds.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $slice_y_high || [$box yMax] <= $slice_y_low || [$box xMin] < $slice_x_low} continue
  set blockage [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  $blockage setSoft
}

# North band
# The detailed route of r16 left nearly all its violations in the lowest 35 um of the north strip,
# where dense crossbar cells lay under the wires that run along the north row to its pins; equally
# dense cells higher in the strip routed clean. NORTH_BAND (um, 0 for none) gives a band above the
# north row from which a soft blockage keeps the placer's logic over the slice columns; the fixed
# registers below then stand above it. A 35 um band placed at -140.3 ps, against -67.1 ps without
# (r16); it has not been routed.
set north_band [expr {[info exists ::env(NORTH_BAND)] ? $::env(NORTH_BAND) : 0.0}]
set band_top [expr {$slice_y_high + [um $north_band]}]
if {$north_band > 0} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $slice_y_high || [$box yMax] > $band_top || [$box xMax] <= $slice_x_low} continue
    set blockage [odb::dbBlockage_create $block [expr {max([$box xMin], $slice_x_low)}] [$box yMin] \
      [$box xMax] [$box yMax]]
    $blockage setSoft
  }
}

# Taps
# The taps go in ahead of the fixed registers below, which step over them.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x 1 -halo_width_y 1
set tap_spans [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tap_cell} continue
  set box [$inst getBBox]
  dict lappend tap_spans [$box yMin] [list [$box xMin] [$box xMax]]
}

# First x at or after the given one where a cell of this width sits clear of the row's taps
proc clear_of_taps {row x width} {
  set y [[$row getBBox] yMin]
  if {![dict exists $::tap_spans $y]} {
    return $x
  }
  set gap $::site_width
  foreach span [lsort -integer -index 0 [dict get $::tap_spans $y]] {
    lassign $span low high
    if {$x + $width + $gap <= $low || $x >= $high + $gap} continue
    set x [expr {$high + $gap}]
  }
  return $x
}

# Pins
# Node fetch ports on the north edge above their slice columns; key, result, clock and core reset
# on the west; APB, its clock and reset, the scan enables and the top's own chains on the south,
# along the south strip's rows. The scan stage moves the ports of the top's three clk chains to the
# north edge beside the chains' ends, which are known only once the registers are placed.
# A slice's four chains have their ports on the north edge above its column, next to the fetch
# ports, since every slice pin faces north. From the south strip the chains of the far columns
# took more than a period to reach their ports.
for {set port 0} {$port < 4} {incr port} {
  set x [expr {$slice_x0 + $port * ($slice_width + $channel)}]
  set names [lmap pin [get_ports nf${port}_*] { get_full_name $pin }]
  set_io_pin_constraint -pin_names $names -region top:$x-[expr {$x + $slice_width}] -group -order
  set chains {}
  foreach pin [get_ports {scan_in* scan_out*}] {
    regexp {\[(\d+)\]$} [get_full_name $pin] -> chain
    if {$chain / 8 == $port} {
      lappend chains [get_full_name $pin]
    }
  }
  set_io_pin_constraint -pin_names $chains -region top:$x-[expr {$x + $slice_width}]
}
set west_names [lmap pin [get_ports {clk rst_n key_* result_*}] { get_full_name $pin }]
set_io_pin_constraint -pin_names $west_names -region left:*
set south_names [lmap pin [get_ports {pclk presetn apb_* scan_en test_mode}] { get_full_name $pin }]
foreach pin [get_ports {scan_in* scan_out*}] {
  regexp {\[(\d+)\]$} [get_full_name $pin] -> chain
  if {$chain >= 32} {
    lappend south_names [get_full_name $pin]
  }
}
set_io_pin_constraint -pin_names $south_names -region bottom:0-$apb_end
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks

# Arbiter anchors
# The arbiters of all four ports read every slice's landing register, and the placer pulled them all
# into one cluster in the middle of the north strip, so a request from a slice at either end crossed
# half the die to its own port's arbiter and back. A few registers of each port's arbiter are fixed
# above its column, with the ready and landing flags of the column's two slices. The south row's
# flags stood beside its pins in the middle channel at first, and its request then climbed to the
# arbiter and came back down to them in one cycle (-114.7 ps after the tree).
proc anchor_row {y} {
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box yMin] <= $y && [$box yMax] > $y && [$box xMin] < [um $::slice_x0]} {
      return $row
    }
  }
  error "floorplan: no row at y $y for the anchors"
}

proc anchor {names x row} {
  set box [$row getBBox]
  set x [expr {$x / $::site_width * $::site_width}]
  foreach name $names {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
      error "floorplan: no register $name to anchor"
    }
    set x [clear_of_taps $row $x [[$inst getMaster] getWidth]]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus FIRM
    set x [expr {$x + [[$inst getMaster] getWidth] + 4 * $::site_width}]
  }
}

# Names keep the escaped brackets of the netlist.
proc slice_flags {slice} {
  list "gen_port\\\[0\\\].u_request_arbiter.landed_valid\\\[$slice\\\]_reg" "slice_req_ready\\\[$slice\\\]_reg"
}

set north_anchor_row [anchor_row [expr {[um $core_top] - [um 10.0]}]]
set middle_anchor_row [anchor_row [expr {($slice_y_low + $slice_y_high) / 2}]]
for {set port 0} {$port < 4} {incr port} {
  set x [um [expr {$slice_x0 + $port * ($slice_width + $channel) + $slice_width / 2.0 - 10.0}]]
  set arbiter "gen_port\\\[$port\\\].u_request_arbiter"
  set names [list $arbiter.room_reg $arbiter.remote_valid_reg]
  for {set bit 0} {$bit < 3} {incr bit} {
    lappend names "$arbiter.source_after\\\[$bit\\\]_reg"
  }
  anchor [concat $names [slice_flags [expr {2 * $port}]] [slice_flags [expr {2 * $port + 1}]]] $x $north_anchor_row
}

# Reset copies of the columns
# Each column has its own copy of the synchronized core reset and its own core reset register, fixed
# with the arbiter anchors above it, since one register for the whole die reached the port registers
# of the far columns and the slices' reset pins in one cycle (-192 ps placed).
for {set column 0} {$column < 4} {incr column} {
  set x [um [expr {$slice_x0 + $column * ($slice_width + $channel) + $slice_width / 2.0 + 10.0}]]
  anchor [list "rst_copy_n\\\[$column\\\]_reg" "rst_core_register_n\\\[$column\\\]_reg"] $x $north_anchor_row
}

# Result near stages
# A slice's result credit flag and the near stage that it loads sit against its result pins (72 to
# 77 um from its west edge), in the north strip for the north row and in the middle channel for the
# south row. The landing registers in the west strip are a whole cycle away from them.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc rows_above {inst x count} {
  set top [expr {[[$inst getBBox] yMax] + [um $::halo]}]
  set found {}
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $top && [$box xMin] <= $x && [$box xMax] > $x} {
      lappend found [list [$box yMin] $row]
    }
  }
  return [lmap entry [lrange [lsort -integer -index 0 $found] 0 [expr {$count - 1}]] { lindex $entry 1 }]
}

proc fill_rows {names x rows width} {
  set next 0
  foreach row $rows {
    set box [$row getBBox]
    set left [expr {$x / $::site_width * $::site_width}]
    while {$next < [llength $names]} {
      set inst [$::block findInst [lindex $names $next]]
      if {$inst eq "NULL"} {
        error "floorplan: no register [lindex $names $next] to anchor"
      }
      set cell_width [[$inst getMaster] getWidth]
      set left [clear_of_taps $row $left $cell_width]
      if {$left + $cell_width > $x + $width} break
      $inst setOrient [$row getOrient]
      $inst setLocation $left [$box yMin]
      $inst setPlacementStatus FIRM
      set left [expr {$left + $cell_width + 4 * $::site_width}]
      incr next
    }
  }
  if {$next < [llength $names]} {
    error "floorplan: room for $next of [llength $names] registers at x [expr {double($x) / $::dbu}]"
  }
}

proc every_other {rows} {
  set kept {}
  foreach {row skipped} $rows {
    lappend kept $row
  }
  return $kept
}

foreach inst $slices {
  set index [slice_index $inst]
  set pattern "^u_result_merge\\.gen_landing\\\\?\\\[$index\\\\?\\\]\\.carried_(valid|data(\\\\?\\\[\\d+\\\\?\\\])?)_reg\$"
  set names [list "slice_result_ready\\\[$index\\\]_reg"]
  foreach candidate [$block getInsts] {
    if {[regexp $pattern [$candidate getName]]} {
      lappend names [$candidate getName]
    }
  }
  if {[llength $names] < 30} {
    error "floorplan: only [llength $names] near-stage registers of slice $index"
  }
  set data [lsearch -inline -regexp $names {carried_data}]
  set gate [driver_of [[[$block findInst $data] findITerm CLK] getNet]]
  if {$gate ne "NULL" && [string match ICG* [[$gate getMaster] getName]]} {
    lappend names [$gate getName]
  }
  set x [expr {[[$inst getBBox] xMin] + [um 62.0]}]
  fill_rows $names $x [rows_above $inst $x 4] [um 24.0]
}

# South row feeds
# The south row's key bus and configuration copies reach it through the south strip and climb over
# the slice on M7 to its pins, and its crossbar output registers stand in the north strip above
# them, so that the middle channel carries little more than the result and credit wires. In the
# middle channel, the key, configuration and crossbar wires of four slices had overflowed it
# (36,995 after five iterations of global route, most of it there). Each key bit of a south slice
# gets a repeater under its pin. The repeaters stay sizable, since repair stops on a held load pin
# (RSZ-3006), so each gets room to grow.
proc south_rows {x} {
  set found {}
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $::slice_y_low - [um $::halo] && [$box xMin] <= $x && [$box xMax] > $x} {
      lappend found [list [$box yMin] $row]
    }
  }
  return [lmap entry [lsort -integer -decreasing -index 0 $found] { lindex $entry 1 }]
}

# The register that drives a net, with the inverter behind its QN and its clock gate
proc register_cells {net} {
  set cells {}
  set cell [driver_of $net]
  if {$cell ne "NULL" && [string match INV* [[$cell getMaster] getName]]} {
    lappend cells $cell
    set cell [driver_of [[$cell findITerm A] getNet]]
  }
  if {$cell eq "NULL" || ![string match {*DF*} [[$cell getMaster] getName]]} {
    error "floorplan: net [$net getName] is not driven by a register"
  }
  lappend cells $cell
  set gate [driver_of [[$cell findITerm CLK] getNet]]
  if {$gate ne "NULL" && [string match ICG* [[$gate getMaster] getName]]} {
    lappend cells $gate
  }
  return $cells
}

# Registers that drive a slice's input pins alone, in the order of their pins from west to east
proc pin_drivers {inst pattern} {
  set found {}
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || ![regexp $pattern $name]} continue
    if {[llength [$net getITerms]] != 2} continue
    set x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]
    foreach cell [register_cells $net] {
      lappend found [list $x [$cell getName]]
    }
  }
  set names {}
  foreach entry [lsort -integer -index 0 $found] {
    if {[lindex $entry 1] ni $names} {
      lappend names [lindex $entry 1]
    }
  }
  return $names
}

set repeater_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
foreach inst $slices {
  set index [slice_index $inst]
  if {$index % 2 == 0} continue
  set west [[$inst getBBox] xMin]

  # Key repeaters
  set key_pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [regexp {^key_(data|root|set)} [[$iterm getMTerm] getName]]} {
      lappend key_pins [list [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}] $iterm]
    }
  }
  if {[llength $key_pins] != 161} {
    error "floorplan: [llength $key_pins] key pins found on [$inst getName]"
  }
  set names {}
  foreach entry [lsort -integer -index 0 $key_pins] {
    set iterm [lindex $entry 1]
    set net [$iterm getNet]
    set repeater [odb::dbInst_create $block $repeater_master "south_key_repeater_${index}_[llength $names]"]
    set feed [odb::dbNet_create $block "south_key_feed_${index}_[llength $names]"]
    $iterm disconnect
    $iterm connect $feed
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $feed
    lappend names [$repeater getName]
  }
  set rows [south_rows [expr {$west + [um 40.0]}]]
  fill_rows $names [expr {$west + [um 10.0]}] [lrange $rows 0 3] [um 55.0]

  # Configuration copies
  set names [pin_drivers $inst {^(cfg_|bank_limit)}]
  if {[llength $names] < 80} {
    error "floorplan: only [llength $names] configuration registers and gates found for [$inst getName]"
  }
  fill_rows $names [expr {$west + [um 40.0]}] [lrange $rows 4 end] [um 60.0]

  # Crossbar output registers
  set names [pin_drivers $inst {^rsp_(valid|slot|data|last|error)}]
  if {[llength $names] < 265} {
    error "floorplan: only [llength $names] crossbar output registers found for [$inst getName]"
  }
  foreach other $slices {
    if {[slice_index $other] == $index - 1} {
      set north $other
    }
  }
  set rows {}
  foreach row [rows_above $north [expr {$west + [um 110.0]}] 250] {
    if {[[$row getBBox] yMin] >= $band_top} {
      lappend rows $row
    }
  }
  fill_rows $names [expr {$west + [um 88.0]}] [every_other [lrange $rows 0 59]] [um 70.0]
}

# South row key and configuration row registers
# The key register's south-row copy and the configuration bus's south-row stage, with their clock
# gates, stand together in the south strip beside the first column. Left to the placer, they spread
# along the strip between their four loads, and the gated clock branch that reaches them all came
# 570 ps after the mean of the tree.
set south_feeds {}
# The repeaters go in the order of their names (sorting the database's handles instead gave an
# order that changed from run to run).
foreach name [lsort [lmap inst [$block getInsts] {
  if {![string match south_key_repeater_* [$inst getName]]} continue
  $inst getName
}]] {
  lappend south_feeds [[[$block findInst $name] findITerm A] getNet]
}
foreach inst $slices {
  if {[slice_index $inst] % 2 == 0} continue
  foreach name [pin_drivers $inst {^cfg_(action|addr|index|data)}] {
    set cell [$block findInst $name]
    if {[string match *DF* [[$cell getMaster] getName]]} {
      lappend south_feeds [[$cell findITerm D] getNet]
    }
  }
}
set names {}
foreach net $south_feeds {
  foreach cell [register_cells $net] {
    if {[$cell getPlacementStatus] eq "FIRM"} continue
    if {[$cell getName] ni $names} {
      lappend names [$cell getName]
    }
  }
}
if {[llength $names] < 240} {
  error "floorplan: only [llength $names] south-row key and configuration row registers found"
}
set column_west [expr {[um $slice_x0] + [um 105.0]}]
fill_rows $names $column_west [south_rows $column_west] [um 52.0]

# Key dispatch anchors
# The target register drives every slice's key_valid and the same cycle's credit counts, and the
# placer spread the target, count and round-robin registers towards their slices, so the loop from
# the target through the counts back to the target crossed the die (-173 ps placed; -398 ps with
# only the target fixed). All of the dispatch's own registers are fixed in the west strip, row by
# row from the middle channel up, so the loop stays within a few microns.
# The result merge's pop reads every slice's landing flag and moves the order FIFO's pointers in
# the same cycle, so those registers join them (-271 ps placed with the flags by their slices).
# The landing data registers join them too: the placer drew them towards the near stages that
# load them, and the merge multiplexer behind them then crossed the die. They fill every other row,
# since packed row by row they left too few tracks for their own wires (global route overflow of
# 2,784 in one 40 um square).
set names {}
set patterns {
  {^u_key_dispatch\.[a-z_]+(\\?\[\d+\\?\])?_reg$}
  {^u_key_dispatch\.u_order_fifo\.(read_pointer|write_pointer|stored)(\\?\[\d+\\?\])?_reg$}
  {^u_result_merge\.(landed|merge_valid|room|returned)(\\?\[\d+\\?\])?_reg$}
  {^u_result_merge\.gen_landing\\?\[\d+\\?\]\.landing_data(\\?\[\d+\\?\])?_reg$}
  {^rst_(copy|core_register)_n\\?\[4\\?\]_reg$}
  {^order_head_(select|valid)(\\?\[\d+\\?\])?_reg$}
}
foreach inst [$block getInsts] {
  foreach pattern $patterns {
    if {[regexp $pattern [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
}
if {[llength $names] < 150} {
  error "floorplan: only [llength $names] key dispatch and merge registers found to anchor"
}
set west_rows [lmap entry [lsort -integer -index 0 [lmap row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] >= [um $slice_x0] || [$box yMin] < [[$middle_anchor_row getBBox] yMin]} continue
  list [$box yMin] $row
}]] { lindex $entry 1 }]
set next 0
foreach row [every_other $west_rows] {
  set box [$row getBBox]
  set x [expr {[$box xMin] + 2 * $site_width}]
  set limit [expr {min([$box xMax], [um $slice_x0]) - 2 * $site_width}]
  while {$next < [llength $names]} {
    set inst [$block findInst [lindex $names $next]]
    set cell_width [[$inst getMaster] getWidth]
    set x [clear_of_taps $row $x $cell_width]
    if {$x + $cell_width > $limit} break
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus FIRM
    set x [expr {$x + $cell_width + 2 * $site_width}]
    incr next
  }
  if {$next == [llength $names]} break
}
if {$next < [llength $names]} {
  error "floorplan: the west strip had room for $next of [llength $names] key dispatch and merge registers"
}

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
# The M7 pitch is a sixteenth of the column pitch, with a strap pair down the middle of each channel
# between the columns, so that the short rows there reach the grid. STRIP_PAIR_STEP 1 lays a pair
# every pitch over the whole die. With 2 (r21's trial) the strips and channels get a pair every other
# pitch, and so half the via stacks from M2 that gathered the router's violations (83% of them within
# 1 um of a pair after r21's fourth iteration), while the slices keep every pitch in a grid of their
# own, below. Each rail's feeds then stand twice as far apart: by the estimate in r21's record, about
# three times the local drop in the strips' densest bins, not yet measured by sign-off.
set strip_step $::env(STRIP_PAIR_STEP)
if {$strip_step ni {1 2}} {
  error "floorplan: STRIP_PAIR_STEP is $strip_step, not 1 or 2"
}
set columns [lsort -real -unique [lmap inst $slices { expr {double([[$inst getBBox] xMin]) / $dbu} }]]
set channel_centers [lmap left [lrange $columns 0 end-1] right [lrange $columns 1 end] {
  expr {($left + $slice_width + $right) / 2.0}
}]
set m7_pitch [expr {([lindex $channel_centers end] - [lindex $channel_centers 0]) / (16.0 * ([llength $channel_centers] - 1))}]
set m7_pitch [expr {round($m7_pitch * 1000.0) / 1000.0}]
set m7_offset [expr {fmod([lindex $channel_centers 0] - 0.672 - $margin, $strip_step * $m7_pitch)}]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch [expr {$strip_step * $m7_pitch}] \
  -offset $m7_offset
# M8 and M9 carry nothing but the supply, so their straps are as wide and as close as the deck's
# wide-metal spacing lets them be at a pair pitch that divides the 40 um bump pitch: 1.5 um straps
# 1.0 um apart, a pair every 5 um. With 1.6 um straps every 20 um the drop was 3.72% on VDD and 6.18%
# on VSS (r18), nearly all of it spreading out from the bumps on these two layers; this grid, laid
# again on r18's layout, gave 1.49% and 1.81% against the 2% limit.
add_pdn_stripe -grid core -layer M8 -width 1.5 -spacing 1.0 -pitch 5.0 -offset 1.25
add_pdn_stripe -grid core -layer M9 -width 1.5 -spacing 1.0 -pitch 5.0 -offset 1.25
add_pdn_connect -grid core -layers {M1 M2}
# Each M2 rail meets each M7 strap in a stack of vias through M3 to M6. Left to itself, pdngen fills
# the strap's whole width at every rail: 15 cuts on V2, pads about 0.52 um wide on M3 to M6 every
# 0.27 um, and 34 nm between V6 cuts. Along every strap pair that made a wall about 1.3 um wide,
# which took some 37 M3 and 28 M5 tracks and, with its short pads' end-of-line rules, a third of
# M4 and M6 across it; 89% of the violations left after r16's seventh route iteration lay within
# 2 um of a strap pair. Two cuts a level at the deck's V6 pitch carry a rail's current (a few uA)
# and leave the tracks free.
add_pdn_connect -grid core -layers {M2 M7} -max_columns 2 -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}
# Over each slice the M7 pairs stand at the full pitch and on the core grid's phase, VSS west of
# VDD as in the core grid, so that each strap over a slice runs on in line with the core grid's
# straps (every other one of them with TOP_STRIP_PAIR_STEP 2) and the drop onto the slice's M6
# straps keeps every pitch. pdngen centres a grid's first strap (VSS) on its offset, from the core
# area's edge for the core grid and from the macro's west edge for a macro grid (read on the
# floorplan database), so each column of slices gets a grid of its own: the columns stand 16
# pitches plus 8 nm apart. The core grid's straps are cut a halo short of a macro grid; in the
# channel between the rows a 1 um halo left the rails of the channel's first and last rows with no
# stack over a slice's width (62.7 mV, r22) and stranded V7 cuts at the straps' ends, so the halo
# is kept at the slices' sides only. The checks after pdngen hold every slice to its pairs. With
# TOP_STRIP_PAIR_STEP 1 the core grid's straps run over the slices.
set core_phase [expr {$margin + fmod([lindex $channel_centers 0] - 0.672 - $margin, $m7_pitch)}]
set slice_offsets [dict create]
if {$strip_step == 2} {
  set grid 0
  foreach column $columns {
    set names {}
    foreach inst $slices {
      if {abs(double([[$inst getBBox] xMin]) / $dbu - $column) < 0.001} {
        # pdngen matches -instances as regular expressions on the database's names
        lappend names ^[regsub -all {[][\\.^$*+?(){}|]} [$inst getName] {\\&}]$
      }
    }
    set offset [expr {fmod($core_phase - $column, $m7_pitch)}]
    if {$offset < 0} {
      set offset [expr {$offset + $m7_pitch}]
    }
    set offset [expr {round($offset * 1000.0) / 1000.0}]
    dict set slice_offsets [format %.3f $column] $offset
    define_pdn_grid -name slices_$grid -voltage_domains CORE -macro -instances $names -halo {1 0 1 0}
    add_pdn_stripe -grid slices_$grid -layer M7 -width 0.544 -spacing 0.256 -pitch $m7_pitch \
      -offset $offset -starts_with GROUND
    add_pdn_connect -grid slices_$grid -layers {M6 M7} -cut_pitch {0.078 0.078}
    add_pdn_connect -grid slices_$grid -layers {M7 M8}
    incr grid
  }
} else {
  define_pdn_grid -name slices -voltage_domains CORE -macro -cells acl_slice -halo {1 1 1 1}
  add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.078 0.078}
}
pdngen

# With every other pair in the strips, each slice carries its pairs of M7 straps at the full pitch,
# on the core grid's phase: its VDD straps from 0.528 um plus its column's offset, as many as fit,
# each with its VSS strap 0.8 um west of it.
if {$strip_step == 2} {
  # The core grid's first VDD strap in the west strip gives its phase.
  set core_vdd {}
  foreach wire [[$block findNet VDD] getSWires] {
    foreach shape [$wire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M7"} continue
      set x [expr {double([$shape xMin]) / $dbu}]
      if {$x < $slice_x0 - 2.0 && ($core_vdd eq "" || $x < $core_vdd)} {
        set core_vdd $x
      }
    }
  }
  if {$core_vdd eq ""} {
    error "floorplan: no M7 VDD strap in the west strip"
  }
  foreach inst $slices {
    set box [$inst getBBox]
    set west [expr {double([$box xMin]) / $dbu}]
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach net {VDD VSS} {
      set found {}
      foreach wire [[$block findNet $net] getSWires] {
        foreach shape [$wire getWires] {
          if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M7"} continue
          if {[$shape yMin] > $middle || [$shape yMax] < $middle} continue
          set x [expr {double([$shape xMin]) / $dbu - $west}]
          if {$x >= 0 && $x < $slice_width} {
            lappend found $x
          }
        }
      }
      set m7($net) [lsort -real $found]
    }
    set straps $m7(VDD)
    # VSS stands 0.8 um west of each VDD strap, as in the core grid.
    if {[llength $m7(VSS)] != [llength $straps]} {
      error "floorplan: [$inst getName] has [llength $m7(VSS)] M7 VSS straps and [llength $straps] VDD straps"
    }
    foreach vss $m7(VSS) vdd $straps {
      if {abs($vdd - $vss - 0.8) > 0.002} {
        error "floorplan: [$inst getName] has an M7 VSS strap at $vss um from its west edge beside VDD at $vdd um"
      }
    }
    set first [expr {[dict get $slice_offsets [format %.3f $west]] + 0.528}]
    set count [expr {int(($slice_width - $first - 0.544) / $m7_pitch) + 1}]
    if {[llength $straps] != $count || abs([lindex $straps 0] - $first) > 0.002} {
      error "floorplan: [$inst getName] has M7 VDD straps at [join $straps {, }] um from its west edge, not $count from $first um at $m7_pitch um"
    }
    foreach left [lrange $straps 0 end-1] right [lrange $straps 1 end] {
      if {abs($right - $left - $m7_pitch) > 0.002} {
        error "floorplan: [$inst getName] has M7 VDD straps $left and $right um from its west edge"
      }
    }
    set phase [expr {fmod($west + [lindex $straps 0] - $core_vdd, $m7_pitch)}]
    if {$phase > 0.002 && $phase < $m7_pitch - 0.002} {
      error "floorplan: [$inst getName] has its M7 straps $phase um off the core grid's phase"
    }
  }
}

# Every V6 and V7 cut of the supply stands inside one M7 shape of its net, and every V7 cut inside
# one M8 shape too. With the halo above and below the slices, pdngen had cut the channel's M7
# straps short of the M8 straps at the north row's edge and left 28 VSS via arrays reaching 7 nm
# past them (deck rule V7.AUX.1, r22).
foreach net_name {VDD VSS} {
  set shapes [dict create M7 {} M8 {}]
  set cuts {}
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach shape [$wire getWires] {
      if {[$shape isVia]} {
        set via [$shape getBlockVia]
        if {$via eq "NULL"} {
          set via [$shape getTechVia]
        }
        if {[string match via6_7* [$via getName]] || [string match via7_8* [$via getName]]} {
          lappend cuts [list [$via getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      } elseif {[[$shape getTechLayer] getName] in {M7 M8}} {
        dict lappend shapes [[$shape getTechLayer] getName] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  foreach cut $cuts {
    lassign $cut name x0 y0 x1 y1
    set layers [expr {[string match via7_8* $name] ? {M7 M8} : {M7}}]
    foreach layer $layers {
      set inside 0
      foreach box [dict get $shapes $layer] {
        lassign $box a0 b0 a1 b1
        if {$a0 <= $x0 && $b0 <= $y0 && $a1 >= $x1 && $b1 >= $y1} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        error [format "floorplan: a %s via of %s at (%.3f, %.3f) um reaches past the %s straps" $name $net_name \
          [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] $layer]
      }
    }
  }
}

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
