set check clock_slew
set check_script [info script]
set check_input [expr {[info exists ::env(CHECK_LAYOUT)] ? $::env(CHECK_LAYOUT) : ""}]
source [file dirname [info script]]/common.tcl
set slew_limit 80.0

# one mode at one corner
# Every pin of the clock network counts: tree buffers, clock gates, the clock multiplexer, register and SRAM clock pins.
if {[info exists ::env(CHECK_SESSION)]} {
  lassign $::env(CHECK_SESSION) mode sdc corner
  read_corner_libraries $corner
  read_layout $check_input
  read_parasitics $corner
  read_mode_constraints $sdc
  set count 0
  set worst_slew -1.0
  set worst_pin ""
  foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin]} {
      continue
    }
    incr count
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew > $slew_limit} {
      puts "measured [list over [get_full_name $pin] $slew]"
    }
  }
  if {$count == 0} {
    fail "no clock network in $mode"
  }
  puts "measured [list worst $worst_pin $worst_slew $count]"
  exit 0
}

require_file $check_input
set violations {}
set worst_slew -1.0
set pins 0
foreach line [run_sessions [require_environment CHECK_MODES] {SS TT FF}] {
  lassign $line mode corner kind pin slew count
  if {$kind eq "over"} {
    lappend violations [list $slew [format "%s at %s: %s %.1f ps" $mode $corner $pin $slew]]
  } elseif {$slew > $worst_slew} {
    set worst_slew $slew
    set worst "$pin in $mode at $corner"
  }
  if {$kind eq "worst"} {
    set pins [expr {max($pins, $count)}]
  }
}
foreach entry [lrange [lsort -real -decreasing -index 0 $violations] 0 49] {
  puts [lindex $entry 1]
}
finish [expr {[llength $violations] == 0}] [format "worst clock slew %.1f ps at %s, %d slews over %.0f ps among %d clock pins in every mode and corner" \
  $worst_slew $worst [llength $violations] $slew_limit $pins]
