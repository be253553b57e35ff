# The top's final database, assembled from its final DEF against the routed slice's LEF.
# Placement, tree and routes were made on the post-tree abstract, whose obstructions on the
# threshold implants (LVTN, LVTP, SLVTN, SLVTP) follow the cells below and change with the slice's
# fill and ECO; on every routing layer the two LEFs agree (scripts/same_abstract.sh, run before
# the top's ECO). Sign-off reads the slice's hand-off LEF, so the final database carries it.
source flow/common.tcl
if {[file normalize $slice_views] ne [file normalize build/acl_slice/views]} {
  error "assemble: SLICE_VIEWS is $slice_views, not the routed slice's views"
}
read_lefs
read_def $out/6_final.def
set block [ord::get_db_block]
set slices [llength [lsearch -all [lmap inst [$block getInsts] { [$inst getMaster] getName }] acl_slice]]
if {$slices != 8} {
  error "assemble: $slices slices in the final DEF, not 8"
}
puts "assemble: [llength [$block getInsts]] instances, [llength [$block getNets]] nets, $slices slices on [file normalize $slice_views]/acl_slice.lef"
write_db $out/6_final.odb
