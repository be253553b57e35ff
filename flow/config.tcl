# Flow settings shared by Yosys and OpenROAD, by stage

# Kit
set kit_dir build/kit
set tech_lef $kit_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list $kit_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef $kit_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_names {fakeram_256x64 fakeram7_64x256}
set withdrawn_macro fakeram_256x128
set macro_lefs [lmap name $macro_names { string cat $kit_dir/lef/$name.lef }]
set macro_libs [lmap name $macro_names { string cat $kit_dir/lib/$name.lib }]
set threads 4

# Corners
# The fakeram views are typical only, so each corner reads the same macro Liberty.
set corner_names {slow fast}
set corner_suffix [dict create slow SS fast FF typical TT]

proc cell_libs {vt corner} {
  global kit_dir corner_suffix
  set suffix [dict get $corner_suffix $corner]
  return [lsort [glob $kit_dir/lib/asap7sc7p5t_*_${vt}_${suffix}_nldm_*.lib]]
}

# Synthesis
set clock_period 1000
set flop_cell DFFHQNx1_ASAP7_75t_L
set clock_gate_cell ICGx1_ASAP7_75t_L
set tie_high_cell {TIEHIx1_ASAP7_75t_L H}
set tie_low_cell {TIELOx1_ASAP7_75t_L L}
set buffer_cell {BUFx2_ASAP7_75t_L A Y}
set abc_driver BUFx2_ASAP7_75t_L
set abc_load 3.898

# DFFHQx4 has no scan twin, and the x1p/xp cells crowd the pins.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Scan
set scan_flop_cell SDFHx1_ASAP7_75t_L
set scan_enable_port scan_en

# Floorplan
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set pin_layer_vertical M5
set pin_layer_horizontal M4

# Placement
set place_density 0.60
# Global placement stops at this overflow. The top's strips surround slices and channels without
# rows; at the default of 10% whole logic cones stayed there, and legalization then carried them
# 150 um or more to whichever strip was nearest, splitting them.
set place_overflow [dict create acl_slice 0.10 acl_top 0.02]
set repair_vt_cells *_ASAP7_75t_SL

# Routing
# Signals use M2 and up (M1 only for pin access). The slice stops at M6 so that M7 over it is free for
# the top's wires.
set min_routing_layer M2
set max_routing_layer [dict create acl_slice M6 acl_top M7]
set min_clock_layer M4
