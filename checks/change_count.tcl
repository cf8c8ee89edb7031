set check change_count
set check_input [expr {[info exists ::env(CHECK_LAYOUT)] ? $::env(CHECK_LAYOUT) : ""}]
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/start_and_final.tcl
set change_limit 0.04

lassign [read_start_and_final] start final
set was [layout_cells $start]
set now [layout_cells $final]
if {[dict size $was] == 0} {
  fail "the A0 layout has no standard cells"
}

# changes by kind
# A resized cell that also moved counts as both, as sign-off's frozen figures count it.
set kinds {added resized moved removed}
foreach kind $kinds {
  set changed($kind) {}
}
dict for {name cell} $now {
  if {![dict exists $was $name]} {
    lappend changed(added) [list $name {*}$cell]
    continue
  }
  lassign [dict get $was $name] old_master old_place
  lassign $cell master place
  if {$master ne $old_master} {
    lappend changed(resized) [list $name "$old_master to $master" $place]
  }
  if {$place ne $old_place} {
    lappend changed(moved) [list $name $master "$old_place to $place"]
  }
}
dict for {name cell} $was {
  if {![dict exists $now $name]} {
    lappend changed(removed) [list $name {*}$cell]
  }
}

# added cells by purpose
# Repair names each buffer that it inserts by its purpose and a number: hold repair and the ECO's own hold cells
# 'hold', design repair the limit that the buffer mends, and the ECO's own slew buffers 'transition_buffer'. A delay
# cell added under another name counts with the hold cells too.
set purposes {hold "hold delay cells" transition "transition fixes" other "other cells"}
foreach purpose [dict keys $purposes] {
  set added($purpose) 0
}
set stems [dict create]
foreach entry $changed(added) {
  lassign $entry name master
  if {[regexp {^hold_?[0-9]+$} $name] || [string match HB* $master]} {
    incr added(hold)
  } elseif {[regexp {^(transition_buffer|load_slew|slew_buffer|max_cap|max_length|fanout|wire)_?[0-9]+$} $name]} {
    incr added(transition)
  } else {
    incr added(other)
  }
  dict incr stems [expr {[regexp {^([A-Za-z_]+?)_?[0-9]+$} $name - stem] ? $stem : "other names"}]
}

set counted [expr {[llength $changed(added)] + [llength $changed(resized)] + [llength $changed(moved)]}]
set share [expr {double($counted) / [dict size $was]}]

# report
if {[environment_value CHECK_REPORT] ne ""} {
  file mkdir [file dirname $::env(CHECK_REPORT)]
  set report [open $::env(CHECK_REPORT) w]
  puts $report "Changes of $check_input against $::env(CHECK_START)"
  puts $report ""
  puts $report [format "%-24s %8s" kind cells]
  foreach kind $kinds {
    puts $report [format "%-24s %8d" $kind [llength $changed($kind)]]
  }
  dict for {purpose words} $purposes {
    puts $report [format "%-24s %8d" "added $words" $added($purpose)]
  }
  puts $report [format "%-24s %8d" "A0 cells" [dict size $was]]
  puts $report ""
  puts $report "added cells by name"
  foreach {stem count} [lsort -stride 2 -integer -decreasing -index 1 $stems] {
    puts $report [format "  %-22s %8d" $stem $count]
  }
  foreach kind $kinds {
    puts $report ""
    puts $report "$kind"
    foreach entry [lsort -index 0 $changed($kind)] {
      puts $report "  [join $entry {, }]"
    }
  }
  close $report
}

finish [expr {$share <= $change_limit}] [format "%d added (%d hold delay cells, %d transition fixes, %d others), %d resized and %d moved\
  of %d A0 cells (%.2f%%, at most %.0f%%), and %d removed" \
  [llength $changed(added)] $added(hold) $added(transition) $added(other) [llength $changed(resized)] [llength $changed(moved)] \
  [dict size $was] [expr {100.0 * $share}] [expr {100.0 * $change_limit}] [llength $changed(removed)]]
