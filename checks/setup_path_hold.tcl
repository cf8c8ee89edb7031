set check setup_path_hold
set check_input [expr {[info exists ::env(CHECK_NETLISTS)] ? [lindex $::env(CHECK_NETLISTS) 0] : ""}]
source [file dirname [info script]]/common.tcl

# Hold buffers on the worst setup paths of one level at SS, as the router's hold repair names them. A path within the
# setup uncertainty of a miss counts as setup-critical, and any hold buffer on it is listed by name.
set path_count 20
set critical_slack 33

read_corner_libraries SS
foreach netlist [require_environment CHECK_NETLISTS] {
  require_file $netlist
  read_verilog $netlist
}
link_design [require_environment CHECK_TOP]
read_parasitics SS
read_mode_constraints [require_environment CHECK_SDC]

set report [open [require_environment CHECK_REPORT] w]
puts $report [format "%-8s %-8s %s" slack buffers endpoint]
set critical 0
set on_critical 0
foreach path [find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack] {
  set slack [get_property $path slack]
  set buffers {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    set cell [get_cells -quiet -of_objects $pin]
    if {[llength $cell] > 0 && [regexp {^hold[0-9]+$} [get_full_name $cell]]} {
      lappend buffers [get_full_name $cell]
    }
  }
  set buffers [lsort -unique $buffers]
  puts $report [format "%-8.1f %-8d %s %s" $slack [llength $buffers] [get_full_name [get_property $path endpoint]] $buffers]
  if {$slack < $critical_slack} {
    incr critical
    incr on_critical [llength $buffers]
  }
}
close $report
finish 1 "$on_critical hold buffers on $critical of the $path_count worst setup paths under $critical_slack ps, report in [require_environment CHECK_REPORT]"
