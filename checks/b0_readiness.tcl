set check b0_readiness
set check_script [info script]
set check_input [expr {[info exists ::env(CHECK_LAYOUT)] ? $::env(CHECK_LAYOUT) : ""}]
source [file dirname [info script]]/common.tcl
set transition_limit 110.0
set change_limit 0.04

# An endpoint is counted where its A0 hold slack is under the 10 ps margin that the A0 flow repairs to. That margin
# covers B0's 5 ps more of hold uncertainty with 5 ps to spare, so a counted endpoint is one the flow left short.
set hold_slack_floor 10.0

# one mode at one corner
if {[info exists ::env(CHECK_SESSION)]} {
  lassign $::env(CHECK_SESSION) mode sdc corner
  read_corner_libraries $corner
  read_layout $check_input
  read_parasitics $corner
  read_mode_constraints $sdc

  # data nets over the transition limit, each taken at its slowest pin
  set slowest [dict create]
  foreach pin [get_pins -hierarchical *] {
    if {[sta::is_clock $pin]} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 0} {
      continue
    }
    set name [get_full_name $net]
    set slew [get_property $pin slew_max]
    if {![dict exists $slowest $name] || $slew > [dict get $slowest $name]} {
      dict set slowest $name $slew
    }
  }
  dict for {name slew} $slowest {
    if {$slew > $transition_limit} {
      puts "measured [list net $name $slew]"
    }
  }

  # hold endpoints under the floor
  set path_ends [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max $hold_slack_floor]
  foreach path_end $path_ends {
    puts "measured [list endpoint [get_full_name [$path_end pin]] [$path_end slack]]"
  }
  puts "measured [list nets [dict size $slowest]]"
  exit 0
}

require_file $check_input
set nets [dict create]
set endpoints [dict create]
foreach line [run_sessions [require_environment CHECK_MODES] {SS FF}] {
  lassign $line mode corner kind name value
  if {$kind eq "net"} {
    dict set nets $name 1
  } elseif {$kind eq "endpoint"} {
    dict set endpoints $name 1
  }
}

# Each slow net is taken to need one resized or added cell, and each hold endpoint one added buffer.
read_layout $check_input
set cells [llength [standard_cells]]
set touched [expr {[dict size $nets] + [dict size $endpoints]}]
set share [expr {double($touched) / $cells}]
if {[environment_value CHECK_REPORT] ne ""} {
  set report [open $::env(CHECK_REPORT) w]
  puts $report "data nets over [format %.0f $transition_limit] ps at SS or FF"
  foreach name [lsort [dict keys $nets]] {
    puts $report "  $name"
  }
  puts $report "hold endpoints under [format %.0f $hold_slack_floor] ps of A0 slack at SS or FF"
  foreach name [lsort [dict keys $endpoints]] {
    puts $report "  $name"
  }
  close $report
}
finish [expr {$share <= $change_limit}] [format "%d data nets over %.0f ps and %d hold endpoints under %.0f ps of A0 slack would touch %d of %d cells (%.2f%%, at most %.0f%%)" \
  [dict size $nets] $transition_limit [dict size $endpoints] $hold_slack_floor $touched $cells \
  [expr {100.0 * $share}] [expr {100.0 * $change_limit}]]
