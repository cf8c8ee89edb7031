source [file dirname [info script]]/common.tcl

# The shared procedures read the level's constraints again through this one.
proc read_level_constraints {} {
  read_constraints $::env(LANE_SDC)
}

proc logic_cells {} {
  return [get_cells -filter "ref_name !~ $::tap_master && ref_name !~ $::sram_master && ref_name !~ FILLER*"]
}

proc slvt_share {} {
  return [expr {[llength [get_cells -quiet -filter "ref_name =~ *_ASAP7_75t_SL"]] / double([llength [logic_cells]])}]
}

# Setup repair knows no cap on a flavour, so SLVT cells with the most slack go back to LVT until the share is within the cap.
proc cap_slvt {} {
  set slvt_cells [get_cells -quiet -filter "ref_name =~ *_ASAP7_75t_SL"]
  set excess [expr {[llength $slvt_cells] - int($::slvt_cap * [llength [logic_cells]])}]
  if {$excess <= 0} {
    return
  }
  set ranked {}
  foreach cell $slvt_cells {
    set slack [get_property [lindex [get_pins -of_objects $cell -filter "direction == output"] 0] slack_max]
    lappend ranked [list $cell $slack]
  }
  foreach entry [lrange [lsort -real -decreasing -index 1 $ranked] 0 [expr {$excess - 1}]] {
    set cell [lindex $entry 0]
    replace_cell [get_full_name $cell] [regsub {_SL$} [get_property $cell ref_name] {_L}]
  }
  puts "SLVT cap: $excess cells back to LVT"
}

# Sign-off holds the nets of the test inputs to the slew limits, though case analysis holds them in both modes,
# so design repair runs with them free. SLVT is offered to setup repair alone, and only on a miss, so that hold
# buffers and sized cells stay LVT.
proc repair_lane_timing {parasitics} {
  unset_case_analysis [get_ports $::case_ports]
  set_max_transition $::repair_max_transition [current_design]
  estimate_parasitics $parasitics
  repair_design {*}$::repair_design_options
  read_level_constraints
  set_max_transition $::repair_max_transition [current_design]
  estimate_parasitics $parasitics
  if {[sta::worst_slack_cmd max] < 0} {
    unset_dont_use *_ASAP7_75t_SL
    set_dont_use $::dont_use_cells
    repair_timing -setup
    set_dont_use *_ASAP7_75t_SL
    cap_slvt
    estimate_parasitics $parasitics
    repair_timing -setup -skip_vt_swap
  }
  return [repair_hold]
}

proc sram_clock_pins {} {
  return [get_pins -of_objects [get_cells -filter "ref_name == $::sram_master"] -filter "name == $::sram_clock_pin"]
}

proc worst_slack {corner delay} {
  set path [find_timing_paths -path_delay $delay -scenes $corner]
  if {$path eq ""} {
    fail "no $delay path at $corner"
  }
  return [get_property $path slack]
}

proc report_lane_timing {title} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  foreach corner {ss ff} {
    lassign [spread [clock_arrivals $corner core_clk [register_clock_pins core_clk]]] first mean last
    lassign [spread [clock_arrivals $corner core_clk [sram_clock_pins]]] sram_first - sram_last
    puts [format "%s, %s: WNS %.1f ps, TNS %.1f ps, worst hold %.1f ps, clock insertion %.1f to %.1f ps (mean %.1f), skew %.1f ps, SRAMs %.1f to %.1f ps" \
      $title [string toupper $corner] [worst_slack $corner max] [total_negative_slack $corner] [worst_slack $corner min] \
      $first $last $mean [expr {$last - $first}] $sram_first $sram_last]
  }
  lassign [worst_transitions] data clock over
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match FILLER* [$master getName]]} {
      set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
  }
  set core [$block getCoreArea]
  puts [format "%s: worst transition %.1f ps on data and %.1f ps on clock pins, %d cells, SLVT %.1f%%, utilization %.1f%%" \
    $title $data $clock [llength [logic_cells]] [expr {100.0 * [slvt_share]}] \
    [expr {100.0 * $cell_area / ([$core dx] * [$core dy] / double($dbu * $dbu))}]]
  puts [format "%s: B0 targets missed by %d data pins over %g ps and %d ends under %g ps of hold slack" \
    $title $over $::repair_max_transition [hold_ends_within $::hold_margin] $::hold_margin]
}
