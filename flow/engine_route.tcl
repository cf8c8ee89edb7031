source [file dirname [info script]]/engine_settings.tcl

read_engine_views
read_db $build_dir/4_place.odb
read_sdc $::env(ENGINE_SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# global route
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M1 $m1_route_adjustment
tee -variable route_log \
  [list global_route -congestion_iterations 100 -congestion_report_file $reports/route_congestion.rpt -allow_congestion -verbose]
set file [open $reports/global_route.txt w]
puts $file $route_log
close $file
if {![regexp {\nTotal\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $route_log - overflow]} {
  fail "no congestion table in the global route's report"
}

# congestion map
# The routes above are judged once more for detailed routing, and the places that it would find crowded are kept as a map.
tee -variable routability_log [list check_routability -report_file $reports/route_crowded.rpt]
puts $routability_log

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/route_setup.txt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 > $reports/route_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_limits.txt
report_failing_paths -format tsv -slack_max 1111 -max_count 10 -file $reports/route_worst.tsv

# drop estimate
# The platform gives M8 and M9 no resistance, which stops the drop analysis. These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach net {VDD VSS} {
  analyze_power_grid -net $net -voltage_file $reports/ir_$net.csv
}

puts [format "Routed: overflow %d, WNS %.1f ps, TNS %.1f ps, worst hold %.1f ps" $overflow \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]

write_db $build_dir/5_route.odb
write_guides $build_dir/5_route.guide
if {$overflow > 0} {
  fail "global route overflows by $overflow tracks"
}
