# Clock trunk of the top
# The stock tree builder put the clock gates and the slices' clock pins on one macro tree and
# balanced it against the free registers with long chains of delay buffers, which left 634 ps of
# skew. The top's registers lie in the north strip and the middle channel, and each slice's clock
# pin sits on one of them at its column's centre, so we build an H-tree by hand from the middle
# column channel to eight nodes, one beside each slice's clock pin. A node clocks its slice
# and drives the tap from which the tree builder grows the tree of the registers around it.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc to_dbu {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

proc master {name} {
  return [[ord::get_db] findMaster $name]
}

proc add_buffer {name cell x y input output} {
  global block
  set inst [odb::dbInst_create $block [master $cell] $name]
  $inst setLocation [to_dbu $x] [to_dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

proc add_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

# Sinks of a clock port
# Placement repair has buffered the long wires from the clock ports. Those buffers are removed and
# every sink they fed is taken back to the port's net.
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    if {[string match BUF* $cell] || [string match INV* $cell]} {
      if {[string match INV* $cell]} {
        error "inverter [$inst getName] on clock net [$net getName]"
      }
      set output [[$inst findITerm Y] getNet]
      lappend sinks {*}[clock_sinks $output]
      $iterm disconnect
      [$inst findITerm Y] disconnect
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

foreach port {clk pclk} {
  set net [[$block findBTerm $port] getNet]
  foreach iterm [clock_sinks $net] {
    $iterm disconnect
    $iterm connect $net
  }
  $net setSigType CLOCK
}

# Nodes
# One node in the strip above each slice's clock pin; the slices stand in two rows of four columns.
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "acl_slice"} {
    lappend slices $inst
  }
}
set nodes {}
foreach slice $slices {
  set pin [[$slice findITerm clk] getBBox]
  set x [expr {double([$pin xMin] + [$pin xMax]) / 2 / $dbu}]
  set y [expr {double([[$slice getBBox] yMax]) / $dbu + 3.0}]
  dict set nodes [$slice getName] [list $x $y]
}
set columns [lsort -real -unique [lmap {name point} $nodes { lindex $point 0 }]]
set rows [lsort -real -unique [lmap {name point} $nodes { lindex $point 1 }]]
if {[llength $columns] != 4 || [llength $rows] != 2} {
  error "expected slices in 4 columns and 2 rows, found [llength $columns] and [llength $rows]"
}

# Channel centres between the columns
set edges [lsort -real -unique [lmap slice $slices { expr {double([[$slice getBBox] xMin]) / $dbu} }]]
set widths [lmap slice $slices { expr {double([[$slice getBBox] getDX]) / $dbu} }]
set slice_width [lindex $widths 0]
set channels {}
for {set column 1} {$column < 4} {incr column} {
  set right_of_previous [expr {[lindex $edges [expr {$column - 1}]] + $slice_width}]
  lappend channels [expr {($right_of_previous + [lindex $edges $column]) / 2}]
}

# Trunk
# BUFx16f repeaters stand at most about 100 um apart. The root takes the port's net into the
# west strip; the feed runs along the north strip to the middle column channel and down it to the
# centre of the H.
set trunk_cell BUFx16f_ASAP7_75t_L
set repeat_um 100.0
set buffer_count 0

proc wire_run {from points cell} {
  global buffer_count repeat_um
  set net $from
  set previous [lindex $points 0]
  foreach point [lrange $points 1 end] {
    lassign $previous x0 y0
    lassign $point x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set steps [expr {max(1, int(ceil($length / $repeat_um)))}]
    for {set step 1} {$step <= $steps} {incr step} {
      set fraction [expr {double($step) / $steps}]
      set x [expr {$x0 + ($x1 - $x0) * $fraction}]
      set y [expr {$y0 + ($y1 - $y0) * $fraction}]
      set output [add_net clock_trunk_net_$buffer_count]
      add_buffer clock_trunk_$buffer_count $cell $x $y $net $output
      incr buffer_count
      set net $output
    }
    set previous $point
  }
  return $net
}

set port_net [[$block findBTerm clk] getNet]
set port_box [[$block findBTerm clk] getBBox]
set port_y [expr {double([$port_box yMin]) / $dbu}]
lassign $rows middle_y north_y
set centre_x [lindex $channels 1]
set centre_y [expr {($middle_y + $north_y) / 2}]

set sinks [$port_net getITerms]
foreach iterm $sinks {
  $iterm disconnect
}
set root_net [add_net clock_root_net]
add_buffer clock_root BUFx24_ASAP7_75t_L 2.0 $port_y $port_net $root_net
set centre_net [wire_run $root_net [list [list 2.0 $north_y] [list $centre_x $north_y] [list $centre_x $centre_y]] $trunk_cell]

# H-tree: centre, the two strips, the outer channels, the eight nodes
set node_nets {}
foreach row_y [list $north_y $middle_y] {
  set strip_net [wire_run $centre_net [list [list $centre_x $centre_y] [list $centre_x $row_y]] $trunk_cell]
  foreach half {0 1} {
    set channel_x [lindex $channels [expr {2 * $half}]]
    set half_net [wire_run $strip_net [list [list $centre_x $row_y] [list $channel_x $row_y]] $trunk_cell]
    foreach column [list [expr {2 * $half}] [expr {2 * $half + 1}]] {
      set node_x [lindex $columns $column]
      dict set node_nets [list $column $row_y] [wire_run $half_net [list [list $channel_x $row_y] [list $node_x $row_y]] $trunk_cell]
    }
  }
}

# Slices and taps
# Each node drives its slice's clock pin and the tap from which the tree builder grows the local
# tree. The slice's own tree is longer than the local trees, so the delay that lines its registers
# up with the top's is added on the slice's branch once the local trees exist.
set taps {}
foreach slice $slices {
  lassign [dict get $nodes [$slice getName]] x y
  set column [lsearch -real $columns $x]
  set node_net [dict get $node_nets [list $column $y]]
  [$slice findITerm clk] connect $node_net
  set tap_net [add_net clock_tap_net_${column}_[expr {int($y)}]]
  add_buffer clock_tap_${column}_[expr {int($y)}] BUFx12_ASAP7_75t_L $x [expr {$y + 1.0}] $node_net $tap_net
  lappend taps [list $x $y $tap_net]
}

# South strip taps
# The south row's key repeaters and configuration registers stand in the south strip, 140 um below
# the nearest node, and the tree builder could reach them only with long wires over the slices:
# their gated branches came 570 ps after the mean. A run from the centre down the middle column
# channel feeds one more tap under each column.
set core_low [expr {double([[$block getCoreArea] yMin]) / $dbu}]
set slice_low [tcl::mathfunc::min {*}[lmap slice $slices { expr {double([[$slice getBBox] yMin]) / $dbu} }]]
set south_y [expr {($core_low + $slice_low) / 2}]
set south_net [wire_run $centre_net [list [list $centre_x $centre_y] [list $centre_x $south_y]] $trunk_cell]
foreach half {0 1} {
  set channel_x [lindex $channels [expr {2 * $half}]]
  set half_net [wire_run $south_net [list [list $centre_x $south_y] [list $channel_x $south_y]] $trunk_cell]
  foreach column [list [expr {2 * $half}] [expr {2 * $half + 1}]] {
    set x [lindex $columns $column]
    set node_net [wire_run $half_net [list [list $channel_x $south_y] [list $x $south_y]] $trunk_cell]
    set tap_net [add_net clock_tap_net_${column}_[expr {int($south_y)}]]
    add_buffer clock_tap_${column}_[expr {int($south_y)}] BUFx12_ASAP7_75t_L $x [expr {$south_y + 1.0}] $node_net $tap_net
    lappend taps [list $x $south_y $tap_net]
  }
}

# Every other sink of clk goes to the nearest tap.
foreach iterm $sinks {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "acl_slice"} continue
  lassign [$inst getLocation] sink_x sink_y
  set sink_x [expr {double($sink_x) / $dbu}]
  set sink_y [expr {double($sink_y) / $dbu}]
  set best {}
  set best_distance Inf
  foreach tap $taps {
    lassign $tap x y net
    set distance [expr {abs($x - $sink_x) + abs($y - $sink_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }
  $iterm connect $best
}

# Nets for the tree builder: the taps, pclk and every clock gate's output
set tree_nets [lmap tap $taps { [lindex $tap 2] getName }]
lappend tree_nets [[[$block findBTerm pclk] getNet] getName]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
puts "clock trunk: $buffer_count repeaters, [llength $taps] taps, [llength $tree_nets] nets for the tree builder"
