set check lane_budgets
set check_script [info script]
set check_input [expr {[info exists ::env(CHECK_NETLISTS)] ? [lindex $::env(CHECK_NETLISTS) 0] : ""}]
source [file dirname [info script]]/../checks/common.tcl

# Each lane pin's time on the engine's side, counted as the lane's own constraints count it: an input's late arrival
# after the lane's mean clock arrival, and for an output the time from its required arrival back to the lane's mean
# clock edge one period on, less the setup uncertainty. The worst of the eight lanes is taken for each pin.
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

read_flat_design SS
read_mode_constraints [require_environment CHECK_SDC]
set period [get_property [get_clocks core_clk] period]
set uncertainty [require_environment CHECK_SETUP_UNCERTAINTY]
puts "core_clk period $period ps"
# Pin properties read before the timing is first brought up to date crash the timer.
report_checks -path_delay max > /dev/null

# An unclocked pin, such as one that case analysis holds, has no arrival and is left out.
proc late_arrival {pin} {
  set arrivals {}
  foreach edge {rise fall} {
    set arrival [get_property $pin arrival_max_$edge]
    if {$arrival ne "" && abs($arrival) < 1e6} {
      lappend arrivals $arrival
    }
  }
  return [expr {[llength $arrivals] > 0 ? [tcl::mathfunc::max {*}$arrivals] : ""}]
}

proc required {pin} {
  set slack [get_property $pin slack_max]
  set arrival [late_arrival $pin]
  if {$slack eq "" || abs($slack) > 1e6 || $arrival eq ""} {
    return ""
  }
  return [expr {$arrival + $slack}]
}

set worst {}
foreach lane [get_cells -filter "ref_name == smj_lane"] {
  set name [get_full_name $lane]
  set clock_pins {}
  foreach pin [get_pins $name/*/CLK] {
    if {[get_property $pin is_clock]} {
      lappend clock_pins $pin
    }
  }
  set arrivals {}
  foreach pin $clock_pins {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {![regexp {\(core_clk \^\) r [-\d.]+:([-\d.]+)} $text - late]} {
      fail "no arrival of core_clk at [get_full_name $pin]"
    }
    lappend arrivals $late
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "%s: %d register clock pins, mean arrival %.1f ps" $name [llength $arrivals] $mean]
  foreach {group patterns} $groups {
    foreach pattern $patterns {
      foreach pin [get_pins $name/$pattern] {
        set inside [get_pins -quiet -of_objects [get_nets $name/[lindex [split [get_full_name $pin] /] end]]]
        set need ""
        if {[get_property $pin direction] eq "input"} {
          foreach load $inside {
            if {[get_property $load direction] eq "input" && [late_arrival $load] ne ""} {
              set value [expr {[late_arrival $load] - $mean}]
              set need [expr {$need eq "" ? $value : max($need, $value)}]
            }
          }
        } else {
          foreach driver $inside {
            if {[get_property $driver direction] eq "output"} {
              set at [required $driver]
              if {$at ne ""} {
                set need [expr {$mean + $period - $uncertainty - $at}]
              }
            }
          }
        }
        if {$need eq ""} {
          continue
        }
        if {![dict exists $worst $group] || $need > [lindex [dict get $worst $group] 0]} {
          dict set worst $group [list $need [get_full_name $pin]]
        }
      }
    }
  }
}

set report [open [require_environment CHECK_REPORT] w]
foreach {group patterns} $groups {
  if {![dict exists $worst $group]} {
    fail "no timed pin in group $group"
  }
  lassign [dict get $worst $group] need pin
  puts $report [format "%-14s %8.1f  %s" $group $need $pin]
  puts [format "%-14s %8.1f  %s" $group $need $pin]
}
close $report
finish 1 "engine's time at each lane pin group in [require_environment CHECK_REPORT]"
