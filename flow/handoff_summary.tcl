set summary $::env(HANDOFF_SUMMARY)
set runs $::env(HANDOFF_RUNS)
set signoff_run $::env(HANDOFF_SIGNOFF_RUN)
set columns {revision level mode corner setup_wns_ps setup_tns_ps hold_wns_ps hold_tns_ps unconstrained_endpoints
  signoff_setup_ps signoff_hold_ps setup_difference_ps hold_difference_ps}

proc stop {message} {
  puts "Error: $message"
  exit 1
}

# A revision such as a0 is named in capitals and any other by its folder.
proc revision_name {revision} {
  if {[regexp {^[a-z][0-9]+$} $revision]} {
    return [string toupper $revision]
  }
  return "``$revision``"
}

# sign-off figures
# The report's figures are a flat object of numbers in ns, such as setup_slack_func_SS_ns.
set figures {}
foreach {revision level report} $::env(HANDOFF_SIGNOFF_REPORTS) {
  if {![file readable $report]} {
    stop "cannot read the sign-off report $report"
  }
  set file [open $report]
  set text [read $file]
  close $file
  if {![regexp {"figures"\s*:\s*\{([^\{\}]*)\}} $text - found]} {
    stop "$report holds no figures"
  }
  dict set figures $revision $level [list $report $found]
}

proc signoff_slack {figures revision level side mode corner} {
  lassign [dict get $figures $revision $level] report found
  set name ${side}_slack_${mode}_${corner}_ns
  if {![regexp "\"$name\"\\s*:\\s*(\[-0-9.eE+\]+)" $found - value] || ![string is double -strict $value]} {
    stop "$report has no $name"
  }
  return [expr {$value * 1000.0}]
}

set rows {}
foreach session $::env(HANDOFF_SESSIONS) {
  if {![file readable $session]} {
    stop "cannot read $session"
  }
  set file [open $session]
  set row [split [string trim [read $file]] ,]
  close $file
  if {[llength $row] != 9} {
    stop "$session holds no figures"
  }
  lassign $row revision level mode corner setup_wns setup_tns hold_wns hold_tns unconstrained
  set signoff_setup [signoff_slack $figures $revision $level setup $mode $corner]
  set signoff_hold [signoff_slack $figures $revision $level hold $mode $corner]
  lappend row [format %.1f $signoff_setup] [format %.1f $signoff_hold] \
    [format %+.1f [expr {$setup_wns - $signoff_setup}]] [format %+.1f [expr {$hold_wns - $signoff_hold}]]
  lappend rows $row
}

set file [open $summary.csv w]
puts $file [join $columns ,]
foreach row $rows {
  puts $file [join $row ,]
}
close $file

# The table keeps the order of the sessions, revision by revision.
set file [open $summary.rst w]
puts $file "Timing of the hand-off"
puts $file "======================"
puts $file ""
foreach {revision run} $runs {
  puts $file "[revision_name $revision] is timed from $run."
}
puts $file ""
puts $file "Each level is timed in OpenSTA by ``timing_session.tcl`` from the handed-off netlist, SPEF and constraints"
puts $file "and the kit's libraries alone, one mode at one corner a session, started in an empty folder. The top is timed"
puts $file "with the lane's timing model at the same corner. The kit has one set of extraction rules, so TT reads the SS"
puts $file "SPEF. A session is run from any folder as follows, with the revision, level, mode and corner of its"
puts $file "choice. It ends with a line that says pass or FAIL, and exits with 1 on any error."
puts $file ""
puts $file "::"
puts $file ""
set example [lindex $runs 0]
puts $file "    HANDOFF_LIBERTY_DIR=\$FLOW_HOME/platforms/asap7/lib/NLDM HANDOFF_REVISION=$example HANDOFF_LEVEL=smj_lane \\"
puts $file "      HANDOFF_MODE=func HANDOFF_CORNER=SS sta -no_init -exit HANDOFF/timing_session.tcl"
puts $file ""
puts $file "An endpoint that no clock reaches has no slack, so each session also counts its unconstrained endpoints."
puts $file "In shift mode the kit's clock gates pass no clock in OpenSTA while their scan enable is held high, which"
puts $file "leaves the registers behind them untimed there."
puts $file ""
puts $file "The sign-off's slack is that of $signoff_run for the same revision, level, mode and corner. A difference is"
puts $file "the handed-off worst slack less the sign-off's. Slack and total negative slack are in ps."
puts $file ""
puts $file ".. list-table::"
puts $file "   :header-rows: 1"
puts $file ""
set headings {revision level mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS" "unconstrained endpoints"
  "sign-off setup" "sign-off hold" "setup difference" "hold difference"}
set first 1
foreach line [list $headings {*}$rows] {
  if {!$first} {
    set line [lreplace $line 0 0 [revision_name [lindex $line 0]]]
    set line [lreplace $line 1 1 "``[lindex $line 1]``"]
  }
  set first 0
  set bullet "   * -"
  foreach cell $line {
    puts $file "$bullet $cell"
    set bullet "     -"
  }
}
close $file
puts "Summary: [llength $rows] sessions in $summary.csv and $summary.rst"
