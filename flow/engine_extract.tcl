source [file dirname [info script]]/engine_settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $lane_lef
read_def $::env(ENGINE_EXTRACT_DEF)

# The tech LEF gives the cuts no resistance. They take the platform's figures for its wire estimates, in kilohms there.
set in [open $platform_dir/setRC.tcl]
foreach line [split [read $in] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line - cut kilohms]} {
    [[ord::get_db_tech] findLayer $cut] setResistance [expr {$kilohms * 1000.0}]
  }
}
close $in

# The kit has one set of extraction rules, so both corners' files hold the same parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {SS FF} {
  write_spef $::env(ENGINE_EXTRACT_SPEF)_$corner.spef
}
