# Scan flops
# scan_replace crashes on this kit, so each DFFHQNx1 is rebuilt as SDFHx1 under its own name.
# Both cells give QN = !D in function, SE goes to scan_en and SI is tied low until the chains are
# stitched by location after global placement. One tie cell drives every SI: the repair commands
# leave a constant net alone, and the stitching replaces it.
set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster $scan_flop_cell]
set scan_enable [$block findNet $scan_enable_port]
set tie_master [[ord::get_db] findMaster [lindex $tie_low_cell 0]]
set tie_pin [lindex $tie_low_cell 1]

set tie_net [odb::dbNet_create $block scan_tie_low]
set tie [odb::dbInst_create $block $tie_master scan_tie_low]
[$tie findITerm $tie_pin] connect $tie_net

set swapped 0
foreach flop [$block getInsts] {
  if {[[$flop getMaster] getName] ne $flop_cell} {
    continue
  }
  set name [$flop getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$flop findITerm $pin] getNet]
  }
  odb::dbInst_destroy $flop
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect $tie_net
  incr swapped
}
puts "scan: $swapped flops replaced by $scan_flop_cell"
