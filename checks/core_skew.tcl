set check core_skew
set check_script [info script]
set check_input [expr {[info exists ::env(CHECK_NETLISTS)] ? [lindex $::env(CHECK_NETLISTS) 0] : ""}]
source [file dirname [info script]]/common.tcl
set skew_limit 100.0

# one mode at one corner
# Each register's arrival is taken midway between its early and late arrival, as sign-off takes it. SRAMs and
# clock gates are no registers here. Every hierarchical instance at the top must hold core registers, so that a
# block that was read as a shell fails.
if {[info exists ::env(CHECK_SESSION)]} {
  lassign $::env(CHECK_SESSION) mode sdc corner
  read_flat_design $corner
  read_mode_constraints $sdc
  if {[llength [get_clocks -quiet core_clk]] == 0} {
    fail "no core_clk in $mode"
  }
  set counts [dict create top 0]
  foreach block [get_cells * -filter "is_hierarchical == 1"] {
    dict set counts [get_full_name $block] 0
  }
  set earliest {}
  set latest {}
  foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match fakeram_* [get_property $cell ref_name]]} {
      continue
    }
    if {[llength [get_pins -quiet -of_objects $cell -filter "direction == output && is_clock == 1"]] > 0} {
      continue
    }
    set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
    set name [get_full_name $pin]
    if {$earliest eq "" || $arrival < [lindex $earliest 1]} {
      set earliest [list $name $arrival]
    }
    if {$latest eq "" || $arrival > [lindex $latest 1]} {
      set latest [list $name $arrival]
    }
    set block [lindex [split $name /] 0]
    dict incr counts [expr {[dict exists $counts $block] ? $block : "top"}]
  }
  dict for {block count} $counts {
    puts "$block: $count core registers"
    if {$count == 0} {
      fail "$block has no core registers"
    }
  }
  puts "measured [list skew {*}$earliest {*}$latest [expr {[dict size $counts] - 1}]]"
  exit 0
}

foreach netlist [require_environment CHECK_NETLISTS] {
  require_file $netlist
}
set passed 1
set figures {}
foreach line [run_sessions [require_environment CHECK_MODES] {SS FF}] {
  lassign $line mode corner kind early_pin early_arrival late_pin late_arrival blocks
  set skew [expr {$late_arrival - $early_arrival}]
  lappend figures [format "%.1f ps at %s (%s at %.1f, %s at %.1f)" $skew $corner $early_pin $early_arrival $late_pin $late_arrival]
  if {$skew > $skew_limit} {
    set passed 0
  }
}
finish $passed "core_clk skew [join $figures {; }] over the top and $blocks blocks, at most [format %.0f $skew_limit] ps"
