source [file dirname [info script]]/lane_settings.tcl
source [file dirname [info script]]/lane_checks.tcl
source [file dirname [info script]]/lane_timing.tcl
set build_dir $::env(LANE_BUILD_DIR)
set reports $build_dir/reports

read_lane_corners
read_db $build_dir/4_place.odb
read_constraints $::env(LANE_SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_dont_use *_ASAP7_75t_SL

set block [ord::get_db_block]
set dbu [$block getDefUnits]

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams $inst
  }
}

# SRAM clocks
# The tree builder would put the SRAMs on a macro tree of their own, clocked well before the registers around them.
# Their clock pins are cut here and joined to the register tree once it is built.
set sram_nets {}
foreach sram $srams {
  set term [$sram findITerm $sram_clock_pin]
  lappend sram_nets [$term getNet]
  $term disconnect
}

clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer {*}$clock_tree_options

proc is_buffer {inst} {
  return [regexp {^BUF} [[$inst getMaster] getName]]
}

proc register_sinks {net} {
  set count 0
  foreach term [$net getITerms] {
    set master [[$term getInst] getMaster]
    if {[$term isInputSignal] && [sta::is_clock [sta::find_pin [$term getName /]]]
        && [regexp {^(SDF|DFF)} [$master getName]]} {
      incr count
    }
  }
  return $count
}

# leaf buffers below a net, through buffers alone, so that no clock gate lies between
proc tree_leaves {net} {
  set leaves {}
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {[$term isInputSignal] && [is_buffer $inst]} {
      set below [[$inst findITerm Y] getNet]
      if {[register_sinks $below] > 0} {
        lappend leaves $inst
      }
      lappend leaves {*}[tree_leaves $below]
    }
  }
  return $leaves
}

# Each SRAM gets a buffer of its own beside its clock pin, fed from the net that feeds the nearest leaf buffer
# of its own clock, so that it is clocked with the registers.
set sram_leaves [lmap net $sram_nets {tree_leaves $net}]
set halo [expr {round($sram_halo * $dbu)}]
foreach sram $srams leaves $sram_leaves {
  set term [$sram findITerm $sram_clock_pin]
  if {[llength $leaves] == 0} {
    fail "the clock of [$sram getName] has no leaf buffer"
  }
  lassign [$term getAvgXY] - pin_x pin_y
  set box [$sram getBBox]
  set nearest {}
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq {} || $distance < [lindex $nearest 1]} {
      set nearest [list $leaf $distance]
    }
  }
  set leaf [lindex $nearest 0]
  $term connect [[$leaf findITerm A] getNet]
  set outward [expr {$pin_x > ([$box xMin] + [$box xMax]) / 2 ? 1 : -1}]
  set x [expr {($pin_x + $outward * 2 * $halo) / double($dbu)}]
  insert_buffer -buffer_cell [[$leaf getMaster] getName] -load_pins [list [$term getName /]] \
    -location [list $x [expr {$pin_y / double($dbu)}]] -buffer_name sram_clock -net_name sram_clock
  puts [format "SRAM clock: %s from the net of %s, %.1f um away" [$sram getName] [$leaf getName] \
    [expr {[lindex $nearest 1] / double($dbu)}]]
}

# A gated clock of a few registers may be left without a buffer of its own.
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL" && [register_sinks $net] > 0} {
      insert_buffer -buffer_cell $clock_buffer -net [$net getName] -buffer_name gated_clock -net_name gated_clock
      puts "Gated clock: [$net getName] of [$inst getName] buffered"
    }
  }
}
global_connect

# The chains were stitched by place, so most hops crossed between leaves and gated clocks and took hold buffers.
source [file dirname [info script]]/scan_order.tcl

# Port budgets follow the tree once the constraints are read again, on estimates of the tree's wires.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $::env(LANE_SDC)
set_propagated_clock [all_clocks]
set hold_buffers [repair_lane_timing -placement]
detailed_placement
check_placement -verbose -report_file_name $reports/cts_check_placement.txt
check_supplies

# reports
# The constraints are read once more, so that the reports hold the SDC's own limits and the placed registers' mean arrival.
estimate_parasitics -placement
read_constraints $::env(LANE_SDC)
check_unconstrained
report_clock_latency -digits 1 > $reports/cts_clock.txt
report_clock_skew -digits 1 >> $reports/cts_clock.txt
report_clock_skew -hold -digits 1 >> $reports/cts_clock.txt
foreach corner {ss ff} {
  report_checks -path_delay max -scenes $corner -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/cts_setup_$corner.txt
  report_checks -path_delay min -scenes $corner -group_path_count 10 -digits 1 > $reports/cts_hold_$corner.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_limits.txt
report_cell_usage
report_lane_timing "Clock tree"
puts "Clock tree: $hold_buffers hold buffers"
if {[sta::max_slew_violation_count] > 0} {
  fail "[sta::max_slew_violation_count] pins break the SDC's transition limits"
}

write_db $build_dir/5_cts.odb
