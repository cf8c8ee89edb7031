set check lane_budgets
set check_script [info script]
set check_input [expr {[info exists ::env(CHECK_NETLISTS)] ? [lindex $::env(CHECK_NETLISTS) 0] : ""}]
source [file dirname [info script]]/common.tcl

# Each lane pin's time on the engine's side, counted as the lane's own constraints count it, against the lane's
# budgets. The maximum is timed flat at SS. An input's is its late arrival after the lane's mean late clock arrival,
# and an output's the time from its required arrival back to the lane's mean late clock edge one period on, less the
# setup uncertainty. The minimum is timed flat at FF. An input's is its early arrival after the lane's mean early clock
# arrival, and an output's the outside delay that would give the lane's own hold check at the pin the hold slack
# that the flat timing finds through it. The worst of the eight lanes is taken for each group.
set groups {
  streams {outer_tdata* outer_tvalid outer_tlast outer_tuser* inner_tdata* inner_tvalid inner_tlast inner_tuser*}
  ready {outer_tready inner_tready}
  reset {rst_n}
  result_ready {res_tready}
  results {res_tdata* res_tvalid res_tlast res_tuser*}
  configuration {cfg_join_type* cfg_command* cfg_select* cfg_write cfg_write_data*}
  status {stat_data* stat_busy stat_overflow}
  scan_inputs {scan_in* scan_en test_mode}
  scan_outputs {scan_out*}
}

# An unclocked pin, such as one that case analysis holds, has no arrival and is left out.
proc arrival {pin side} {
  set arrivals {}
  foreach edge {rise fall} {
    set arrival [get_property $pin arrival_${side}_$edge]
    if {$arrival ne "" && abs($arrival) < 1e6} {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals] == 0} {
    return ""
  }
  return [expr {$side eq "max" ? [tcl::mathfunc::max {*}$arrivals] : [tcl::mathfunc::min {*}$arrivals]}]
}

# one corner a session
if {[info exists ::env(CHECK_SESSION)]} {
  lassign $::env(CHECK_SESSION) mode sdc corner
  set side [expr {$corner eq "FF" ? "min" : "max"}]
  read_flat_design $corner
  read_mode_constraints $sdc
  set period [get_property [get_clocks core_clk] period]
  set uncertainty [require_environment CHECK_LANE_SETUP_UNCERTAINTY]
  set hold_uncertainty [require_environment CHECK_LANE_HOLD_UNCERTAINTY]
  # Pin properties read before the timing is first brought up to date crash the timer.
  report_checks -path_delay $side > /dev/null
  foreach lane [get_cells -filter "ref_name == smj_lane"] {
    set name [get_full_name $lane]
    set arrivals {}
    foreach pin [get_pins $name/*/CLK] {
      if {![get_property $pin is_clock]} {
        continue
      }
      with_output_to_variable text [list report_arrival -digits 3 $pin]
      if {![regexp {\(core_clk \^\) r ([-\d.]+):([-\d.]+)} $text - early late]} {
        fail "no arrival of core_clk at [get_full_name $pin]"
      }
      lappend arrivals [expr {$side eq "min" ? $early : $late}]
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    foreach {group patterns} $groups {
      foreach pattern $patterns {
        foreach pin [get_pins $name/$pattern] {
          set inside [get_pins -quiet -of_objects [get_nets $name/[lindex [split [get_full_name $pin] /] end]]]
          foreach load $inside {
            set time ""
            if {[get_property $pin direction] eq "input" && [get_property $load direction] eq "input"} {
              set at [arrival $load $side]
              if {$at ne ""} {
                set time [expr {$at - $mean}]
              }
            } elseif {[get_property $pin direction] eq "output" && [get_property $load direction] eq "output"} {
              set slack [get_property $load slack_$side]
              set at [arrival $load $side]
              if {$slack ne "" && abs($slack) < 1e6 && $at ne ""} {
                if {$side eq "max"} {
                  set time [expr {$mean + $period - $uncertainty - ($at + $slack)}]
                } else {
                  set time [expr {$slack - $at + $mean + $hold_uncertainty}]
                }
              }
            }
            if {$time ne ""} {
              puts "measured [list $group $time [get_full_name $pin]]"
            }
          }
        }
      }
    }
  }
  exit 0
}

# the lane's budgets, as its constraints give them before the tree
read_corner_libraries SS
read_verilog [require_environment CHECK_LANE_NETLIST]
link_design smj_lane
set ::clock_tree_built 0
read_sdc [require_environment CHECK_LANE_SDC]
set written [file rootname [require_environment CHECK_REPORT]]_lane.sdc
write_sdc -no_timestamp $written
set budgets {}
set file [open $written]
foreach line [split [read $file] \n] {
  if {[regexp {^set_clock_uncertainty -(setup|hold) ([-\d.]+) (?:\[get_clocks \{?)?core_clk(?:\}?\])?$} $line - side value]} {
    set ::env(CHECK_LANE_[string toupper $side]_UNCERTAINTY) $value
    continue
  }
  if {![regexp {^set_(input|output)_delay ([-\d.]+) .*-(min|max) .*\[get_ports (?:\{([^\}]+)\}|(\S+))\]$} $line - direction value side port bare]} {
    continue
  }
  if {$port eq ""} {
    set port $bare
  }
  foreach {group patterns} $groups {
    foreach pattern $patterns {
      if {[string match $pattern $port]} {
        dict lappend budgets "$group $side" $value
      }
    }
  }
}
close $file

set results [run_sessions [list func [require_environment CHECK_SDC]] {SS FF}]
set worst {}
foreach line $results {
  lassign $line mode corner group time pin
  set side [expr {$corner eq "FF" ? "min" : "max"}]
  set key "$group $side"
  if {![dict exists $worst $key]
      || ($side eq "max" && $time > [lindex [dict get $worst $key] 0])
      || ($side eq "min" && $time < [lindex [dict get $worst $key] 0])} {
    dict set worst $key [list $time $pin]
  }
}

set report [open [require_environment CHECK_REPORT] w]
puts $report [format "%-14s %-4s %9s %9s  %s" group side engine budget pin]
set passed 1
set missed {}
foreach {group patterns} $groups {
  foreach side {max min} {
    set key "$group $side"
    if {![dict exists $worst $key]} {
      fail "no timed pin in group $group at [expr {$side eq "max" ? "SS" : "FF"}]"
    }
    if {![dict exists $budgets $key]} {
      fail "the lane's constraints give group $group no $side budget"
    }
    set values [lsort -unique -real [dict get $budgets $key]]
    if {[llength $values] != 1} {
      fail "the lane's $side budgets of group $group differ: $values"
    }
    set budget [lindex $values 0]
    lassign [dict get $worst $key] time pin
    set within [expr {$side eq "max" ? $time <= $budget : $time >= $budget}]
    if {!$within} {
      set passed 0
      lappend missed [format "%s %s %.1f against %g" $group $side $time $budget]
    }
    puts $report [format "%-14s %-4s %9.1f %9g  %s%s" $group $side $time $budget $pin [expr {$within ? "" : "  over"}]]
  }
}
puts $report "All figures are in ps. An input or output is within its maximum budget at or under it, and within its minimum at or over it."
close $report
if {$passed} {
  finish 1 "every lane pin group within its budgets, report in [require_environment CHECK_REPORT]"
}
finish 0 "[join $missed {; }], report in [require_environment CHECK_REPORT]"
