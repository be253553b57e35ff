# Clock balance on global route parasitics
# The tree stage balances the taps and the slices with every clock wire estimated on M5. On the
# global route's parasitics of the tree of commit 79b0a34, the registers behind the north taps and
# the north slices' clock pins came 60 to 90 ps after the others, which the tree stage had level.
# We measure each tap's registers and each slice's clock pin again on the global route's parasitics
# and put BUFx12 stages ahead of the early taps and slice pins, up to the latest group.

source flow/common.tcl
set ::clock_tree_built 1
load_checkpoint 4_cts.odb
source flow/scan_timing.tcl
source flow/route_setup_top.tcl
route_top $out/reports/congestion_clock_balance.rpt

# A BUFx12 between two others on routed wires gave 24 ps at the slow corner, against the 21 ps
# that the tree stage assumes on estimated ones.
set route_stage_cell BUFx12_ASAP7_75t_L
set route_stage_delay 24.0
set route_stage_count 0

proc route_delay_stages {iterm stages} {
  global block dbu route_stage_cell route_stage_count
  set net [$iterm getNet]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set master [[ord::get_db] findMaster $route_stage_cell]
  $iterm disconnect
  for {set stage 0} {$stage < $stages} {incr stage} {
    set output [odb::dbNet_create $block clock_route_stage_net_$route_stage_count]
    $output setSigType CLOCK
    set inst [odb::dbInst_create $block $master clock_route_stage_$route_stage_count]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
    incr route_stage_count
    set net $output
  }
  $iterm connect $net
}

# The tap above a clock pin, found by walking up through buffers and clock gates
proc clock_tap_of {iterm} {
  global tap_of_net
  set net [$iterm getNet]
  set path {}
  set tap ""
  for {set depth 0} {$depth < 40} {incr depth} {
    set name [$net getName]
    if {[info exists tap_of_net($name)]} {
      set tap $tap_of_net($name)
      break
    }
    lappend path $name
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} break
    if {[string match clock_tap_* [$driver getName]]} {
      set tap [$driver getName]
      break
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  foreach name $path {
    set tap_of_net($name) $tap
  }
  return $tap
}

proc route_group_means {} {
  global slices slice_latency
  array unset ::tap_of_net
  set groups [dict create]
  foreach pin [top_clock_pins] {
    set tap [clock_tap_of [sta::sta_to_db_pin $pin]]
    if {$tap eq ""} continue
    dict lappend groups $tap [get_property $pin arrival_max_rise]
  }
  set means [dict create]
  dict for {tap values} $groups {
    dict set means $tap [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  foreach slice $slices {
    dict set means [$slice getName] [expr {[get_property [get_pins "[$slice getName]/clk"] arrival_max_rise] + $slice_latency}]
  }
  return $means
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slices [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq "acl_slice" ? $inst : [continue]} }]

# The slice's own insertion, as in the tree stage's balance
set library [open $slice_views/acl_slice_slow.lib]
set text [read $library]
close $library
set tree_paths {}
foreach kind {min_clock_tree_path max_clock_tree_path} {
  set pattern "timing_type : $kind;\\s*cell_rise\\(scalar\\) \\x7b\\s*values\\(\"(\[0-9.\]+)\"\\)"
  if {![regexp $pattern $text -> value]} {
    error "no $kind rise in the slice's slow view"
  }
  lappend tree_paths $value
}
set slice_latency [expr {([lindex $tree_paths 0] + [lindex $tree_paths 1]) / 2.0}]

proc top_clock_pins {} {
  return [lmap pin [all_registers -clock clk -clock_pins] {
    if {[[[$pin instance] cell] name] eq "acl_slice"} continue
    set pin
  }]
}

estimate_parasitics -global_routing
set means [route_group_means]
set target [tcl::mathfunc::max {*}[dict values $means]]

set padded 0
dict for {name mean} $means {
  set stages [expr {int(round(($target - $mean) / $route_stage_delay))}]
  puts [format "clock group %s: %.1f ps, %d stages" $name $mean $stages]
  if {$stages <= 0} continue
  set inst [$block findInst $name]
  if {[[$inst getMaster] getName] eq "acl_slice"} {
    route_delay_stages [$inst findITerm clk] $stages
  } else {
    route_delay_stages [$inst findITerm A] $stages
  }
  incr padded
}
detailed_placement
check_placement -verbose
set handle [open $out/reports/clock_route_balance.txt w]
dict for {name mean} $means {
  puts $handle [format "%s: %.1f ps" $name $mean]
}
puts $handle [format "target %.1f ps, %d groups padded with %d BUFx12 stages" $target $padded $route_stage_count]
close $handle

global_connect
write_db $out/5_0_clock_balance.odb
