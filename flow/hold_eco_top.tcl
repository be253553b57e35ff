# Hold ECO on the routed top: buffers on the slew and capacitance misses and delay buffers on the hold
# misses, read on the extracted parasitics of the routed wires, then an incremental global and
# detailed route of the nets that changed
# The global route stage leaves hold unrepaired (each buffer there reran the global router over the
# die). Here the routed wires' parasitics come from the setup ECO's extraction, written in that
# stage, since extraction in this session would drop the router's patches from the database that
# is written below.
set route_threads [ord::thread_count]
source flow/common.tcl
set_thread_count $route_threads
set ::clock_tree_built 1
read_libs
foreach corner $corner_names {
  foreach lib [cell_libs SLVT $corner] {
    read_liberty -corner $corner $lib
  }
}
read_db $out/5_2_eco.odb
routing_layers
set_dont_use $dont_use_cells
source flow/route_setup_top.tcl

# Global route
# An added or moved cell marks its nets for the global router, which stops unless it holds a route.
# The router leaves nets that have wires alone, so here it routes none; after the repair it routes
# only the nets whose wires were removed.
route_top $out/reports/congestion_hold_eco_before.rpt

# Parasitics
# The routed wires' parasitics only: with placement estimates made first, the repair stopped with
# EST-0104 (inconsistent parasitics state).
foreach corner $corner_names {
  read_spef -corner $corner $out/objects/5_route.spef
}
# Constraints after the parasitics, so that the port budgets count from the register that sign-off
# takes as the mean clock arrival (setup ECO stage)
read_constraints
source flow/scan_timing.tcl
source flow/scan_en_top.tcl
source flow/summary.tcl
report_stage_summary $out/reports/hold_eco_before.txt

# Cells and nets before the repair
set block [ord::get_db_block]
set places [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} continue
  dict set places [$inst getName] [concat [$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set pins_before [$net getName] [net_pins $net]
}

# Repair
# The margin covers the sign-off's own extraction and its one-corner-a-session timing. The clock
# tree is held as in the global route stage. HOLD_MARGIN (ps) overrides the margin for a trial of
# the stage on another database.
set hold_margin [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : 10}]
set_dont_touch [get_cells {clock_* clkbuf_* clkload*}]
# The repair runs outside an incremental route: inside one it stops with EST-0104 (inconsistent
# parasitics state), as in the global route stage.
# Only the new buffers and the resized cells are legalized: every other cell placed before the
# repair is locked meanwhile, so that it keeps the access to its pins that the router had found.
# On the top, locking the resized cells too left five of them overlapping (DPL-0033).
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
# Slew and capacitance on the routed parasitics first. The global route's estimates had left 1,753
# pins over the 320 ps slew limit on the routed top (r18), behind long nets of the response
# crossbar and the configuration bus rows; a trial on r18's setup ECO database buffered 799 nets
# (416 buffers, 126 cells resized) and took the setup slack from -101.0 to -93.7 ps. The new nets
# are routed below with the hold buffers' ones. test_mode's net is repaired with the rest.
repair_design_test_controls
repair_timing -hold -hold_margin $hold_margin -verbose
# The cells that the floorplan anchors are FIRM, which the legalizer does not move: eleven of them
# that the repair had made wider (INVx2 to INVx3) overlapped their neighbours (DPL-0033, r22). A
# resized FIRM cell is therefore legalized like a new one and made FIRM again afterwards.
set statuses [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places $name]} continue
  if {[[$inst getMaster] getName] eq [dict get $masters $name]} {
    dict set statuses $name [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  } elseif {[$inst getPlacementStatus] eq "FIRM"} {
    dict set statuses $name FIRM
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
dict for {name status} $statuses {
  [$block findInst $name] setPlacementStatus $status
}
check_placement -verbose
unset_dont_touch [get_cells {clock_* clkbuf_* clkload*}]

# Wires of the nets whose pins changed or moved are removed, so that the detailed router routes them
# again from the new guides; every other wire stays.
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places $name]} continue
  if {[concat [$inst getLocation] [$inst getOrient]] ne [dict get $places $name]} {
    lappend moved $inst
  }
}
set touched [dict create]
foreach inst $moved {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $pins_before $name] || [net_pins $net] ne [dict get $pins_before $name]} {
    dict set touched $name 1
  }
}
# The repair itself takes the wires off the nets that it edits (480 nets on the routed top, r18), so
# most of them have none left here.
set rewired 0
set unwired 0
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rewired
  } else {
    incr unwired
  }
}
set added [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $places [$inst getName]]} {
    dict incr added [[$inst getMaster] getName]
  }
}
set new_cells [tcl::mathop::+ 0 {*}[dict values $added]]
puts "hold ECO: $new_cells cells added ($added), [llength $moved] moved, [dict size $touched] nets to route again ($rewired wires removed here, $unwired without wires already)"

# Global route of the nets without wires, filler cells, then the detailed route
# The setup ECO's SLVT cells need fillers of their own implant beside them.
route_top $out/reports/congestion_hold_eco.rpt
set eco_fill_cells [concat $fill_cells [lmap cell $fill_cells {regsub {_L$} $cell _SL}]]
filler_placement $eco_fill_cells
check_placement -verbose
global_connect
# The router can stop with DRT-1231 (a pin without an access point) on a cell that the ECO did not
# touch. The wires of that cell's nets are then removed too and the route runs again, six times at
# most.
# The global route settings give M8 to the global router (with no capacity); the detailed router
# reads the same layer range, and in r22 it took a signal to M8 beside a VDD strap (two shorts).
# Signals are therefore held to M2 to M7 for the detailed route and given M8 back for the global
# route of a retry.
proc route_eco {} {
  global out block min_routing_layer min_clock_layer
  set log $out/reports/hold_eco_route.log
  for {set attempt 1} {$attempt <= 6} {incr attempt} {
    routing_layers
    if {![catch {tee -file $log "detailed_route -output_drc $out/reports/hold_eco_drc.rpt \
        -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1"} message]} {
      return
    }
    set handle [open $log]
    set text [read $handle]
    close $handle
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
    if {![llength $pins]} {
      error "detailed route failed: $message"
    }
    foreach {match pin} $pins {
      # The router prints the instance name as the database holds it, with escaped brackets.
      set slash [string last / $pin]
      set inst_name [string range $pin 0 [expr {$slash - 1}]]
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $inst_name]]
      }
      if {$inst eq "NULL"} {
        error "detailed route failed at $pin, which is not an instance pin"
      }
      puts "hold ECO: route attempt $attempt stopped at $pin; the wires of its cell's nets are removed"
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
    set_routing_layers -signal $min_routing_layer-M8 -clock $min_clock_layer-M8
    route_top $out/reports/congestion_hold_eco.rpt
  }
  error "detailed route failed six times with pins that have no access point"
}
route_eco

# Antennas
# Rerouted long nets can break the antenna rules again; diodes go in and the router runs again
# while the checker finds a violation, three rounds at most. Diodes are only placed on a route that
# the router has left clean: on one with violations left (a capped run) the check is reported and
# the repair waits for the clean route.
proc route_violations {} {
  global out
  set handle [open $out/reports/hold_eco_drc.rpt]
  set count [llength [regexp -all -inline -line {^\s*violation type:} [read $handle]]]
  close $handle
  return $count
}
set round 0
set antenna_nets [check_antennas -report_file $out/reports/hold_eco_antennas_0.txt]
set violations [route_violations]
while {$antenna_nets && !$violations && $round < 3} {
  incr round
  remove_fillers
  repair_antennas
  filler_placement $eco_fill_cells
  check_placement -verbose
  global_connect
  route_eco
  set antenna_nets [check_antennas -report_file $out/reports/hold_eco_antennas_$round.txt]
  set violations [route_violations]
}

# Reports
# The slack here lacks the parasitics of the nets that the ECO created or routed again (a trial on
# the routed slice read -55.7 ps of hold here and +27.9 ps after extraction); the final stage's
# extraction gives the figures, and only the cell counts of this report stand.
report_stage_summary $out/reports/hold_eco_summary.txt
set handle [open $out/reports/hold_eco_summary.txt a]
puts $handle "$new_cells cells added, [llength $moved] moved, [dict size $touched] nets routed again ($rewired wires removed here)"
puts $handle "router violations left $violations, antenna check $antenna_nets after $round repair rounds"
close $handle

write_db $out/5_3_hold_eco.odb
