proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {![get_property [get_cells -of_objects $pin] is_macro]} {
      lappend pins $pin
    }
  }
  return $pins
}

# arrival of the clock's rising edge at each pin, midway between its early and late arrival
proc clock_arrivals {corner clock pins} {
  set arrivals {}
  foreach pin $pins {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {[regexp "\\($clock \\^\\) r (\[-\\d.\]+):(\[-\\d.\]+)" $text - early late]} {
      lappend arrivals [expr {($early + $late) / 2.0}]
    }
  }
  if {[llength $arrivals] != [llength $pins]} {
    fail "[expr {[llength $pins] - [llength $arrivals]}] pins have no arrival of $clock at $corner"
  }
  return $arrivals
}

proc spread {values} {
  set values [lsort -real $values]
  return [list [lindex $values 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $values end]]
}

proc total_negative_slack {corner} {
  set total 0.0
  foreach path [find_timing_paths -path_delay max -scenes $corner -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
    set total [expr {$total + [get_property $path slack]}]
  }
  return $total
}

# worst transition over both corners, on data pins and on clock pins apart, and the data pins over the B0 limit
# The test inputs are freed while slews are read, as sign-off reads them, and the level's constraints are then read again.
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
  read_level_constraints
  return [list $data $clock $over]
}

proc hold_ends_within {margin} {
  set ends 0
  foreach corner {ss ff} {
    incr ends [llength [find_timing_paths -path_delay min -scenes $corner -slack_max $margin -group_path_count 100000 -endpoint_path_count 1]]
  }
  return $ends
}

# The hold buffers of the kit are barred with the other thin cells, but they give the most delay for their area.
proc repair_hold {} {
  set before [llength [get_cells *]]
  unset_dont_use $::hold_buffer_cells
  repair_timing -hold -hold_margin $::hold_margin {*}$::hold_repair_options
  set_dont_use $::hold_buffer_cells
  return [expr {[llength [get_cells *]] - $before}]
}

proc route_in_detail {} {
  tee -variable route_log [list detailed_route -output_drc $::drc_report -or_seed $::route_seed -verbose 1]
  set counts [regexp -all -inline {Number of violations = (\d+)} $route_log]
  if {[llength $counts] == 0} {
    fail "no violation count in the detailed route's report"
  }
  return [lindex $counts end]
}

# Each corner reads the parasitics on its own, as sign-off does. The arguments go to the extraction as they are.
proc time_extracted {args} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules {*}$args
  set spef $::build_dir/6_route.spef
  write_spef $spef
  foreach corner {ss ff} {
    read_spef -corner $corner $spef
  }
  read_level_constraints
}
