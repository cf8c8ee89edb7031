source [file dirname [info script]]/engine_settings.tcl
source $flow_dir/lane_checks.tcl
source $flow_dir/engine_timing.tcl

read_engine_corners
read_db $build_dir/6_global.odb
pad_cells
set ::clock_tree_built 1
read_constraints $::env(ENGINE_SDC)
set_propagated_clock [all_clocks]
if {$grade eq "1ghz"} {
  assume_lane_budgets
}
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# detailed route
# The lanes keep two M6 tracks in every five free in bands, and their abstract leaves those tracks open, so the top's
# wires cross the lanes there and on M7.
set_routing_layers -signal $signal_layers -clock $clock_layers
steer_buses
set drc_report $reports/detail_drc.rpt
set violations [route_in_detail]
# A second call goes on from the first where the router stopped short of a clean route.
if {$violations > 0} {
  set violations [route_in_detail]
}
puts "Detailed route: $violations violations"
time_extracted
report_engine_timing "Detailed route"

# hold on extracted wires
# Hold moves by a few ps from global to detailed routes, so it is repaired once more where it misses the margin.
lead_fabric_inputs
set missed [hold_ends_within $hold_margin]
if {$missed > 0} {
  set_max_transition $repair_max_transition [current_design]
  set before [llength [get_cells *]]
  global_route -start_incremental
  unset_dont_use $hold_buffer_cells
  repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
  set_dont_use $hold_buffer_cells
  read_level_constraints
  set_max_transition $repair_max_transition [current_design]
  legalize
  global_route -end_incremental
  restore_bus_routes $build_dir/6_global_buses.segments
  store_bus_guides $build_dir/6_global_buses.segments
  set added [expr {[llength [get_cells *]] - $before}]
  puts "Hold on extracted wires: [route_in_detail] violations"
  time_extracted
  report_engine_timing "Hold on extracted wires"
  puts "Hold on extracted wires: $added hold buffers for $missed ends"
} else {
  read_level_constraints
}

# transitions after the hold repair
# A hold buffer placed far from its loads can drive a long wire past the limit, and a clock root can pass the clock
# limit once the wires are extracted. The driver of each net with a load over the limit takes a stronger cell,
# a hold buffer a plain buffer and a clock buffer the next size up. Clock pins are held here to the tighter limit
# that sign-off sets at the typical corner. Design repair over the whole top at this stage added about 9,700 buffers
# and broke hold.
set_max_transition -clock_path $clock_pin_transition [all_clocks]
tee -variable limits {report_check_types -max_slew -violators}
set stronger {}
foreach {- name} [regexp -all -inline -line {^(\S+/\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $limits] {
  set driver [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"]
  # a net driven from a port has no driving cell to change
  if {[llength $driver] == 0} {
    continue
  }
  set cell [get_cells -of_objects $driver]
  set master [get_property $cell ref_name]
  # the moved result buses' repeaters are of the clock buffers' kinds and stay as placed
  set inst [[ord::get_db_block] findInst [get_full_name $cell]]
  if {$inst ne "NULL" && [$inst isDoNotTouch]} {
    continue
  }
  if {$master in [dict keys $clock_buffer_sizes]} {
    dict set stronger [get_full_name $cell] [dict get $clock_buffer_sizes $master]
  } elseif {[string match HB* $master]} {
    dict set stronger [get_full_name $cell] $slew_hold_buffer
  }
}
if {[dict size $stronger] > 0} {
  global_route -start_incremental
  dict for {name master} $stronger {
    replace_cell [get_cells $name] $master
  }
  legalize
  global_route -end_incremental
  restore_bus_routes $build_dir/6_global_buses.segments
  store_bus_guides $build_dir/6_global_buses.segments
  puts "Transitions: [route_in_detail] violations"
  time_extracted
  report_engine_timing "Transitions"
  puts "Transitions: [dict size $stronger] drivers made stronger"
}

# fillers
# Plain fillers go in after routing. Decaps are left out, since their M1 shapes would move wires and timing.
set taps [llength [get_cells -filter "ref_name == $tap_master"]]
filler_placement $filler_cells
global_connect
check_placement -verbose -report_file_name $reports/detail_check_placement.txt
check_supplies
if {[llength [get_cells -filter "ref_name == $tap_master"]] != $taps} {
  fail "filling changed the number of taps"
}

set violations [route_in_detail]
puts "Filled: $violations violations"
# A marker left beside the fill gets one more pass.
if {$violations > 0} {
  set violations [route_in_detail]
  puts "Filled, second pass: $violations violations"
}
# The database and DEF are written before extraction, which drops the router's patches.
write_db $build_dir/6_route.odb
write_def $build_dir/6_route.def

# timing on extracted wires
time_extracted
tee -file $reports/detail_unconstrained.txt {check_setup -unconstrained_endpoints -verbose}
foreach corner {ss ff} {
  report_checks -path_delay max -scenes $corner -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/detail_setup_$corner.txt
  report_checks -path_delay min -scenes $corner -group_path_count 10 -digits 1 > $reports/detail_hold_$corner.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/detail_limits.txt
report_clock_latency -include_internal_latency -digits 1 > $reports/detail_clock.txt
report_clock_skew -include_internal_latency -digits 1 >> $reports/detail_clock.txt
report_cell_usage
report_engine_timing "Routed"
report_buses "Routed"
puts "Routed: [sta::max_slew_violation_count] pins over the SDC's transition limits"

# shift mode
# The first mode named takes the place of the functional one and drops its constraints.
set_mode shift
read_constraints $::env(ENGINE_SHIFT_SDC)
set_propagated_clock [all_clocks]
foreach corner {ss ff} {
  report_checks -path_delay max -scenes $corner -group_path_count 10 -digits 1 > $reports/detail_shift_setup_$corner.txt
  report_checks -path_delay min -scenes $corner -group_path_count 10 -digits 1 > $reports/detail_shift_hold_$corner.txt
}
foreach corner {ss ff} {
  puts [format "Routed, shift, %s: WNS %.1f ps, worst hold %.1f ps" [string toupper $corner] \
    [worst_slack $corner max] [worst_slack $corner min]]
}

puts "Detailed route: $violations violations"
if {$violations > 0} {
  fail "detailed routing leaves $violations violations"
}
