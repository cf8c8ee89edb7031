source [file dirname [info script]]/../flow/engine_settings.tcl
source $flow_dir/lane_checks.tcl
source [file dirname [info script]]/common.tcl
set start_dir $::env(ENGINE_B0_START)
set func_sdc $::env(ENGINE_B0_SDC)
set shift_sdc $::env(ENGINE_B0_SHIFT_SDC)

# A0 layout in both modes
read_engine_corners
read_db $start_dir/7_final.odb
set block [ord::get_db_block]

# The top's database holds the A0 lane's abstract. The B0 lane's abstract is read as a library of its own, named
# after its copy here, and takes that place at every lane with the same pins.
set lane_abstract $build_dir/smj_lane_b0.lef
file copy -force $lane_lef $lane_abstract
read_lef $lane_abstract
set b0_lane [[[ord::get_db] findLib [file rootname [file tail $lane_abstract]]] findMaster $lane_master]
foreach name $lane_names {
  if {![[$block findInst $name] swapMaster $b0_lane]} {
    fail "$name cannot take the B0 lane's abstract"
  }
}

set fast_libs [lmap lib $slow_libs {string map {_SS_ _FF_} $lib}]
define_modes [concat $slow_libs $lane_lib_slow] [concat $fast_libs $lane_lib_fast]

read_parasitics $start_dir/7_final_SS.spef $start_dir/7_final_FF.spef
set ::clock_tree_built 1
read_mode_constraints
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
pad_cells

# violations before
set a0_cells [cell_places]
set a0_macros [macro_places]
detailed_route -check_only -output_drc $reports/b0_route_a0.rpt -verbose 0
set a0_markers [route_markers $reports/b0_route_a0.rpt]
report_violations A0 $reports/b0_violations_a0.txt

set clock_cells [hold_clock_network]
puts "Clock network: [llength $clock_cells] cells left as they are"

# Hold is repaired to 0 ps under the B0 constraints, where sign-off fails it. On parasitics from the same extraction
# as the sign-off's, the ECO read the top's hold within 0.7 ps of the sign-off's at FF (engine-area-b0-2).
# Transitions are mended with the A0 repair's margin under the limit.
set hold_target 0
set transition_target [expr {$repair_max_transition - $repair_slew_margin}]

# A further round starts from the extracted wires of the last, where that leaves a miss. A moved wire laid again can
# push a neighbour off its track, which the next round lays again. On the mended RTL the grade's closing stage laid
# five wires again, then two in each of three rounds, each over by less than the round before, and was clean after
# the fourth (trial mend-4).
for {set round 1} {$round <= 6} {incr round} {
  set before [cell_places]
  remove_fillers
  global_route -start_incremental

  # transitions
  # Transitions are mended ahead of hold, whose repair then sees the stronger drivers. The test inputs are freed
  # while transitions are read, as sign-off reads them. The moved result wires' buffers are dont_touch, and the far
  # end's transition there is the wire's. Where the detailed router wove such a wire across several reserved tracks,
  # its wire is cleared and laid again from the guide of its own track, which the database keeps.
  unset_case_analysis [get_ports $case_ports]
  lassign [mend_transitions $transition_target $repair_max_transition] resized buffered open open_nets
  read_func_constraints
  set relaid 0
  foreach name $open_nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [regexp {^result_wire\d+$} $name] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr relaid
    }
  }
  if {$relaid > 0} {
    puts "Transitions: $relaid moved result wires laid again"
    incr open -$relaid
  }

  # hold
  # Many hold ends are head registers that are setup-critical too. Repair keeps every setup slack, and a delay cell
  # at an end that it leaves is taken back where it breaks setup.
  unset_dont_use $hold_buffer_cells
  repair_timing -hold -hold_margin $hold_target -skip_cell_moves {*}$hold_repair_options
  set delay_cells [delay_hold_ends $hold_target]
  set_dont_use $hold_buffer_cells

  # new and resized cells
  set locked [lock_unchanged $before]
  legalize
  release_locked $locked
  lassign [changed_cells $before] added changed moved removed
  set cleared [clear_wires [concat $added $changed $moved]]
  global_route -end_incremental
  puts [format "Round %d: %d cells added, %d resized, %d moved and %d removed, %d delay cells at hold ends, %d drivers resized and %d buffers for transitions, %d nets left open, %d wires cleared" \
    $round [llength $added] [llength $changed] [llength $moved] [llength $removed] $delay_cells $resized $buffered \
    $open $cleared]

  # fillers
  filler_placement $filler_cells
  global_connect
  check_placement -verbose -report_file_name $reports/b0_check_placement.txt
  check_supplies

  set markers [route_again $reports/b0_route.rpt]
  puts "Round $round: [llength $markers] router markers"
  # The database and DEF are written before extraction, which drops the router's patches.
  write_db $build_dir/7_final.odb
  write_def $build_dir/7_final.def

  # parasitics, from OpenROAD as in the flow's final stage
  set ::env(ENGINE_EXTRACT_DEF) $build_dir/7_final.def
  set ::env(ENGINE_EXTRACT_SPEF) $build_dir/7_final
  if {[catch {exec openroad -threads $thread_count -no_init -no_splash -exit $flow_dir/engine_extract.tcl \
      > $build_dir/logs/b0_extract_$round.log 2>@1}]} {
    fail "extraction stopped, see $build_dir/logs/b0_extract_$round.log"
  }
  read_parasitics $build_dir/7_final_SS.spef $build_dir/7_final_FF.spef
  set violations $reports/b0_violations_round_$round.txt
  lassign [report_violations "Round $round" $violations] ends pins wns
  # Another round would find nothing that it may change when no hold end is left and no more pins are over than
  # the nets that this round left open and did not lay again.
  if {$ends == 0 && $pins <= $open} {
    break
  }
}
file copy -force $violations $reports/b0_violations_b0.txt

# netlists
write_verilog -remove_cells [list $tap_master {*}$filler_cells] $build_dir/7_final.v
write_verilog -include_pwr_gnd $build_dir/7_final_power.v

# paths
foreach scene $scenes {
  lassign $scene mode corner name
  report_checks -path_delay max -scenes $name -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > $reports/b0_setup_${mode}_[string tolower $corner].txt
  report_checks -path_delay min -scenes $name -group_path_count 10 -digits 1 \
    > $reports/b0_hold_${mode}_[string tolower $corner].txt
}

# changes and targets
set total [report_changes $a0_cells $reports/b0_changes.txt]
check_targets $ends $pins $wns $total $a0_cells $clock_cells $a0_macros $markers $a0_markers
