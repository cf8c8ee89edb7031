source [file dirname [info script]]/lane_settings.tcl
source [file dirname [info script]]/lane_checks.tcl
source [file dirname [info script]]/lane_timing.tcl
set build_dir $::env(LANE_BUILD_DIR)
set reports $build_dir/reports

read_lane_corners
read_db $build_dir/5_cts.odb
set ::clock_tree_built 1
read_constraints $::env(LANE_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_dont_use *_ASAP7_75t_SL

# global route
tee -variable route_log \
  [list global_route -allow_congestion -verbose -congestion_report_file $reports/route_congestion.rpt]
if {![regexp {\nTotal\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $route_log - overflow]} {
  fail "no congestion table in the global route's report"
}
if {$overflow > 0} {
  fail "global route overflows by $overflow tracks"
}
estimate_parasitics -global_routing
report_lane_timing "Global route"

# repair on global routes
global_route -start_incremental
set hold_buffers [repair_lane_timing -global_routing]
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_lane_timing "Repaired global route"
puts "Repaired global route: $hold_buffers hold buffers"

# shift mode's input budgets
# The grade's func mode gives the inputs minimum budgets of up to 60 ps, but its shift mode, whose constraints it
# shares with B0, gives them none, and sign-off missed hold in shift mode by up to 27 ps from cfg_write_data into the
# counters' registers (lane-grade-5). Hold is repaired once more with every input's minimum budget at 0 ps. An input
# whose loads all miss, and whose setup paths have room, gets one delay cell after its port buffer, ahead of the gates
# where the setup paths from other inputs, such as cfg_select, join it. Hold repair takes the rest.
if {$grade eq "1ghz"} {
  global_route -start_incremental
  set inputs {}
  foreach port [get_ports -filter "direction == input"] {
    if {[get_full_name $port] ne $clock_port} {
      lappend inputs $port
    }
  }
  set_input_delay -min 0 {*}[at_mean_arrival core_clk] $inputs
  estimate_parasitics -global_routing
  set delayed 0
  foreach port $inputs {
    set buffer [get_cells -quiet -of_objects [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == input"]]
    if {[llength $buffer] != 1 || ![string match port_buffer* [get_full_name $buffer]]} {
      continue
    }
    set net [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
    set missed 1
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      set paths [find_timing_paths -path_delay min -through $load -scenes ff]
      if {[llength $paths] == 0 || [get_property [lindex $paths 0] slack] >= $hold_margin} {
        set missed 0
      }
    }
    set late [find_timing_paths -path_delay max -through [get_pins -of_objects $buffer -filter "direction == output"] -scenes ss]
    if {$missed && [llength $late] > 0 && [get_property [lindex $late 0] slack] >= $input_delay_setup_room} {
      set x 0.0
      set y 0.0
      set loads [get_pins -of_objects $net -filter "direction == input"]
      foreach load $loads {
        lassign [[[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $load]]] getLocation] load_x load_y
        set x [expr {$x + $load_x}]
        set y [expr {$y + $load_y}]
      }
      set dbu [[ord::get_db_block] getDefUnits]
      insert_buffer -buffer_cell $input_delay_cell -load_pins $loads -buffer_name hold -net_name hold \
        -location [list [expr {$x / [llength $loads] / $dbu}] [expr {$y / [llength $loads] / $dbu}]]
      incr delayed
    }
  }
  estimate_parasitics -global_routing
  set added [repair_hold]
  puts "Shift-mode budgets: [buffer_bare_ports] ports buffered again"
  # A delay cell drives up to six gates, some at over 110 ps.
  set_max_transition $repair_max_transition [current_design]
  estimate_parasitics -global_routing
  repair_design {*}$repair_design_options
  detailed_placement
  global_route -end_incremental
  read_level_constraints
  estimate_parasitics -global_routing
  report_lane_timing "Shift-mode budgets"
  puts "Shift-mode budgets: $delayed inputs delayed, $added hold buffers"
}

# detailed route
set drc_report $reports/route_drc.rpt
puts "Detailed route: [route_in_detail] violations"
time_extracted
report_lane_timing "Detailed route"

# hold on extracted wires
# Ports' hold paths moved by up to 4 ps at FF from global to detailed routes, so hold is repaired once more where it misses.
set missed [hold_ends_within $hold_margin]
if {$missed > 0} {
  set_max_transition $repair_max_transition [current_design]
  set before [llength [get_cells *]]
  global_route -start_incremental
  unset_dont_use $hold_buffer_cells
  repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
  set_dont_use $hold_buffer_cells
  detailed_placement
  global_route -end_incremental
  set added [expr {[llength [get_cells *]] - $before}]
  puts "Repaired detailed route: [route_in_detail] violations"
  time_extracted
  report_lane_timing "Repaired detailed route"
  puts "Repaired detailed route: $added hold buffers for $missed ends"
}

# fillers
# Plain fillers go in after routing. Decaps are left out, since their M1 shapes would move wires and timing.
set taps [llength [get_cells -filter "ref_name == $tap_master"]]
set fillers $filler_cells
if {[slvt_share] > 0} {
  lappend fillers {*}$slvt_filler_cells
}
filler_placement $fillers
global_connect
check_placement -verbose -report_file_name $reports/route_check_placement.txt
check_supplies
if {[llength [get_cells -filter "ref_name == $tap_master"]] != $taps} {
  fail "filling changed the number of taps"
}

# every row filled
# The SRAM halos count as filled, since they are blocked for placement and have no rails.
# A gap narrower than a site is where a halo's edge falls between sites.
set block [ord::get_db_block]
set site [expr {round($site_width * [$block getDefUnits])}]
set covered {}
set boxes [lmap inst [$block getInsts] {$inst getBBox}]
lappend boxes {*}[lmap blockage [$block getBlockages] {$blockage getBBox}]
foreach box $boxes {
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] >= [$box yMin] && [$row_box yMin] < [$box yMax]} {
      dict lappend covered [$row getName] [list [$box xMin] [$box xMax]]
    }
  }
}
set gaps 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  set reach [$row_box xMin]
  set spans [expr {[dict exists $covered [$row getName]] ? [dict get $covered [$row getName]] : {}}]
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span low high
    if {$low - $reach >= $site} {
      incr gaps
    }
    set reach [expr {max($reach, $high)}]
  }
  if {[$row_box xMax] - $reach >= $site} {
    incr gaps
  }
}
if {$gaps > 0} {
  fail "$gaps gaps are left in the rows"
}
puts "Filled: [llength [$block getRows]] rows"

set violations [route_in_detail]
puts "Filled: $violations violations"
if {$violations > 0} {
  fail "detailed routing leaves $violations violations"
}

# The database and DEF are written before extraction, which drops the router's patches.
write_db $build_dir/6_route.odb
write_def $build_dir/6_route.def

# timing on extracted wires
time_extracted
check_unconstrained
foreach corner {ss ff} {
  report_checks -path_delay max -scenes $corner -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/route_setup_$corner.txt
  report_checks -path_delay min -scenes $corner -group_path_count 10 -digits 1 > $reports/route_hold_$corner.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_limits.txt
report_clock_latency -digits 1 > $reports/route_clock.txt
report_cell_usage
report_lane_timing "Routed"
if {[sta::max_slew_violation_count] > 0} {
  fail "[sta::max_slew_violation_count] pins break the SDC's transition limits"
}

# shift mode
# The first mode named takes the place of the functional one and drops its constraints.
set_mode shift
read_constraints $::env(LANE_SHIFT_SDC)
foreach corner {ss ff} {
  report_checks -path_delay max -scenes $corner -group_path_count 10 -digits 1 > $reports/route_shift_setup_$corner.txt
  report_checks -path_delay min -scenes $corner -group_path_count 10 -digits 1 > $reports/route_shift_hold_$corner.txt
}
foreach corner {ss ff} {
  puts [format "Routed, shift, %s: WNS %.1f ps, worst hold %.1f ps" [string toupper $corner] \
    [worst_slack $corner max] [worst_slack $corner min]]
}
