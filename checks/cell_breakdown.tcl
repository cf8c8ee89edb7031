set check cell_breakdown
set check_input [expr {[info exists ::env(CHECK_LAYOUT)] ? $::env(CHECK_LAYOUT) : ""}]
source [file dirname [info script]]/common.tcl
set output [require_environment BREAKDOWN_OUTPUT]
set run [environment_value BREAKDOWN_RUN]

# Only the cells' functions are read from the libraries, so one corner serves.
read_corner_libraries SS
read_layout $check_input
set block [ord::get_db_block]
set design [$block getName]
set dbu [$block getDefUnits]

# A master is sequential when the timer counts any of its instances as a register.
set sequential [dict create]
foreach cell [all_registers -cells] {
  dict set sequential [get_property $cell ref_name] 1
}

# Repair names each buffer that it inserts by its purpose and a number, hold repair 'hold' and a number, and the tree
# builder 'clkbuf_' or 'clkinv_'. The flow's own clock buffers have names of their own, and any other cell of the tree
# is known by the clock net that it drives.
# The flow places the moved result buses' repeaters and spine buffers itself, under names of their own.
set repair_names {^(rebuffer|split|wire|load_slew|max_length|max_cap|fanout|port_buffer|slew_buffer|input|output|result_repeater|result_pin_buffer|result_landing_buffer)[0-9]+$}
set clock_names {^(clkbuf_|clkinv_|(gated_clock|sram_clock|cfg_clock_delay)[0-9]+$)}
set macro_kinds {smj_lane lanes fakeram_256x64 SRAMs}

proc drives_clock {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc master_class {master} {
  set name [$master getName]
  if {[$master isBlock]} {
    if {![dict exists $::macro_kinds $name]} {
      fail "no kind is known for the macro $name"
    }
    return [dict get $::macro_kinds $name]
  }
  if {![$master isCore]} {
    fail "$name is neither a macro nor a standard cell"
  }
  if {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} $name]} {
    return fill
  }
  if {[$master getType] eq "CORE_WELLTAP" || [regexp {^TAPCELL} $name]} {
    return taps
  }
  set library_cell [get_lib_cells -quiet */$name]
  if {[llength $library_cell] == 0} {
    fail "no library holds the cell $name"
  }
  if {[dict exists $::sequential $name]} {
    return flop
  }
  if {[get_property $library_cell is_buffer] || [get_property $library_cell is_inverter]} {
    return buffer
  }
  return logic
}

# count and area by kind
# Areas are summed in database units, which keeps them exact.
set classes [dict create]
set counts [dict create]
set areas [dict create]
set placed [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![dict exists $classes $master]} {
    dict set classes $master [master_class $master]
  }
  set kind [dict get $classes $master]
  set name [$inst getName]
  if {$kind in {logic buffer}} {
    if {[regexp {^hold[0-9]+$} $name]} {
      set kind hold
    } elseif {[regexp $clock_names $name] || [drives_clock $inst]} {
      set kind [expr {$kind eq "buffer" ? "clock buffer" : "clock gate"}]
    } elseif {$kind eq "buffer" && [regexp $repair_names $name]} {
      set kind repeater
    } else {
      set kind logic
    }
  } elseif {[$master isBlock]} {
    dict incr placed [$master getName]
  }
  dict incr counts $kind
  dict incr areas $kind [expr {[$master getWidth] * [$master getHeight]}]
}

proc count_of {kind} {
  return [expr {[dict exists $::counts $kind] ? [dict get $::counts $kind] : 0}]
}

proc area_of {kind} {
  set area [expr {[dict exists $::areas $kind] ? [dict get $::areas $kind] : 0}]
  return [expr {double($area) / $::dbu / $::dbu}]
}

proc thousands {number} {
  lassign [split $number .] whole fraction
  set text [string reverse $whole]
  regsub -all {(\d{3})(?=\d)} $text {\1,} text
  set text [string reverse $text]
  if {$fraction ne ""} {
    append text .$fraction
  }
  return $text
}

# table rows
set standard_kinds {
  logic logic
  flop flops
  {clock gate} {clock gates and clock logic}
  {clock buffer} {clock buffers and inverters}
  repeater repeaters
  hold {hold buffers}
}
set standard_count 0
set standard_area 0.0
foreach {kind label} $standard_kinds {
  incr standard_count [count_of $kind]
  set standard_area [expr {$standard_area + [area_of $kind]}]
}
if {$standard_count == 0} {
  fail "the layout has no standard cells"
}
set rows {}
foreach {kind label} $standard_kinds {
  if {[count_of $kind] > 0} {
    lappend rows [list $label [thousands [count_of $kind]] [thousands [format %.1f [area_of $kind]]] \
      [format %.2f%% [expr {100.0 * [area_of $kind] / $standard_area}]]]
  }
}
lappend rows [list "standard cells" [thousands $standard_count] [thousands [format %.1f $standard_area]] 100%]
set other_kinds {taps {taps and well ties} fill fill}
foreach {master kind} $macro_kinds {
  lappend other_kinds $kind $kind
}
foreach {kind label} $other_kinds {
  if {[count_of $kind] > 0} {
    lappend rows [list $label [thousands [count_of $kind]] [thousands [format %.1f [area_of $kind]]] ""]
  }
}

# A hardened block's own figures come from its breakdown, and the design's total counts every instance of it.
set figures [list $design $standard_count [format %.2f $standard_area]]
foreach path [environment_value BREAKDOWN_BLOCKS] {
  require_file $path
  set file [open $path]
  lassign [split [string trim [read $file]] ,] block_name block_count block_area
  close $file
  if {![dict exists $placed $block_name]} {
    fail "$block_name of $path is not placed in $design"
  }
  set instances [dict get $placed $block_name]
  set total_count [expr {$standard_count + $instances * $block_count}]
  set total_area [expr {$standard_area + $instances * $block_area}]
  lappend rows [list "$design in all, with $instances [dict get $macro_kinds $block_name] of [thousands $block_count]" \
    [thousands $total_count] [thousands [format %.1f $total_area]] ""]
}

# tables
set title [expr {$run ne "" ? "Cells of $design in run $run" : "Cells of $design in $check_input"}]
set header {kind cells {area (um2)} {share of standard-cell area}}
file mkdir [file dirname $output]

set file [open $output.rst w]
puts $file ".. list-table:: $title"
puts $file "   :header-rows: 1\n"
foreach row [list $header {*}$rows] {
  set bullet "   * -"
  foreach cell $row {
    puts $file [string trimright "$bullet $cell"]
    set bullet "     -"
  }
}
close $file

set file [open $output.md w]
puts $file "$title:\n"
puts $file "| [join $header { | }] |"
puts $file "|---|---:|---:|---:|"
foreach row $rows {
  puts $file "| [join $row { | }] |"
}
close $file

set file [open $output.figures w]
puts $file [join $figures ,]
close $file

finish 1 [format "%d standard cells of %.1f um2, tables in %s.rst and %s.md" $standard_count $standard_area $output $output]
