source [file dirname [info script]]/engine_settings.tcl
source $flow_dir/lane_checks.tcl
source $flow_dir/engine_timing.tcl

read_engine_corners
read_db $build_dir/6_route.odb

# final views
write_db $build_dir/7_final.odb
write_def $build_dir/7_final.def
write_verilog -remove_cells [list $tap_master {*}$filler_cells] $build_dir/7_final.v
write_verilog -include_pwr_gnd $build_dir/7_final_power.v

# parasitics of flow/engine_extract.tcl, each corner its own
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/7_final_[string toupper $corner].spef
}

# timing from the written parasitics
set ::clock_tree_built 1
read_constraints $::env(ENGINE_SDC)
set_propagated_clock [all_clocks]
foreach corner {ss ff} {
  report_checks -path_delay max -scenes $corner -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/final_setup_$corner.txt
  report_checks -path_delay min -scenes $corner -group_path_count 10 -digits 1 > $reports/final_hold_$corner.txt
}
report_clock_skew -include_internal_latency -digits 1 > $reports/final_clock.txt
report_engine_timing "Final"
