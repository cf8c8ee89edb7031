set check handoff_timing
set check_script [info script]
set check_input [expr {[info exists ::env(CHECK_NETLISTS)] ? [lindex $::env(CHECK_NETLISTS) 0] : ""}]
source [file dirname [info script]]/../checks/common.tcl

# The timing of the hand-off reads its libraries, netlists, parasitics and constraints as the project's own checks do,
# one mode at one corner a session.
lassign [require_environment CHECK_SESSION] mode sdc corner
require_file $sdc
read_flat_design $corner
read_mode_constraints $sdc
report_checks -path_delay max -group_path_count 5 -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1

# A side without a constrained path has no slack to hand off, so it fails rather than reading as infinite.
set figures {}
foreach side {max min} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  if {abs($worst) > 1e9} {
    fail "no constrained $side path in $mode at $corner"
  }
  lappend figures [format %.1f $worst] [format %.1f $total]
}

set spef {}
foreach {spef_corner cell path} [environment_value CHECK_PARASITICS] {
  if {$spef_corner eq $corner} {
    lappend spef [file tail $path]
  }
}
set figures_path [require_environment HANDOFF_FIGURES]
file mkdir [file dirname $figures_path]
set file [open $figures_path w]
puts $file [join [list [require_environment HANDOFF_REVISION] [require_environment CHECK_TOP] $mode $corner \
  [join $spef " "] {*}$figures] ,]
close $file
finish 1 "$mode at $corner, setup [lindex $figures 0] ps, hold [lindex $figures 2] ps"
