# Steps shared by the OpenROAD stages
source flow/config.tcl

set level $::env(LEVEL)
set out build/$level
file mkdir $out/reports
set_thread_count $threads

# The top reads the slice's views from SLICE_VIEWS: the post-tree views up to its detailed route,
# the routed slice's views from its ECO on.
set slice_views [expr {[info exists ::env(SLICE_VIEWS)] ? $::env(SLICE_VIEWS) : "build/acl_slice/views"}]

proc read_lefs {} {
  global level tech_lef cell_lefs macro_lefs slice_views
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  if {$level eq "acl_top"} {
    read_lef $slice_views/acl_slice.lef
  } else {
    foreach lef $macro_lefs {
      read_lef $lef
    }
  }
}

# Both corners; the top reads each slice as a hardened block with its own views.
proc read_libs {{corners {}}} {
  global level macro_libs corner_names slice_views
  if {![llength $corners]} {
    set corners $corner_names
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [cell_libs LVT $corner] {
      read_liberty -corner $corner $lib
    }
    if {$level eq "acl_top"} {
      read_liberty -corner $corner $slice_views/acl_slice_$corner.lib
    } else {
      foreach lib $macro_libs {
        read_liberty -corner $corner $lib
      }
    }
  }
}

# Functional constraints and the layer RC used for estimates
proc read_constraints {} {
  global level kit_dir
  read_sdc constraints/$level.func.sdc
  source $kit_dir/rc/set_rc.tcl
}

proc load_checkpoint {name} {
  global out
  read_libs
  read_db $out/$name
  read_constraints
  routing_layers
}

proc routing_layers {} {
  global level min_routing_layer max_routing_layer min_clock_layer
  set top [dict get $max_routing_layer $level]
  set_routing_layers -signal $min_routing_layer-$top -clock $min_clock_layer-$top
}

# Setup at the slow corner, with the SDC's derates and uncertainty
proc report_timing_summary {file} {
  report_worst_slack -max > $file
  report_tns -max >> $file
  report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew capacitance input_pin fanout} -digits 1 >> $file
}

# Intervals of y (database units) between the horizontal supply straps on a layer, with the
# layer's spacing kept clear of each strap
proc strap_gaps {layer_name} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set clearance [$layer getSpacing]
  set die [$block getDieArea]
  set straps {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [$wire getTechLayer] ne $layer} continue
        lappend straps [list [$wire yMin] [$wire yMax]]
      }
    }
  }
  set gaps {}
  set low [$die yMin]
  foreach strap [lsort -integer -index 0 -unique $straps] {
    lassign $strap strap_low strap_high
    if {$strap_low - $clearance > $low} {
      lappend gaps [list $low [expr {$strap_low - $clearance}]]
    }
    set low [expr {max($low, $strap_high + $clearance)}]
  }
  if {[$die yMax] > $low} {
    lappend gaps [list $low [$die yMax]]
  }
  return $gaps
}
