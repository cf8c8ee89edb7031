set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir $::env(ENGINE_BUILD)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $::env(LANE_LEF)
set stage [expr {[info exists ::env(ENGINE_PICTURE_STAGE)] ? $::env(ENGINE_PICTURE_STAGE) : "4_place"}]
read_def $build_dir/$stage.def

if {$stage eq "4_place"} {
  # lanes, regions and cells, without the grid and the wires
  save_image -width 2400 -display_option {Nets/* false} -display_option {Layers/* false} $build_dir/engine_place.png
} else {
  # the routed top with its wires, and the supply grid left out
  save_image -width 2400 -display_option {Nets/Power false} -display_option {Nets/Ground false} $build_dir/engine_final.png
  # M6 and M7 alone, where the moved result buses cross the lanes on the reserved tracks
  save_image -width 2400 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Layers/* false} -display_option {Layers/M6 true} -display_option {Layers/M7 true} \
    $build_dir/engine_buses.png
}
