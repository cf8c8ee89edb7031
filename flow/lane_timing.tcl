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
  read_constraints $::env(LANE_SDC)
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
  # The hold buffers of the kit are barred with the other thin cells, but they give the most delay for their area.
  set before [llength [get_cells *]]
  unset_dont_use $::hold_buffer_cells
  repair_timing -hold -hold_margin $::hold_margin {*}$::hold_repair_options
  set_dont_use $::hold_buffer_cells
  return [expr {[llength [get_cells *]] - $before}]
}

proc register_clock_pins {} {
  set pins {}
  foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
    if {![get_property [get_cells -of_objects $pin] is_macro]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc sram_clock_pins {} {
  return [get_pins -of_objects [get_cells -filter "ref_name == $::sram_master"] -filter "name == $::sram_clock_pin"]
}

# earliest, mean and latest arrival of the clock at these pins and corner, each midway between its early and late arrival
proc clock_arrivals {corner pins} {
  set arrivals {}
  foreach pin $pins {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {[regexp {\(core_clk \^\) r ([-\d.]+):([-\d.]+)} $text - early late]} {
      lappend arrivals [expr {($early + $late) / 2.0}]
    }
  }
  if {[llength $arrivals] != [llength $pins]} {
    fail "[expr {[llength $pins] - [llength $arrivals]}] clock pins have no arrival at $corner"
  }
  set arrivals [lsort -real $arrivals]
  return [list [lindex $arrivals 0] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [lindex $arrivals end]]
}

proc worst_slack {corner delay} {
  set path [find_timing_paths -path_delay $delay -scenes $corner]
  if {$path eq ""} {
    fail "no $delay path at $corner"
  }
  return [get_property $path slack]
}

proc total_negative_slack {corner} {
  set total 0.0
  foreach path [find_timing_paths -path_delay max -scenes $corner -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
    set total [expr {$total + [get_property $path slack]}]
  }
  return $total
}

# worst transition over both corners, on data pins and on clock pins apart, and the data pins over the B0 limit
# The test inputs are freed while slews are read, as sign-off reads them, and the constraints are then read again.
proc worst_transitions {} {
  unset_case_analysis [get_ports $::case_ports]
  set data 0.0
  set clock 0.0
  set over 0
  foreach pin [get_pins -hierarchical *] {
    set slew [get_property $pin slew_max]
    if {$slew eq ""} {
      continue
    }
    if {[get_property $pin is_clock]} {
      set clock [expr {max($clock, $slew)}]
    } else {
      set data [expr {max($data, $slew)}]
      if {$slew > $::repair_max_transition} {
        incr over
      }
    }
  }
  read_constraints $::env(LANE_SDC)
  return [list $data $clock $over]
}

proc hold_ends_within {margin} {
  set ends 0
  foreach corner {ss ff} {
    incr ends [llength [find_timing_paths -path_delay min -scenes $corner -slack_max $margin -group_path_count 100000 -endpoint_path_count 1]]
  }
  return $ends
}

proc report_lane_timing {title} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  foreach corner {ss ff} {
    lassign [clock_arrivals $corner [register_clock_pins]] first mean last
    lassign [clock_arrivals $corner [sram_clock_pins]] sram_first - sram_last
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
