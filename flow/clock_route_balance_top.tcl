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
source flow/scan_en_top.tcl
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

# Each register's clock arrival, tap and leaf net, measured before any edit below
set registers [dict create]
foreach pin [top_clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  dict set registers [[$iterm getInst] getName] [list [get_property $pin arrival_max_rise] \
    [clock_tap_of $iterm] [[$iterm getNet] getName]]
}

set padded 0
set group_stages [dict create]
dict for {name mean} $means {
  set stages [expr {int(round(($target - $mean) / $route_stage_delay))}]
  puts [format "clock group %s: %.1f ps, %d stages" $name $mean $stages]
  if {$stages <= 0} continue
  dict set group_stages $name $stages
  set inst [$block findInst $name]
  if {[[$inst getMaster] getName] eq "acl_slice"} {
    route_delay_stages [$inst findITerm clk] $stages
  } else {
    route_delay_stages [$inst findITerm A] $stages
  }
  incr padded
}

# Port registers
# Sign-off holds the registers on port paths within 5% of the period (50 ps) of the mean clock
# arrival, at every corner. With the groups level, r18's routed top still had 163 of port 0's
# response input registers 50 to 60 ps late at the slow corner and a configuration register 87 ps
# early: the tree stage lines the leaves up on its estimates, at the 95th percentile. So each leaf
# net that clocks port registers is placed again against the mean of all the top's registers, with
# the group stages above counted in: an early leaf gets stages ahead of its driver, and a late one
# loses delay stages ahead of its driver, as far as the tree stage put any there.
set port_window 25.0
# Names as the database holds them, as in the register list above
proc port_registers {} {
  set untimed {clk pclk scan_en test_mode rst_n presetn}
  set found [dict create]
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $untimed || [string match scan_in* $name]} continue
    foreach cell [get_fanout -from $port -endpoints_only -only_cells -flat] {
      set inst [sta::sta_to_db_inst $cell]
      if {$inst ne "NULL"} {
        dict set found [$inst getName] 1
      }
    }
  }
  foreach port [all_outputs] {
    if {[string match scan_out* [get_full_name $port]]} continue
    foreach cell [get_fanin -to $port -startpoints_only -only_cells -flat] {
      set inst [sta::sta_to_db_inst $cell]
      if {$inst ne "NULL"} {
        dict set found [$inst getName] 1
      }
    }
  }
  return $found
}
# The delay stages directly ahead of a clock input, nearest first: each feeds only the next
proc stages_ahead {iterm} {
  set chain {}
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2} break
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "" || ![string match clock*stage_* [$driver getName]]} break
    lappend chain $driver
    set iterm [$driver findITerm A]
  }
  return $chain
}
proc remove_stage {stage} {
  set input_net [[$stage findITerm A] getNet]
  set output_net [[$stage findITerm Y] getNet]
  set loads [lmap iterm [$output_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  foreach iterm [$stage getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      $iterm disconnect
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input_net
  }
  odb::dbInst_destroy $stage
  odb::dbNet_destroy $output_net
}
set port_set [port_registers]
set predicted [dict create]
dict for {name entry} $registers {
  lassign $entry arrival tap leaf
  set stages [expr {[dict exists $group_stages $tap] ? [dict get $group_stages $tap] : 0}]
  dict set predicted $name [expr {$arrival + $stages * $route_stage_delay}]
}
set all_mean [expr {[tcl::mathop::+ {*}[dict values $predicted]] / [dict size $predicted]}]
set leaves [dict create]
dict for {name entry} $registers {
  if {[dict exists $port_set $name]} {
    dict lappend leaves [lindex $entry 2] [dict get $predicted $name]
  }
}
# The nearest clock input at or above a leaf's driver that has delay stages directly ahead of it,
# up through buffers and clock gates but not into the taps, whose stages the group balance set
proc stage_anchor {iterm} {
  for {set depth 0} {$depth < 20} {incr depth} {
    if {[llength [stages_ahead $iterm]]} {
      return $iterm
    }
    set driver ""
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "" || [string match clock_tap_* [$driver getName]]} {
      return ""
    }
    set cell [[$driver getMaster] getName]
    if {[string match ICG* $cell]} {
      set iterm [$driver findITerm CLK]
    } elseif {[string match BUF* $cell]} {
      set iterm [$driver findITerm A]
    } else {
      return ""
    }
  }
  return ""
}
set leaves_early 0
set leaves_late 0
set stages_added 0
set stages_removed 0
# Late leaves, by the input whose stages would move them: {anchor {leaf offset ...}}
set anchors [dict create]
set anchor_iterms [dict create]
dict for {leaf values} $leaves {
  set net [$block findNet $leaf]
  set driver ""
  set registers_only 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {![dict exists $registers [[$iterm getInst] getName]]} {
      set registers_only 0
    }
  }
  if {$driver eq "" || !$registers_only} continue
  set cell [[$driver getMaster] getName]
  if {[string match ICG* $cell]} {
    set input [$driver findITerm CLK]
  } elseif {[string match BUF* $cell]} {
    set input [$driver findITerm A]
  } else {
    continue
  }
  set offset [expr {[tcl::mathop::+ {*}$values] / [llength $values] - $all_mean}]
  if {$offset < -$port_window} {
    set stages [expr {int(round(-$offset / $route_stage_delay))}]
    route_delay_stages $input $stages
    incr leaves_early
    incr stages_added $stages
    puts [format "port leaf %s: %+.1f ps from the mean, %d stages added" $leaf $offset $stages]
    continue
  }
  set anchor [stage_anchor $input]
  if {$anchor eq ""} continue
  set key "[[$anchor getInst] getName]/[[$anchor getMTerm] getName]"
  dict set anchor_iterms $key $anchor
  dict lappend anchors $key $leaf $offset
}
# Stages come off an anchor only when every port leaf below it is late, and only as many as its
# least late leaf allows, so that no leaf below it turns early.
dict for {key entries} $anchors {
  set offsets [dict values $entries]
  set least [tcl::mathfunc::min {*}$offsets]
  if {$least <= $port_window} continue
  set chain [stages_ahead [dict get $anchor_iterms $key]]
  set stages [expr {min(int(round($least / $route_stage_delay)), [llength $chain])}]
  foreach stage [lrange $chain 0 [expr {$stages - 1}]] {
    remove_stage $stage
  }
  incr leaves_late [dict size $entries]
  incr stages_removed $stages
  puts [format "port leaves below %s: %d leaves %+.1f to %+.1f ps from the mean, %d of %d stages removed" \
    $key [dict size $entries] $least [tcl::mathfunc::max {*}$offsets] $stages [llength $chain]]
}
puts [format "port registers %d; mean %.1f ps; %d early leaves (%d stages added), %d late leaves (%d stages removed)" \
  [dict size $port_set] $all_mean $leaves_early $stages_added $leaves_late $stages_removed]

detailed_placement
check_placement -verbose
set handle [open $out/reports/clock_route_balance.txt w]
dict for {name mean} $means {
  puts $handle [format "%s: %.1f ps" $name $mean]
}
puts $handle [format "target %.1f ps, %d groups padded with %d BUFx12 stages" $target $padded $route_stage_count]
puts $handle [format "port registers: mean %.1f ps, %d early leaves given %d stages, %d late leaves relieved of %d stages" \
  $all_mean $leaves_early $stages_added $leaves_late $stages_removed]
close $handle

global_connect
write_db $out/5_0_clock_balance.odb
