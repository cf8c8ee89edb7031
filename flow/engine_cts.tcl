source [file dirname [info script]]/engine_settings.tcl
source $flow_dir/lane_checks.tcl
source $flow_dir/engine_timing.tcl

read_engine_corners
read_db $build_dir/4_place.odb
pad_cells
read_constraints $::env(ENGINE_SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
# the spine's first rows beside the upper and the lower lanes
set halo [expr {round($lane_halo * $dbu)}]
set spine_top [expr {[[[$block findInst u_lane_0] getBBox] yMin] - $halo}]
set spine_bottom [expr {[[[$block findInst u_lane_4] getBBox] yMax] + $halo}]

# port buffers
# Sign-off wants a buffer or an inverter between each port and the logic, where repair left none.
# The clock ports get theirs from the tree. Each buffer stands at its port, except at the fabric ports above the lanes,
# which have no row near them. Their buffers stand in the spine's first row beside the lane, straight below or above
# the port, so that the wire from the port runs over the lane on M7 alone and stays unbuffered.
# Buffers by the slices took the wire on through the crowded spine on M2 and M3, at up to 240 ps of transition.
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports || $net eq "NULL"} {
    continue
  }
  set masters [lmap term [$net getITerms] {[[$term getInst] getMaster] getName}]
  if {[llength [lsearch -all -inline -not -regexp $masters {^(BUF|INV|TIE)}]] == 0} {
    continue
  }
  set port [get_ports [$bterm getName]]
  set fabric [regexp {^(outer|inner)_t} [$bterm getName]]
  $net setDoNotTouch 0
  lassign [$bterm getFirstPinLocation] - x y
  if {$fabric} {
    set y [expr {$y > [$core yMax] ? $spine_top : $spine_bottom}]
  }
  set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  if {[$bterm getIoType] eq "INPUT"} {
    insert_buffer -buffer_cell $port_buffer -net [get_nets -of_objects $port] -location $location \
      -buffer_name port_buffer -net_name port_buffer
  } else {
    set cell [expr {$fabric ? $fabric_output_buffer : $port_buffer}]
    insert_buffer -buffer_cell $cell -load_pins $port -location $location -buffer_name port_buffer -net_name port_buffer
  }
  incr port_buffers
}
# fabric wires over the lanes stay as they are
set_dont_touch [get_nets -of_objects [get_ports {outer_t* inner_t*} -filter "direction == input"]]
# In the grade the ready outputs' wires over the lanes stay as well. Design repair could not bring the port's
# transition under the target on global-route estimates and put two more buffers ahead of the port at each call,
# 20 in all and 360 ps on outer_tready[0] (engine-grade-5).
if {$grade eq "1ghz"} {
  set_dont_touch [get_nets -of_objects [get_ports {outer_tready* inner_tready*}]]
}
legalize
puts "Port buffers: $port_buffers ports buffered"

# In the grade the fabric ports' buffers keep the places found here. Setup repair moved some up to 65 um into the spine,
# and the wire from the port then ran on through the spine at up to 252 ps of transition (engine-grade-6).
if {$grade eq "1ghz"} {
  foreach bterm [$block getBTerms] {
    if {[regexp {^(outer|inner)_t} [$bterm getName]] && [$bterm getNet] ne "NULL"} {
      foreach term [[$bterm getNet] getITerms] {
        if {[string match port_buffer* [[$term getInst] getName]]} {
          [$term getInst] setPlacementStatus FIRM
        }
      }
    }
  }
}

# clock gates
# The RTL's ICGx1 gates drive the root of their gated branch through tens of microns of wire, at up to 92 ps of transition,
# and their branches then arrive up to 70 ps apart. Stronger gates let the tree builder balance the branches within 30 ps.
foreach inst [get_cells -filter "ref_name =~ ICGx1_*"] {
  replace_cell [get_full_name $inst] $clock_gate
}
legalize
# clock tree
# A gated clock of a few registers may be left without a buffer of its own.
proc register_sinks {net} {
  set count 0
  foreach term [$net getITerms] {
    if {[$term isInputSignal] && [regexp {^(SDF|DFF)} [[[$term getInst] getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

# The tree builder legalizes its buffers outside the regions of their registers, up to 70 um away. Each buffer whose
# loads all belong to one region moves to the middle of its loads and joins that region.
# A buffer that drives such buffers follows them in the next pass.
proc place_clock_buffers {} {
  set moved 0
  while {[set pass [move_clock_buffers]] > 0} {
    incr moved $pass
  }
  puts "Clock buffers: $moved moved to their loads' regions"
}

proc move_clock_buffers {} {
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_* [$inst getName]] || [$inst getGroup] ne "NULL"} {
      continue
    }
    set groups {}
    set x 0
    set y 0
    set loads 0
    foreach term [[[$inst findITerm Y] getNet] getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set load [$term getInst]
      lappend groups [$load getGroup]
      lassign [$load getLocation] load_x load_y
      incr x $load_x
      incr y $load_y
      incr loads
    }
    set groups [lsort -unique $groups]
    if {$loads == 0 || [llength $groups] != 1 || [lindex $groups 0] eq "NULL"} {
      continue
    }
    $inst setLocation [expr {$x / $loads}] [expr {$y / $loads}]
    [lindex $groups 0] addInst $inst
    incr moved
  }
  return $moved
}

# Each load of a clock tree that lies more than clock_net_reach from its driver gets a clock buffer halfway to it.
# The tree builder drove cfg_clk's branch from the west end to the read data registers in the spine over 236 um from
# one buffer, and the far buffer's input read 87.5 ps at SS against 80 (engine-grade-14). In the core clock's tree
# only branches that reach no lane are split, since repeaters on its trunk made four lanes up to 45 ps late
# (engine-grade-16). A core branch to the command edge detectors at the west edge ran 143 um from one buffer and
# read 84.5 ps at SS.
proc reaches_lane {inst} {
  foreach term [[[$inst findITerm Y] getNet] getITerms] {
    set load [$term getInst]
    if {![$term isInputSignal]} {
      continue
    }
    if {[[$load getMaster] getType] eq "BLOCK"} {
      return 1
    }
    if {[regexp {^BUF} [[$load getMaster] getName]] && [reaches_lane $load]} {
      return 1
    }
  }
  return 0
}

proc split_long_clock_nets {roots skip_lanes} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set reach [expr {round($::clock_net_reach * $dbu)}]
  set drivers $roots
  set far {}
  for {set k 0} {$k < [llength $drivers]} {incr k} {
    set inst [lindex $drivers $k]
    lassign [$inst getLocation] x0 y0
    foreach term [[[$inst findITerm Y] getNet] getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set load [$term getInst]
      set buffer [string match clkbuf_* [$load getName]]
      if {$buffer} {
        lappend drivers $load
      }
      if {$skip_lanes && ([[$load getMaster] getType] eq "BLOCK" || ($buffer && [reaches_lane $load]))} {
        continue
      }
      lassign [$load getLocation] x y
      if {abs($x - $x0) + abs($y - $y0) > $reach} {
        lappend far [list "[string map {\\ {}} [$load getName]]/[[$term getMTerm] getName]" \
          [expr {($x0 + $x) / 2.0 / $dbu}] [expr {($y0 + $y) / 2.0 / $dbu}]]
      }
    }
  }
  foreach load $far {
    lassign $load pin x y
    insert_buffer -buffer_cell $::clock_buffer -load_pins [get_pins $pin] -location [list $x $y] \
      -buffer_name clock_repeater -net_name clock_repeater
  }
  return [llength $far]
}

# Port budgets follow the tree once the constraints are read again, on estimates of the tree's wires.
proc build_clock_tree {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match lane_clock_delay* [$inst getName]] || [string match clock_repeater* [$inst getName]]} {
      remove_buffers [get_cells [$inst getName]]
    }
  }
  set_max_transition -clock_path $::clock_max_transition [all_clocks]
  clock_tree_synthesis -root_buf $::clock_buffer -buf_list $::clock_buffer -sink_clustering_size $::clock_sink_cluster \
    -distance_between_buffers $::clock_buffer_distance {*}$::clock_tree_options
  place_clock_buffers
  set block [ord::get_db_block]
  if {$::grade eq "1ghz"} {
    set split [split_long_clock_nets [list [$block findInst [lindex [split $::cfg_clock_pin /] 0]]] 0]
    puts "Clock nets: $split loads of cfg_clk's tree far from their drivers given a repeater halfway"
  }
  set core_roots {}
  foreach term [[[$block findBTerm clk] getNet] getITerms] {
    if {[$term isInputSignal] && [string match clkbuf_* [[$term getInst] getName]]} {
      lappend core_roots [$term getInst]
    }
  }
  set split [split_long_clock_nets $core_roots 1]
  puts "Clock nets: $split loads of core_clk's branches without a lane far from their drivers given a repeater halfway"
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm GCLK] getNet]
      if {$net ne "NULL" && [register_sinks $net] > 0} {
        insert_buffer -buffer_cell $::clock_buffer -net [$net getName] -buffer_name gated_clock -net_name gated_clock
        puts "Gated clock: [$net getName] of [$inst getName] buffered"
      }
    }
  }
  global_connect
  estimate_parasitics -placement
  set ::clock_tree_built 1
  read_constraints $::env(ENGINE_SDC)
  set_propagated_clock [all_clocks]
  balance_cfg_clock -placement
  if {$::grade eq "1ghz"} {
    balance_lane_clocks -placement
    assume_lane_budgets
  }
  legalize
}

build_clock_tree
report_engine_timing "Clock tree"

# repair
# Setup repair moves and sizes thousands of cells on the long wires across the die, which left leaves of the tree
# up to 100 um from their registers. The tree is built again for the repaired placement before hold is repaired.
repair_engine_setup -placement
puts "Slow nets: [buffer_slow_nets -placement] buffered"
build_clock_tree
report_engine_timing "Rebuilt clock tree"

# early hold buffers
# Setup repair pads hold on the first tree with plain buffers. The tree is built again and the scan hops are stitched
# again below, so those buffers left their ends some 14 ps over the margin in the median, and some drove nothing once
# the hops moved. They are taken out once the tree stands, and hold is repaired on the final tree alone.
puts "Early hold buffers: [remove_hold_buffers [hold_buffer_names]] removed"

source $flow_dir/scan_order.tcl
# Design repair buffers the new scan hops from weak registers.
repair_engine_design -placement
legalize
# fabric input delays
# An input whose loads all fall short of the hold margin and the fabric lead gets one delay cell amid its loads, named
# as hold repair names its buffers. Beside the port's buffer, its weak output drove the wire to the slice at over 200 ps.
estimate_parasitics -placement
set delayed 0
foreach port [get_ports {outer_t* inner_t*} -filter "direction == input"] {
  set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"]]
  if {[llength $buffer] != 1 || ![string match port_buffer* [get_full_name $buffer]]} {
    fail "[get_full_name $port] has no port buffer of its own"
  }
  set net [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
  set missed 1
  set x 0
  set y 0
  set loads [get_pins -of_objects $net -filter "direction == input"]
  foreach load $loads {
    set paths [find_timing_paths -path_delay min -through $load -scenes ff]
    if {[llength $paths] == 0 || [get_property [lindex $paths 0] slack] >= $hold_margin + $fabric_hold_lead} {
      set missed 0
    }
    lassign [[$block findInst [get_full_name [get_cells -of_objects $load]]] getLocation] load_x load_y
    incr x $load_x
    incr y $load_y
  }
  if {$missed} {
    set location [list [expr {$x / double([llength $loads]) / $dbu}] [expr {$y / double([llength $loads]) / $dbu}]]
    insert_buffer -buffer_cell $input_delay_cell -net [get_full_name $net] -location $location -buffer_name hold -net_name hold
    incr delayed
  }
}
legalize
puts "Fabric inputs: $delayed delayed"
set hold_buffers [repair_engine_hold -placement]
legalize
check_placement -verbose -report_file_name $reports/cts_check_placement.txt
check_supplies

# reports
# The constraints are read once more, so that the reports hold the SDC's own limits and the placed registers' mean arrival.
estimate_parasitics -placement
read_constraints $::env(ENGINE_SDC)
set_propagated_clock [all_clocks]
tee -file $reports/cts_unconstrained.txt {check_setup -unconstrained_endpoints -verbose}
report_clock_latency -include_internal_latency -digits 1 > $reports/cts_clock.txt
report_clock_skew -include_internal_latency -digits 1 >> $reports/cts_clock.txt
report_clock_skew -hold -include_internal_latency -digits 1 >> $reports/cts_clock.txt
foreach corner {ss ff} {
  report_checks -path_delay max -scenes $corner -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/cts_setup_$corner.txt
  report_checks -path_delay min -scenes $corner -group_path_count 10 -digits 1 > $reports/cts_hold_$corner.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_limits.txt
report_failing_paths -format tsv -slack_max 1111 -max_count 10 -file $reports/cts_worst.tsv
report_cell_usage
report_engine_timing "Repaired clock tree"
# Wires over the lanes run on M6 and M7, which the estimate here takes at the mean wire's 32 ohm/um, so the SDC's
# transition limits are judged on global routes.
puts "Repaired clock tree: $hold_buffers hold buffers, [sta::max_slew_violation_count] pins over the SDC's transition limits"

write_db $build_dir/5_cts.odb
