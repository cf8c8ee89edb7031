set handoff [file dirname [file normalize [info script]]]

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc readable {path} {
  if {![file isfile $path] || ![file readable $path]} {
    error "cannot read $path"
  }
  return $path
}

# A report is written to a file in the session's folder and read back for its figure.
proc reported {name pattern} {
  set file [open $name]
  set text [read $file]
  close $file
  if {![regexp -line $pattern $text - value]} {
    error "no figure in $name"
  }
  return $value
}

set revision [expr {[info exists ::env(HANDOFF_REVISION)] ? $::env(HANDOFF_REVISION) : "?"}]
set level [expr {[info exists ::env(HANDOFF_LEVEL)] ? $::env(HANDOFF_LEVEL) : "?"}]
set mode [expr {[info exists ::env(HANDOFF_MODE)] ? $::env(HANDOFF_MODE) : "?"}]
set corner [expr {[info exists ::env(HANDOFF_CORNER)] ? $::env(HANDOFF_CORNER) : "?"}]
set session "timing_session $revision $level $mode $corner"

if {[catch {
  set liberty_dir [setting HANDOFF_LIBERTY_DIR]
  foreach name {HANDOFF_REVISION HANDOFF_LEVEL HANDOFF_MODE HANDOFF_CORNER} {
    setting $name
  }
  set views $handoff/$revision/$level

  # libraries
  # The cells' libraries come first, since the first library read sets the time unit and the SRAM's is in ns. The
  # SRAM has a typical view only, which every corner takes.
  foreach flavour {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set found [glob -nocomplain $liberty_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_2*.lib*]
      if {[llength $found] != 1} {
        error "no single $group $flavour library at $corner in $liberty_dir"
      }
      read_liberty [readable [lindex $found 0]]
    }
  }
  read_liberty [readable $liberty_dir/fakeram_256x64.lib]
  if {$level eq "smj_engine"} {
    read_liberty [readable $handoff/$revision/smj_lane/smj_lane_$corner.lib]
  }

  # netlist and parasitics
  # The kit has one set of extraction rules, so TT reads the SS SPEF.
  read_verilog [readable $views/$level.v]
  link_design -no_black_boxes $level
  read_spef [readable $views/${level}_[string map {TT SS} $corner].spef]
  report_parasitic_annotation

  # constraints
  # A constraint that names nothing only warns, so the reading is logged and any warning fails the session.
  set sdc [readable $views/${level}_$mode.sdc]
  log_begin read_sdc.log
  if {[catch {read_sdc $sdc} message]} {
    error "[file tail $sdc]: $message"
  }
  log_end
  set file [open read_sdc.log]
  set warnings [regexp -all -inline -line {^Warning.*$} [read $file]]
  close $file
  if {[llength $warnings] > 0} {
    error "[file tail $sdc]: [lindex $warnings 0]"
  }

  report_checks -path_delay max -group_path_count 5 -digits 1
  report_checks -path_delay min -group_path_count 5 -digits 1

  # A side without a constrained path has no slack to hand off, so it fails rather than reading as infinite.
  set figures {}
  foreach side {max min} {
    report_worst_slack -$side -digits 1 > worst_$side.rpt
    report_tns -$side -digits 1 > tns_$side.rpt
    set worst [reported worst_$side.rpt "^worst slack $side (\\S+)"]
    set total [reported tns_$side.rpt "^tns $side (\\S+)"]
    if {![string is double -strict $worst] || abs($worst) > 1e9} {
      error "no constrained $side path"
    }
    lappend figures $worst $total
  }

  # An endpoint that no clock reaches has no slack in the figures above, so the count is handed off with them.
  check_setup -unconstrained_endpoints > unconstrained.rpt
  set file [open unconstrained.rpt]
  set unconstrained [expr {[regexp {There are (\d+) unconstrained endpoints} [read $file] - count] ? $count : 0}]
  close $file
  lappend figures $unconstrained
} message]} {
  puts "$session: FAIL, [string map {\n " "} $message]"
  exit 1
}

if {[info exists ::env(HANDOFF_FIGURES)] && $::env(HANDOFF_FIGURES) ne ""} {
  set file [open $::env(HANDOFF_FIGURES) w]
  puts $file [join [list $revision $level $mode $corner {*}$figures] ,]
  close $file
}
puts "$session: pass, setup [lindex $figures 0] ps, hold [lindex $figures 2] ps, [lindex $figures 4] unconstrained endpoints"
exit 0
