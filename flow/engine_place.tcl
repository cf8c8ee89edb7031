source [file dirname [info script]]/engine_settings.tcl
source $flow_dir/lane_checks.tcl

read_engine_views
read_db $build_dir/3_pdn.odb
read_constraints $::env(ENGINE_SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# regions
# Each group of the top's registers gets an inclusive region where the plan puts it.
# Logic whose loads all lie in one group joins it, so that a wide multiplexer is spread with its registers.
proc lane_box {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc insts_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return $area
}

proc make_region {name x0 y0 x1 y1} {
  set insts [dict get $::members $name]
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x0)}] [expr {round($y0)}] [expr {round($x1)}] [expr {round($y1)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  set area [insts_area $insts]
  set box_area [expr {double($x1 - $x0) * ($y1 - $y0)}]
  set square [expr {double($::dbu) * $::dbu}]
  puts [format "Region %s: %d instances, %.0f um2 in %.0f um2 (%.0f%%)" $name [llength $insts] \
    [expr {$area / $square}] [expr {$box_area / $square}] [expr {100.0 * $area / $box_area}]]
}

set group_prefixes {}
for {set k 0} {$k < 8} {incr k} {
  dict set group_prefixes stream_$k [list "g_stream\[$k\].u_outer_slice." "g_stream\[$k\].u_inner_slice."]
}
foreach port {0 1} {
  dict set group_prefixes output_$port [list "u_result_merge.g_port\[$port\].u_output_slice."]
  set prefixes [list "u_result_merge.g_port\[$port\]."]
  for {set k [expr {4 * $port}]} {$k < 4 * $port + 4} {incr k} {
    lappend prefixes "u_result_merge.g_transit\[$k\]."
  }
  dict set group_prefixes merge_$port $prefixes
}
if {$grade eq "1ghz"} {
  dict set group_prefixes readout {u_engine_regs.response_read_data u_engine_regs.lane_write_data}
}
dict set group_prefixes configuration {u_engine_regs. u_axil_slave. u_cfg_clock_mux. u_core_reset_sync. u_cfg_reset_sync.}

set owner [dict create]
set members [dict create]
foreach name [dict keys $group_prefixes] {
  dict set members $name {}
}
foreach inst [$block getInsts] {
  # the database keeps the escapes of bus brackets in names
  set inst_name [string map {\\ {}} [$inst getName]]
  dict for {name prefixes} $group_prefixes {
    foreach prefix $prefixes {
      if {[string equal -length [string length $prefix] $prefix $inst_name]} {
        dict set owner $inst $name
        dict lappend members $name $inst
        break
      }
    }
    if {[dict exists $owner $inst]} {
      break
    }
  }
}
dict for {name insts} $members {
  if {[llength $insts] == 0} {
    fail "no instance matches region $name"
  }
}

foreach pass {1 2 3 4} {
  set joined 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $owner $inst] || [$master isBlock] || [$master isSequential] || [$master getName] eq $tap_master} {
      continue
    }
    set groups {}
    foreach term [$inst getITerms] {
      if {![$term isOutputSignal] || [$term getNet] eq "NULL"} {
        continue
      }
      if {[llength [[$term getNet] getBTerms]] > 0} {
        lappend groups port
      }
      foreach load [[$term getNet] getITerms] {
        set load_inst [$load getInst]
        if {$load_inst ne $inst} {
          lappend groups [expr {[dict exists $owner $load_inst] ? [dict get $owner $load_inst] : "none"}]
        }
      }
    }
    set groups [lsort -unique $groups]
    # A cell that drives only ports, such as the inverter after an output register, joins the group of its drivers.
    # Outside every region it stood past the merge's region, and the result outputs ran some 500 um to their pins.
    if {$groups eq "port"} {
      set groups {}
      foreach term [$inst getITerms] {
        if {![$term isInputSignal] || [$term getNet] eq "NULL"} {
          continue
        }
        foreach driver [[$term getNet] getITerms] {
          if {[$driver isOutputSignal]} {
            set driver_inst [$driver getInst]
            lappend groups [expr {[dict exists $owner $driver_inst] ? [dict get $owner $driver_inst] : "none"}]
          }
        }
      }
      set groups [lsort -unique $groups]
    }
    if {[llength $groups] == 1 && [lindex $groups 0] ni {none port}} {
      dict set owner $inst [lindex $groups 0]
      dict lappend members [lindex $groups 0] $inst
      incr joined
    }
  }
  puts "Regions: $joined cells join by their loads in pass $pass"
}

set halo [expr {round($lane_halo * $dbu)}]
set core [$block getCoreArea]
lassign [lane_box u_lane_4] - - - spine_bottom
lassign [lane_box u_lane_0] west_end spine_top - -
lassign [lane_box u_lane_3] - - east_end -
set spine_bottom [expr {$spine_bottom + $halo}]
set spine_top [expr {$spine_top - $halo}]
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]

# Each lane's stream slices lie in the spine beside the lane's input pins.
# In the grade the spine's rows nearest the lane are left out of the region for the fabric ports' buffers below. Inside it,
# cells of no group beside the buffers could only be legalized outside the region, and two were moved 64 and 131 um
# along their row, where their wires reached 356 ps (engine-grade-10).
set port_buffer_rows [expr {$grade eq "1ghz" ? 2 : 0}]
set row_pitch [expr {round($row_height * $dbu)}]
for {set k 0} {$k < 8} {incr k} {
  lassign [pin_span u_lane_$k {outer_* inner_*}] x0 x1
  lassign [expr {$k < 4 ? [list $spine_middle [expr {$spine_top - $port_buffer_rows * $row_pitch}]]
    : [list [expr {$spine_bottom + $port_buffer_rows * $row_pitch}] $spine_middle]}] y0 y1
  make_region stream_$k $x0 $y0 $x1 $y1
}

# The transit slices and the merge of each result port lie in the spine under the result pins of lanes 3 and 7.
# Where the pins span too little for them at the region density, the region grows westwards.
foreach port {0 1} lane {u_lane_3 u_lane_7} {
  lassign [pin_span $lane {res_*}] x0 x1
  lassign [expr {$port == 0 ? [list $spine_middle $spine_top] : [list $spine_bottom $spine_middle]}] y0 y1
  set width [expr {[insts_area [dict get $members merge_$port]] / $region_density / ($y1 - $y0)}]
  make_region merge_$port [expr {min($x0, $x1 - $width)}] $y0 $x1 $y1
}

# output registers at the east edge, beside their port's pins
set east_x0 [expr {$east_end + $halo}]
make_region output_0 $east_x0 $spine_middle [$core xMax] [$core yMax]
make_region output_1 $east_x0 [$core yMin] [$core xMax] $spine_middle

# configuration, clock multiplexer and reset synchronizers at the west end
make_region configuration [$core xMin] [$core yMin] [expr {$west_end - $halo}] [$core yMax]

# In the 1.0 GHz grade the read data and write merge registers, with the multiplexer that selects a lane's status, lie
# in the spine under the configuration and status pins of lanes 1 and 5. At the west end the status of lanes 3 and 7
# ran some 540 um to them, and the read missed by 1.1 ps at 1.0 ns (engine-grade-1). The region stops short of the
# result pins and the channel, whose repeaters the detailed placer would push out of it.
if {$grade eq "1ghz"} {
  lassign [pin_span u_lane_1 {cfg_*}] readout_x0 -
  lassign [pin_span u_lane_1 {res_*}] readout_x1 -
  make_region readout $readout_x0 $spine_bottom $readout_x1 $spine_top
}

# Fabric inputs stay unbuffered. A buffer at a pin above a lane can only be legalized into a channel,
# and its wire would then cross the lane, where only M7 is free.
set_dont_touch [get_nets -of_objects [get_ports {outer_t* inner_t*} -filter "direction == input"]]

# result buses
# The moved result wires get their repeaters before placement, so that the placer sees where they come down to the
# transit slices, and their steering holds for the routes that placement looks at.
place_bus_repeaters

steer_buses

# pin corners
# The partial blockages steer global placement only. They are taken out after it, since check_placement counts each
# tap under them as a fault.
set corners {}
foreach name $lane_names {
  lassign [lane_box $name] x0 y0 x1 y1
  set corner_x0 [expr {($x0 - $halo) / double($dbu)}]
  set corner_x1 [expr {($x0 + $corner_width * $dbu) / double($dbu)}]
  lassign [expr {$y0 > $spine_middle ? [list $spine_middle $y0] : [list $y1 $spine_middle]}] corner_y0 corner_y1
  lappend corners [create_blockage -region [list $corner_x0 [expr {$corner_y0 / double($dbu)}] $corner_x1 \
    [expr {$corner_y1 / double($dbu)}]] -max_density $corner_density]
}
pad_cells

# first placement, for the chains
global_placement -density $place_density {*}$global_placement_options
source $flow_dir/scan_stitch.tcl
global_connect

# timing-driven placement
global_placement -timing_driven -routability_driven -skip_initial_place -density $place_density {*}$global_placement_options
foreach corner $corners {
  odb::dbBlockage_destroy $corner
}

# fabric port buffers
# In the grade each fabric port's buffer is placed once the cells have their places, on the free site nearest its pin in
# the spine's rows by its lane's edge, and fixed, and the slices' cells are then legalized around it. Buffered in the
# clock-tree stage, legalization put some up to 26 um into the spine, where the wire from the port reached 109.6 ps
# (engine-grade-7) and 111.1 ps (engine-grade-8). Placed before global placement, they left the output slice of result
# port 1 spread over the spine and missed setup by 261 ps after placement (engine-grade-9).
if {$grade eq "1ghz"} {
  set fabric_inputs [get_nets -of_objects [get_ports {outer_t* inner_t*} -filter "direction == input"]]
  unset_dont_touch $fabric_inputs
  set fabric_buffers 0
  foreach bterm [$block getBTerms] {
    if {![regexp {^(outer|inner)_t} [$bterm getName]] || [$bterm getNet] eq "NULL"} {
      continue
    }
    lassign [$bterm getFirstPinLocation] - x y
    set lane ""
    foreach name [expr {$y > [$core yMax] ? [lrange $lane_names 0 3] : [lrange $lane_names 4 7]}] {
      lassign [lane_box $name] x0 - x1 -
      if {$x >= $x0 && $x <= $x1} {
        set lane $name
      }
    }
    if {$lane eq ""} {
      fail "[$bterm getName] lies over no lane"
    }
    set port [get_ports [$bterm getName]]
    set cell [expr {[$bterm getIoType] eq "INPUT" ? $port_buffer : $fabric_output_buffer}]
    lassign [free_site [spine_rows $lane] $x [[[ord::get_db] findMaster $cell] getWidth]] left row_y orient
    set location [list [expr {$left / double($dbu)}] [expr {$row_y / double($dbu)}]]
    if {[$bterm getIoType] eq "INPUT"} {
      set buffer [insert_buffer -buffer_cell $cell -net [get_nets -of_objects $port] -location $location \
        -buffer_name port_buffer -net_name port_buffer]
    } else {
      set buffer [insert_buffer -buffer_cell $cell -load_pins $port -location $location \
        -buffer_name port_buffer -net_name port_buffer]
    }
    set inst [$block findInst [get_full_name $buffer]]
    $inst setOrient $orient
    $inst setLocation $left $row_y
    $inst setPlacementStatus FIRM
    incr fabric_buffers
  }
  set_dont_touch [get_nets -of_objects [get_ports {outer_t* inner_t*}]]
  puts "Fabric port buffers: $fabric_buffers placed by the lanes' edges"
}

estimate_parasitics -placement
repair_design {*}$repair_design_options -max_wire_length $repair_wire_length

# Nets held constant by case analysis get no wire in the estimate, so the trees of scan_en and test_mode,
# which reach every scan flop and every lane, are repaired with the case analysis lifted and the constraints read again.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design {*}$repair_design_options -max_wire_length $repair_wire_length
read_constraints $::env(ENGINE_SDC)
legalize
# setup repair on the long wires between the west end and the far lanes
estimate_parasitics -placement
repair_timing -setup
global_connect
legalize
check_placement -verbose -report_file_name $reports/check_placement.txt
check_macros
check_supplies
estimate_parasitics -placement

# reports
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/place_setup.txt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 > $reports/place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_limits.txt
# the ten worst ends, failing or not, with where their time goes
report_failing_paths -format tsv -slack_max 1111 -max_count 10 -file $reports/place_worst.tsv
tee -file $reports/place_unconstrained.txt {check_setup -unconstrained_endpoints -verbose}
set cells 0
set flops 0
set cell_area 0.0
set free_area [expr {double([$core dx]) * [$core dy]}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set free_area [expr {$free_area - $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    if {[$master getName] ne $tap_master} {
      incr cells
    }
    if {[$master isSequential]} {
      incr flops
    }
  }
}
report_design_area
report_buses "Placed"
puts [format "Placed: WNS %.1f ps, TNS %.1f ps, worst hold %.1f ps, %d cells, %d flops, %.0f um2 of cells, utilization %.1f%% outside the lanes" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] $cells $flops [expr {$cell_area / $dbu / $dbu}] \
  [expr {100.0 * $cell_area / $free_area}]]

write_db $build_dir/4_place.odb
write_def $build_dir/4_place.def
write_verilog -remove_cells $tap_master $build_dir/4_place.v
