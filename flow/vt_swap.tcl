# Threshold-voltage swaps on a routed database: LVT to SLVT on the failing setup paths
# An SLVT cell has the metal of its LVT twin, so a swap keeps every routed wire. The swaps are made
# in a session with extracted parasitics; write_with_swaps copies them into a clean read of the
# routed database, since extraction drops the router's patches from the database in the session.

# Runs the swap move alone and undoes every change that is not a swap to the twin, since the
# move still gave 49 cells another size on the routed top (r18), and a wider cell on the routed
# database overlaps its neighbours. Returns {swaps undone cells slvt_cells}.
proc vt_swap_repair {setup_margin} {
  set block [ord::get_db_block]
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  repair_timing -setup -sequence vt_swap -setup_margin $setup_margin
  set swaps {}
  set undone 0
  set cell_count 0
  set slvt_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set before [dict get $masters [$inst getName]]
    if {[$master getName] ne $before && [regsub {_SL$} [$master getName] _L] ne [regsub {_SL$} $before _L]} {
      $inst swapMaster [[ord::get_db] findMaster $before]
      incr undone
      set master [$inst getMaster]
    }
    if {[$master getName] ne $before} {
      lappend swaps [list [$inst getName] [$master getName]]
    }
    if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} continue
    incr cell_count
    if {[string match *_SL [$master getName]]} {
      incr slvt_count
    }
  }
  list $swaps $undone $cell_count $slvt_count
}

proc write_with_swaps {source target swaps} {
  set routed [odb::dbDatabase_create]
  odb::read_db $routed $source
  set routed_block [[$routed getChip] getBlock]
  foreach swap $swaps {
    lassign $swap name master
    [$routed_block findInst $name] swapMaster [$routed findMaster $master]
  }
  odb::write_db $routed $target
}
