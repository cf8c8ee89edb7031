source [file dirname [info script]]/lane_settings.tcl
source [file dirname [info script]]/lane_checks.tcl
source [file dirname [info script]]/lane_timing.tcl
set build_dir $::env(LANE_BUILD_DIR)
set reports $build_dir/reports

read_lane_corners
read_db $build_dir/6_route.odb

# final views
write_db $build_dir/7_final.odb
write_def $build_dir/7_final.def
write_verilog -remove_cells [list $tap_master {*}$filler_cells {*}$slvt_filler_cells] $build_dir/7_final.v
write_verilog -include_pwr_gnd $build_dir/7_final_power.v

# parasitics
# The kit has one set of extraction rules, so both corners' files hold the same parasitics. Each corner reads its own.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {ss ff} {
  set spef $build_dir/7_final_[string toupper $corner].spef
  write_spef $spef
  read_spef -corner $corner $spef
}

# timing from the written parasitics
set ::clock_tree_built 1
read_constraints $::env(LANE_SDC)
check_unconstrained
foreach corner {ss ff} {
  report_checks -path_delay max -scenes $corner -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/final_setup_$corner.txt
  report_checks -path_delay min -scenes $corner -group_path_count 10 -digits 1 > $reports/final_hold_$corner.txt
}
report_lane_timing "Final"
