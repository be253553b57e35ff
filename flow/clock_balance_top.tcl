# Leaf balance of the top's tree
# Given a list of nets, the tree builder grows each gated branch on its own and balances none of
# them against the free registers beside it, so gated registers came out up to 150 ps after free
# ones. Each leaf net whose registers are early gets BUFx12 stages ahead of its driver, up to a
# common target, and each slice's branch gets the stages that put its registers (its clock pin plus
# the mean of its views' shortest and longest clock tree paths) on the same target.

set stage_cell BUFx12_ASAP7_75t_L
set stage_count 0

proc delay_stages {iterm stages} {
  global stage_cell stage_count dbu
  set net [$iterm getNet]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  $iterm disconnect
  for {set stage 0} {$stage < $stages} {incr stage} {
    set output [add_net clock_stage_net_$stage_count]
    add_buffer clock_stage_$stage_count $stage_cell [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $net $output
    incr stage_count
    set net $output
  }
  $iterm connect $net
}

proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc percentile {values fraction} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
}

# Nets at the ends of a gate's local tree: the gated clock itself, or the outputs of the buffers below it
proc gate_leaves {net} {
  if {$net eq "NULL"} {
    return {}
  }
  set below {}
  set direct 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set cell [[[$iterm getInst] getMaster] getName]
    if {![string match BUF* $cell]} {
      set direct 1
      continue
    }
    foreach term [[$iterm getInst] getITerms] {
      if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [llength [[$term getNet] getITerms]] > 1} {
        lappend below [$term getNet]
      }
    }
  }
  if {![llength $below]} {
    return [list [$net getName]]
  }
  set leaves {}
  if {$direct} {
    lappend leaves [$net getName]
  }
  foreach child $below {
    lappend leaves {*}[gate_leaves $child]
  }
  return $leaves
}

proc top_clock_pins {} {
  return [lmap pin [all_registers -clock clk -clock_pins] {
    if {[[[$pin instance] cell] name] eq "acl_slice"} continue
    set pin
  }]
}

# Stage delay
# A BUFx12 that drives one more BUFx12 close by, at the slow corner
set stage_delay 21.0

# Leaf nets
# Only nets that reach registers alone are padded, and never a tap itself, so a stage moves
# exactly the registers behind it.
for {set round 0} {$round < 2} {incr round} {
  estimate_parasitics -placement
  set groups [dict create]
  set all {}
  foreach pin [top_clock_pins] {
    set value [arrival $pin]
    lappend all $value
    dict lappend groups [[sta::sta_to_db_net [get_nets -of_objects $pin]] getName] $value
  }
  if {$round == 0} {
    set target [percentile $all 0.95]
  }
  set plans [dict create]
  dict for {name values} $groups {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set driver {}
    set registers_only 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        continue
      }
      set load [$iterm getInst]
      set cell [[$load getMaster] getName]
      if {[string match ICG* $cell] || $cell eq "acl_slice"} {
        set registers_only 0
      } elseif {[string match *BUF* $cell] || [string match *INV* $cell]} {
        # The tree builder's dummy loads drive nothing.
        set output [[lindex [lmap term [$load getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }] 0] getNet]
        if {$output ne "NULL" && [llength [$output getITerms]] > 1} {
          set registers_only 0
        }
      }
    }
    if {$driver eq "" || !$registers_only} continue
    set driver_inst [$driver getInst]
    if {[string match clock_tap_* [$driver_inst getName]]} continue
    set driver_cell [[$driver_inst getMaster] getName]
    if {[string match ICG* $driver_cell]} {
      set input [$driver_inst findITerm CLK]
    } elseif {[string match BUF* $driver_cell]} {
      set input [$driver_inst findITerm A]
    } else {
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set stages [expr {int(round(($target - $mean) / $stage_delay))}]
    if {$stages > 0} {
      dict set plans $name [list $input $stages]
    }
  }

  # Gated branches
  # A clock gate's enable is timed at its own clock pin. With the stages below a gate's local tree,
  # the gate saw the clock up to 300 ps before its registers, and enables from input ports and
  # from across the die missed setup by that much. The stages that every leaf under a gate needs
  # therefore go ahead of the gate.
  set gated 0
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set leaves [gate_leaves [[$gate findITerm GCLK] getNet]]
    if {![llength $leaves]} continue
    set common {}
    foreach leaf $leaves {
      if {![dict exists $plans $leaf]} {
        set common 0
        break
      }
      lappend common [lindex [dict get $plans $leaf] 1]
    }
    set common [tcl::mathfunc::min {*}$common]
    if {$common <= 0} continue
    delay_stages [$gate findITerm CLK] $common
    foreach leaf $leaves {
      lassign [dict get $plans $leaf] input stages
      if {[$input getInst] eq $gate} {
        dict unset plans $leaf
      } else {
        dict set plans $leaf [list $input [expr {$stages - $common}]]
      }
    }
    incr gated
  }

  set padded 0
  dict for {name plan} $plans {
    lassign $plan input stages
    if {$stages > 0} {
      delay_stages $input $stages
      incr padded
    }
  }
  puts [format "leaf balance round %d: target %.1f ps, %d gates and %d leaf nets padded" $round $target $gated $padded]
  detailed_placement
}

# Slices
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

estimate_parasitics -placement
set top_mean [expr {[tcl::mathop::+ {*}[lmap pin [top_clock_pins] { arrival $pin }]] / [llength [top_clock_pins]]}]
set added [dict create]
for {set round 0} {$round < 3} {incr round} {
  set changed 0
  foreach slice $slices {
    set pin [get_pins "[$slice getName]/clk"]
    set stages [expr {int(round(($top_mean - $slice_latency - [arrival $pin]) / $stage_delay))}]
    if {$stages > 0} {
      delay_stages [$slice findITerm clk] $stages
      dict incr added [$slice getName] $stages
      set changed 1
    }
  }
  if {!$changed} break
  estimate_parasitics -placement
}
foreach slice $slices {
  set pin [get_pins "[$slice getName]/clk"]
  puts [format "%s: clock pin %.1f ps after %d stages" [$slice getName] [arrival $pin] \
    [expr {[dict exists $added [$slice getName]] ? [dict get $added [$slice getName]] : 0}]]
}
detailed_placement
puts [format "slice insertion %.1f ps, top registers' mean %.1f ps" $slice_latency $top_mean]
