set summary $::env(HANDOFF_SUMMARY)
set runs $::env(HANDOFF_RUNS)
set columns {revision level mode corner spef setup_wns_ps setup_tns_ps hold_wns_ps hold_tns_ps}

set rows {}
foreach session $::env(HANDOFF_SESSIONS) {
  set file [open $session]
  set row [split [string trim [read $file]] ,]
  close $file
  if {[llength $row] != [llength $columns]} {
    puts "Error: $session holds no figures"
    exit 1
  }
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
puts $file "Timing of the hand-off views"
puts $file "============================"
puts $file ""
foreach {revision run} $runs {
  puts $file "[string toupper $revision] is timed from $run."
}
puts $file ""
puts $file "Each level is timed in OpenSTA from its final netlist and SPEF with its revision's constraints, one mode at"
puts $file "one corner a session. The top is timed with the lane's timing model at the same corner. The kit has one set of"
puts $file "extraction rules and the flow writes SPEFs for SS and FF alone, so TT reads the SS SPEF. Slack and total"
puts $file "negative slack are in ps."
puts $file ""
puts $file ".. list-table::"
puts $file "   :header-rows: 1"
puts $file ""
set headings {revision level mode corner SPEF "setup WNS" "setup TNS" "hold WNS" "hold TNS"}
set first 1
foreach line [list $headings {*}$rows] {
  if {!$first} {
    set line [lreplace $line 0 0 [string toupper [lindex $line 0]]]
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
