set check hold_causes
set check_script [info script]
set check_input [expr {[info exists ::env(CHECK_NETLISTS)] ? [lindex $::env(CHECK_NETLISTS) 0] : ""}]
source [file dirname [info script]]/common.tcl

# Where a level's hold buffers go and what each one's delay pays for, as a report for the run records.
# A buffer's area is shared among the ends that it reaches through hold buffers alone, where an end is the first pin
# after the chain. Each end's chain delay on its worst hold path at FF is then split, in this order, into the clock's
# arrival against the launch (skew and derates, less the reconvergence credit), the rest that sign-off's hold needs
# (uncertainty and hold time less the path's own delay), the fabric inputs' lead, the repair margin, and what is left.
set margin [require_environment CHECK_HOLD_MARGIN]
set lead [require_environment CHECK_FABRIC_LEAD]
set lead_ports {outer_t* inner_t*}

proc kind_of_end {pin} {
  set inst [get_cells -of_objects $pin]
  set name [get_full_name $inst]
  set master [get_property $inst ref_name]
  set register [regexp {^(SDF|DFF)} $master]
  if {[regexp {^g_stream\[\d+\]\.u_(outer|inner)_slice\.(head|skid)_entry} $name - - entry]} {
    return "stream slice $entry entry register"
  }
  if {[regexp {^u_result_merge\.g_transit\[\d+\]\.u_transit_slice\.(head|skid)_} $name - entry] && $register} {
    return "transit slice $entry register"
  }
  if {[string match AO32* $master]} {
    return "AO32 gate"
  }
  return [expr {$register ? "other register" : "other gate"}]
}

proc kind_of_start {path} {
  set start [get_property $path startpoint]
  set name [get_full_name $start]
  if {[get_property $start is_port]} {
    foreach pattern $::lead_ports {
      if {[string match $pattern $name]} {
        return "fabric input"
      }
    }
    return "other input"
  }
  if {[get_property [get_cells -of_objects $start] ref_name] eq "smj_lane"} {
    return "lane output"
  }
  return "[get_name [get_property $path startpoint_clock]] register"
}

proc hold_buffer {inst} {
  return [regexp {^hold[0-9]+$} [get_full_name $inst]]
}

proc measure_path {end path} {
  if {$path eq "" || [$path is_unconstrained]} {
    puts "measured [list $end none]"
    return
  }
  set points [get_property $path points]
  set launch [get_property [lindex $points 0] arrival]
  set first ""
  set last ""
  set previous $launch
  foreach point $points {
    set arrival [get_property $point arrival]
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_port] && [hold_buffer [get_cells -of_objects $pin]]} {
      if {$first eq ""} {
        set first $previous
      }
      set last $arrival
    }
    set previous $arrival
  }
  set chain [expr {$first eq "" ? 0.0 : $last - $first}]
  set capture [expr {[$path target_clk_delay] / 1e-12}]
  set hold_time [expr {[$path margin] / 1e-12}]
  set required [expr {[$path data_required_time] / 1e-12}]
  set uncertainty [expr {$required - $capture - $hold_time}]
  puts "measured [list $end [kind_of_start $path] [get_property $path slack] $chain [expr {$capture - $launch}] $uncertainty]"
}

# one session a mode, on the level's layout at FF
if {[info exists ::env(CHECK_SESSION)]} {
  lassign $::env(CHECK_SESSION) mode sdc corner
  read_corner_libraries $corner
  read_layout [require_environment CHECK_LAYOUT]
  read_parasitics $corner
  read_mode_constraints $sdc
  report_checks -path_delay min > /dev/null
  set ends {}
  foreach inst [get_cells *] {
    if {![hold_buffer $inst]} {
      continue
    }
    foreach load [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]] \
                    -filter "direction == input"] {
      if {![hold_buffer [get_cells -of_objects $load]]} {
        dict set ends [get_full_name $load] $load
      }
    }
  }
  puts "[dict size $ends] ends after hold buffers"
  # An end at a register's data pin takes the worst path to it, found with all the others at once, and any other end
  # the worst path through it, on its own. The timer frees the paths that it found at its next search, so each path
  # is measured at once.
  set register_data {}
  foreach pin [all_registers -data_pins] {
    dict set register_data [get_full_name $pin] 1
  }
  set data_pins {}
  dict for {end pin} $ends {
    if {[dict exists $register_data $end]} {
      lappend data_pins $pin
    }
  }
  set measured {}
  if {[llength $data_pins] > 0} {
    foreach path [find_timing_paths -path_delay min -to $data_pins -group_path_count 10000000 -endpoint_path_count 1] {
      set end [get_full_name [get_property $path endpoint]]
      measure_path $end $path
      dict set measured $end 1
    }
  }
  puts "[dict size $measured] ends at registers' data pins"
  dict for {end pin} $ends {
    if {![dict exists $measured $end]} {
      measure_path $end [lindex [find_timing_paths -path_delay min -through $pin -sort_by_slack] 0]
    }
  }
  exit 0
}

require_file [require_environment CHECK_LAYOUT]
set results [run_sessions [require_environment CHECK_MODES] FF]

# the worst mode at each end
set figures {}
foreach line $results {
  lassign $line mode corner end start slack chain clock uncertainty
  if {$start eq "none"} {
    continue
  }
  if {![dict exists $figures $end] || $slack < [lindex [dict get $figures $end] 1]} {
    dict set figures $end [list $start $slack $chain $clock $uncertainty $mode]
  }
}

# buffers' areas and the ends that each one reaches
read_layout [require_environment CHECK_LAYOUT]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cell_area 0.0
foreach inst [standard_cells] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
proc reached {inst} {
  if {[info exists ::reached_ends($inst)]} {
    return $::reached_ends($inst)
  }
  set found {}
  foreach term [[[$inst findITerm Y] getNet] getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set load [$term getInst]
    if {[regexp {^hold[0-9]+$} [$load getName]]} {
      lappend found {*}[reached $load]
    } else {
      lappend found "[string map {\\ {}} [$load getName]]/[[$term getMTerm] getName]"
    }
  }
  set ::reached_ends($inst) [lsort -unique $found]
  return $::reached_ends($inst)
}
set causes {clock need lead margin over}
set by_kind {}
set by_cause {}
set total_area 0.0
set total_count 0
set unmeasured 0
foreach inst [$block getInsts] {
  if {![regexp {^hold[0-9]+$} [$inst getName]]} {
    continue
  }
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set total_area [expr {$total_area + $area}]
  incr total_count
  set ends [reached $inst]
  if {[llength $ends] == 0} {
    dict set by_kind "no load" [expr {[dict exists $by_kind "no load"] ? [dict get $by_kind "no load"] + $area : $area}]
    continue
  }
  set share [expr {$area / [llength $ends]}]
  foreach end $ends {
    set pin [get_pins $end]
    set kind "[kind_of_end $pin]"
    if {![dict exists $figures $end]} {
      incr unmeasured
      set key "$kind, unconstrained"
      dict set by_kind $key [expr {[dict exists $by_kind $key] ? [dict get $by_kind $key] + $share : $share}]
      continue
    }
    lassign [dict get $figures $end] start slack chain clock uncertainty mode
    set key "$kind, from $start"
    dict set by_kind $key [expr {[dict exists $by_kind $key] ? [dict get $by_kind $key] + $share : $share}]
    # the chain's delay, split in order
    set left $chain
    set need [expr {max(0.0, $chain - $slack)}]
    set parts [dict create clock [expr {min($left, min($need, max(0.0, $clock)))}]]
    set left [expr {$left - [dict get $parts clock]}]
    dict set parts need [expr {min($left, max(0.0, $need - [dict get $parts clock]))}]
    set left [expr {$left - [dict get $parts need]}]
    set own_lead [expr {$start eq "fabric input" ? $lead : 0.0}]
    dict set parts lead [expr {min($left, $own_lead)}]
    set left [expr {$left - [dict get $parts lead]}]
    dict set parts margin [expr {min($left, $margin)}]
    dict set parts over [expr {$left - [dict get $parts margin]}]
    foreach cause $causes {
      set value [expr {$chain > 0 ? $share * [dict get $parts $cause] / $chain : 0.0}]
      dict set by_cause $cause [expr {[dict exists $by_cause $cause] ? [dict get $by_cause $cause] + $value : $value}]
    }
  }
}

set report [open [require_environment CHECK_REPORT] w]
puts $report [format "%d hold buffers, %.1f of %.1f um2 of standard cells (%.2f%%)" $total_count $total_area $cell_area \
  [expr {100.0 * $total_area / $cell_area}]]
puts $report ""
puts $report [format "%-64s %10s %8s" "kind of end, start" "area um2" "share %"]
foreach key [lsort [dict keys $by_kind]] {
  set area [dict get $by_kind $key]
  puts $report [format "%-64s %10.1f %8.2f" $key $area [expr {100.0 * $area / $cell_area}]]
}
puts $report ""
set names [dict create clock "clock arrival against the launch" need "uncertainty and hold time over the path" \
  lead "fabric inputs' lead" margin "repair margin" over "over the margin"]
puts $report [format "%-64s %10s %8s" cause "area um2" "share %"]
foreach cause $causes {
  set area [expr {[dict exists $by_cause $cause] ? [dict get $by_cause $cause] : 0.0}]
  puts $report [format "%-64s %10.1f %8.2f" [dict get $names $cause] $area [expr {100.0 * $area / $cell_area}]]
}
puts $report ""
puts $report [format "%-22s %8s %8s %8s %8s %8s" start ends "slack" "chain" "clock" "need"]
set starts {}
dict for {end values} $figures {
  lassign $values start slack chain clock
  dict lappend starts $start [list $slack $chain $clock [expr {max(0.0, $chain - $slack)}]]
}
proc median {values} {
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}
dict for {start rows} $starts {
  set columns {}
  foreach k {0 1 2 3} {
    lappend columns [median [lmap row $rows {lindex $row $k}]]
  }
  puts $report [format "%-22s %8d %8.1f %8.1f %8.1f %8.1f" $start [llength $rows] {*}$columns]
}
puts $report "Medians in ps at FF, in the mode with less slack. Area is shared among the ends that a buffer reaches."
puts $report "$unmeasured ends have no constrained hold path in any mode."
close $report
set file [open [require_environment CHECK_REPORT]]
puts [read $file]
close $file
set ends_file [open [file rootname [require_environment CHECK_REPORT]].tsv w]
dict for {end values} $figures {
  puts $ends_file [join [list $end [kind_of_end [get_pins $end]] {*}$values] \t]
}
close $ends_file
finish 1 "hold buffers by kind of end and by cause in [require_environment CHECK_REPORT]"
