set check flat_timing
set check_script [info script]
set check_input [expr {[info exists ::env(CHECK_NETLISTS)] ? [lindex $::env(CHECK_NETLISTS) 0] : ""}]
source [file dirname [info script]]/common.tcl

# one mode at one corner
if {[info exists ::env(CHECK_SESSION)]} {
  lassign $::env(CHECK_SESSION) mode sdc corner
  read_flat_design $corner
  read_mode_constraints $sdc
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1
  set figures {}
  foreach side {max min} {
    lappend figures [sta::time_sta_ui [sta::worst_slack_cmd $side]] [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  }
  puts "measured [list slack {*}$figures]"
  exit 0
}

foreach netlist [require_environment CHECK_NETLISTS] {
  require_file $netlist
}
set results [run_sessions [require_environment CHECK_MODES] {SS FF}]

# report
set report_path [require_environment CHECK_REPORT]
file mkdir [file dirname $report_path]
set report [open $report_path w]
puts $report "Flat timing of [require_environment CHECK_TOP]"
puts $report ""
puts $report [format "%-14s %-64s %s" role sha256 file]
set inputs {}
foreach netlist [require_environment CHECK_NETLISTS] {
  lappend inputs netlist $netlist
}
foreach {corner cell spef} [require_environment CHECK_PARASITICS] {
  lappend inputs "$cell $corner" $spef
}
foreach {mode sdc} $::env(CHECK_MODES) {
  lappend inputs $mode $sdc
}
foreach {role path} $inputs {
  puts $report [format "%-14s %-64s %s" $role [lindex [exec sha256sum $path] 0] $path]
}
puts $report ""
puts $report [format "%-6s %-6s %12s %12s %12s %12s" mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
set worst {}
set passed 1
foreach line $results {
  lassign $line mode corner kind setup_wns setup_tns hold_wns hold_tns
  puts $report [format "%-6s %-6s %12.1f %12.1f %12.1f %12.1f" $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
  lappend worst [format "%s %s setup %.1f ps, hold %.1f ps" $mode $corner $setup_wns $hold_wns]
  if {$setup_wns < 0 || $hold_wns < 0} {
    set passed 0
  }
}
puts $report "All figures are in ps."
close $report
finish $passed "worst slack [join $worst {; }], report in $report_path"
