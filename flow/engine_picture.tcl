set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir $::env(ENGINE_BUILD)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $::env(LANE_LEF)
read_def $build_dir/4_place.def

# lanes, regions and cells, without the grid and the wires
save_image -width 2400 -display_option {Nets/* false} -display_option {Layers/* false} $build_dir/engine_place.png
