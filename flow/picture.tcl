# Picture of a placed level: macros, strips and cells, without wires, pins or the supply grid
source flow/common.tcl
read_db $out/3_place.odb

# The viewer leaves out cells under about a pixel, so we draw at 0.2 um a pixel and scale the
# picture down to at most 1400 pixels across afterwards.
set block [ord::get_db_block]
set resolution 0.2
set width [expr {min(1400, int([[$block getDieArea] dx] / [$block getDbUnitsPerMicron] / $resolution))}]
set hidden {
  "Shape Types/Routing/Segments" "Shape Types/Routing/Vias"
  "Shape Types/Special Routing/Segments" "Shape Types/Special Routing/Vias"
  "Shape Types/Pins" "Shape Types/Pin Names" "Misc/Instances/Pins" "Misc/Instances/Blockages"
  "Instances/Physical/Welltap" "Instances/Physical/Endcap" "Blockages/Routing"
}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
save_image -resolution $resolution {*}$options $out/reports/place_full.png

# Eight colours keep the file small.
exec magick $out/reports/place_full.png -resize ${width}x -colors 8 $out/reports/place.png
file delete $out/reports/place_full.png
