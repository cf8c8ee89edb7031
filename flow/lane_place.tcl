source [file dirname [info script]]/lane_settings.tcl
source [file dirname [info script]]/lane_checks.tcl
set build_dir $::env(LANE_BUILD_DIR)
set reports $build_dir/reports

read_lane_views
read_db $build_dir/3_pdn.odb
read_constraints $::env(LANE_SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
# SLVT is kept back until setup repair, which may swap thresholds up to the cap.
set_dont_use *_ASAP7_75t_SL

# first placement, for the chains
global_placement -density $place_density {*}$global_placement_options
source [file dirname [info script]]/scan_stitch.tcl
global_connect

# timing-driven placement
global_placement -timing_driven -skip_initial_place -density $place_density {*}$global_placement_options
estimate_parasitics -placement
repair_design {*}$repair_design_options

# port buffers
puts "Port buffers: [buffer_bare_ports] ports buffered"
# In the grade the buffer at each port is kept, which sign-off wants. Later repair took out or rebuilt into logic those
# of 26 ports (lane-grade-5).
if {$grade eq "1ghz"} {
  foreach port [get_ports -filter "direction != inout"] {
    if {[get_full_name $port] eq $clock_port} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]] {
      if {[regexp {^(BUF|INV)} [get_property [get_cells -of_objects $pin] ref_name]]} {
        set_dont_touch [get_cells -of_objects $pin]
      }
    }
  }
}
global_connect
detailed_placement

# threshold swap on late paths
unset_dont_use *_ASAP7_75t_SL
set_dont_use $dont_use_cells
estimate_parasitics -placement
# Setup repair also pads hold where it runs, which waits for the clock tree, so it runs only on a setup miss.
if {[sta::worst_slack_cmd max] < 0} {
  repair_timing -setup -sequence "vt_swap,sizeup"
}

# SLVT cap
# Setup repair knows no cap on a flavour, so SLVT cells with the most slack go back to LVT until the share is within the cap.
set logic_cells [get_cells -filter "ref_name !~ $tap_master && ref_name !~ $sram_master"]
set slvt_cells [get_cells -filter "ref_name =~ *_ASAP7_75t_SL"]
set excess [expr {[llength $slvt_cells] - int($slvt_cap * [llength $logic_cells])}]
if {$excess > 0} {
  set ranked {}
  foreach cell $slvt_cells {
    set slack [get_property [lindex [get_pins -of_objects $cell -filter "direction == output"] 0] slack_max]
    lappend ranked [list $cell $slack]
  }
  foreach entry [lrange [lsort -real -decreasing -index 1 $ranked] 0 [expr {$excess - 1}]] {
    set cell [lindex $entry 0]
    replace_cell [get_full_name $cell] [regsub {_SL$} [get_property $cell ref_name] {_L}]
  }
  estimate_parasitics -placement
  repair_timing -setup -sequence "sizeup" -skip_vt_swap
}
detailed_placement

check_placement -verbose -report_file_name $reports/check_placement.txt
check_macros
check_supplies
estimate_parasitics -placement
check_unconstrained

# reports
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/place_setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_limits.txt
report_design_area

proc report_summary {stage} {
  set logic_cells [get_cells -filter "ref_name !~ $::tap_master && ref_name !~ $::sram_master"]
  set slvt_cells [get_cells -filter "ref_name =~ *_ASAP7_75t_SL"]
  set core [[ord::get_db_block] getCoreArea]
  set dbu [[ord::get_db_block] getDefUnits]
  set cell_area 0.0
  foreach cell [get_cells] {
    set master [[ord::get_db] findMaster [get_property $cell ref_name]]
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  puts [format "%s: WNS %.1f ps, TNS %.1f ps, worst hold %.1f ps, %d cells, SLVT %.1f%%, utilization %.1f%%" \
    $stage [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
    [expr {[sta::worst_slack_cmd min] * 1e12}] [llength $logic_cells] \
    [expr {100.0 * [llength $slvt_cells] / [llength $logic_cells]}] \
    [expr {100.0 * $cell_area / ([$core dx] * [$core dy] / double($dbu * $dbu))}]]
}
report_summary Placed

write_db $build_dir/4_place.odb
write_def $build_dir/4_place.def
write_verilog -remove_cells $tap_master $build_dir/4_place.v

# trial global route
# It is not saved: it shows congestion at the pins and the reserved M6 tracks, and the timing on routed wires.
global_route -allow_congestion -verbose -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/route_setup.txt
report_summary "Global route"

# The equivalence check takes the scan outputs off both sides, so this copy of the netlist has no scan_out port.
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells $tap_master $build_dir/4_place_equivalence.v
