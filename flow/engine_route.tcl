source [file dirname [info script]]/engine_settings.tcl
source $flow_dir/lane_checks.tcl
source $flow_dir/engine_timing.tcl

read_engine_corners
read_db $build_dir/5_cts.odb
pad_cells
set ::clock_tree_built 1
read_constraints $::env(ENGINE_SDC)
set_propagated_clock [all_clocks]
if {$grade eq "1ghz"} {
  assume_lane_budgets
}
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

proc route_globally {} {
  tee -variable route_log [list global_route -congestion_iterations 100 -congestion_report_file $::reports/route_congestion.rpt \
    -allow_congestion -verbose]
  if {![regexp {\nTotal\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $route_log - overflow]} {
    fail "no congestion table in the global route's report"
  }
  return [list $overflow $route_log]
}

# global route
set_routing_layers -signal $signal_layers -clock $clock_layers
steer_buses
lassign [route_globally] overflow route_log
set file [open $reports/global_route.txt w]
puts $file $route_log
close $file
puts "Result buses: [route_buses $build_dir/6_global_buses.segments] moved wire pieces routed by hand"
estimate_parasitics -global_routing
report_engine_timing "Global route"
report_buses "Global route"

# repair on global routes
# Routed clock wires shift the two clocks' means, so the cfg_clk chain is set again.
# Design repair is not run again here. On global routes it rebuffered the long wires that cross the spine
# and left setup 1.4 ns short, so only the nets over the transition target get a buffer.
global_route -start_incremental
balance_cfg_clock -global_routing $cfg_clock_route_lead
# Setup repair keeps to normal effort here, which moves no cells away from the leaves of the tree.
# The plain buffers with which it pads hold are taken out again, and hold repair just after takes the delay cells.
if {[worst_slack ss max] < 0} {
  foreach name [hold_buffer_names] {
    set earlier($name) 1
  }
  repair_timing -setup -skip_last_gasp
  set setup_hold {}
  foreach name [hold_buffer_names] {
    if {![info exists earlier($name)]} {
      lappend setup_hold $name
    }
  }
  puts "Setup repair: [remove_hold_buffers $setup_hold] hold buffers taken out"
}
puts "Slow nets: [buffer_slow_nets -global_routing] buffered"
set hold_buffers [repair_engine_hold -global_routing]
legalize
global_route -end_incremental
restore_bus_routes $build_dir/6_global_buses.segments
estimate_parasitics -global_routing

# congestion map
# The routes above are judged once more for detailed routing, and the places that it would find crowded are kept as a map.
tee -variable routability_log [list check_routability -report_file $reports/route_crowded.rpt]
puts $routability_log

check_placement -verbose -report_file_name $reports/route_check_placement.txt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/route_setup.txt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 > $reports/route_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_limits.txt
report_failing_paths -format tsv -slack_max 1111 -max_count 10 -file $reports/route_worst.tsv
report_clock_skew -include_internal_latency -digits 1 > $reports/route_clock.txt

# drop estimate
# The platform gives M8 and M9 no resistance, which stops the drop analysis. These are the extraction rules' values.
# Sign-off feeds each supply over the whole of its M9 pins and counts each lane at the power of the lane's own sign-off,
# which the lane's timing view leaves out, so the estimate does the same.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
# the lane's rows of its sign-off record, with its power
set lane_record $::env(ENGINE_LANE_RECORD)
set file [open $lane_record]
set record [read $file]
close $file
if {![regexp -line {^[^,]+,power_mw,([\d.]+)$} $record - lane_power]} {
  fail "$lane_record has no power_mw of the lane"
}
foreach lane $lane_names {
  set_pdnsim_inst_power -inst $lane -power [expr {$lane_power / 1000.0}] -corner ss
}
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner ss -source_type FULL -voltage_file $reports/ir_$net.csv
}

report_engine_timing "Repaired global route"
report_buses "Repaired global route"
puts "Repaired global route: overflow $overflow, $hold_buffers hold buffers, [sta::max_slew_violation_count] pins over the SDC's transition limits"

# shift mode
# The shift constraints time the resets into the first stage of their synchronizers, which func mode leaves without a
# hold check, so hold is repaired once more in shift mode. The first mode named takes the place of the functional one.
global_route -start_incremental
set_mode shift
read_constraints $::env(ENGINE_SHIFT_SDC)
set_propagated_clock [all_clocks]
set shift_hold_buffers [repair_engine_hold -global_routing]
legalize
global_route -end_incremental
restore_bus_routes $build_dir/6_global_buses.segments
estimate_parasitics -global_routing
foreach corner {ss ff} {
  puts [format "Repaired global route, shift, %s: WNS %.1f ps, worst hold %.1f ps" [string toupper $corner] \
    [worst_slack $corner max] [worst_slack $corner min]]
}
puts "Repaired global route, shift: $shift_hold_buffers hold buffers"

store_bus_guides $build_dir/6_global_buses.segments
write_db $build_dir/6_global.odb
write_guides $build_dir/6_global.guide

# where the routes run: the spine's cuts, the moved buses and M7 over the result pins
exec python3 $flow_dir/bus_routes.py $build_dir/6_global.guide $build_dir/4_place.def $lane_lef $reports/bus_nets.txt \
  > $reports/bus_routes.txt
puts [exec cat $reports/bus_routes.txt]
if {$overflow > 0} {
  fail "global route overflows by $overflow tracks"
}
