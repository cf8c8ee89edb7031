source [file dirname [info script]]/lane_settings.tcl
source [file dirname [info script]]/lane_checks.tcl
set build_dir $::env(LANE_BUILD_DIR)

read_lane_views
read_verilog $build_dir/1_synth.v
link_design $top
read_constraints $::env(LANE_SDC)

write_db $build_dir/1_synth.odb
