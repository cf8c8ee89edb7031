# scenes of both modes, each as mode, corner and scene
set scenes {{func SS ss} {func FF ff} {shift SS shift_ss} {shift FF shift_ff}}
# share of the A0 cells that B0 may add, resize, move or remove
set change_limit 0.04

# Func mode keeps the two scenes of the session's corners, and shift mode gets two of its own on the same libraries.
proc define_modes {slow_libraries fast_libraries} {
  set_mode func
  set_mode shift
  define_scene shift_ss -mode shift -liberty $slow_libraries
  define_scene shift_ff -mode shift -liberty $fast_libraries
}

# Each scene reads its own corner's parasitics, as sign-off times each corner on its own.
proc read_parasitics {slow_spef fast_spef} {
  foreach scene {ss shift_ss} {
    read_spef -corner $scene $slow_spef
  }
  foreach scene {ff shift_ff} {
    read_spef -corner $scene $fast_spef
  }
}

proc read_func_constraints {} {
  set_mode func
  read_constraints $::func_sdc
  set_propagated_clock [all_clocks]
}

proc read_mode_constraints {} {
  set_mode shift
  read_constraints $::shift_sdc
  set_propagated_clock [all_clocks]
  read_func_constraints
}

proc scene_slack {scene delay} {
  set paths [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack]
  if {[llength $paths] == 0} {
    fail "no $delay path in scene $scene"
  }
  return [get_property [lindex $paths 0] slack]
}

# hold ends under the slack in every scene, as mode, corner, endpoint, hold slack and the endpoint's setup slack
proc hold_ends {slack} {
  set ends {}
  foreach scene $::scenes {
    lassign $scene mode corner name
    foreach path [find_timing_paths -path_delay min -scenes $name -slack_max $slack -group_path_count 1000000 \
        -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      lappend ends [list $mode $corner [get_full_name $pin] [get_property $path slack] [get_property $pin slack_max]]
    }
  }
  return $ends
}

# pins over their transition limits at either corner, as corner, pin, limit and transition
proc slow_pins {} {
  set pins {}
  foreach {corner scene} {SS ss FF ff} {
    tee -quiet -variable report [list report_check_types -max_slew -violators -scenes $scene -digits 1 -no_line_splits]
    foreach {- pin limit slew} [regexp -all -inline -line {^(\S+)\s+([\d.]+)\s+([\d.]+)\s+-[\d.]+ \(VIOLATED\)$} $report] {
      lappend pins [list $corner $pin $limit $slew]
    }
  }
  return $pins
}

# The violations of the B0 rules by class go to the file, and their counts and the setup WNS to the log.
# The test inputs are freed while transitions are read, as sign-off reads them, and func mode's constraints are then read again.
proc report_violations {title file} {
  set ends [hold_ends 0]
  unset_case_analysis [get_ports $::case_ports]
  set pins [slow_pins]
  read_func_constraints
  set report [open $file w]
  puts $report "$title: hold ends under 0 ps"
  puts $report [format "%-6s %-6s %9s %9s  %s" mode corner hold setup endpoint]
  foreach end $ends {
    lassign $end mode corner pin hold setup
    puts $report [format "%-6s %-6s %9.1f %9.1f  %s" $mode $corner $hold $setup $pin]
  }
  puts $report "\n$title: pins over their transition limit"
  puts $report [format "%-6s %9s %9s  %s" corner limit slew pin]
  foreach entry $pins {
    lassign $entry corner pin limit slew
    puts $report [format "%-6s %9.1f %9.1f  %s" $corner $limit $slew $pin]
  }
  puts $report "\n$title: worst slack"
  puts $report [format "%-6s %-6s %9s %9s" mode corner setup hold]
  set setup {}
  foreach scene $::scenes {
    lassign $scene mode corner name
    set slack [scene_slack $name max]
    lappend setup $slack
    puts $report [format "%-6s %-6s %9.1f %9.1f" $mode $corner $slack [scene_slack $name min]]
  }
  close $report
  set wns [tcl::mathfunc::min {*}$setup]
  set slow [llength [lsort -unique [lmap entry $pins {lindex $entry 1}]]]
  puts [format "%s: %d hold ends under 0 ps, %d pins over their transition limit, setup WNS %.1f ps" \
    $title [llength $ends] $slow $wns]
  return [list [llength $ends] $slow $wns]
}

# standard cells by name, each with its master, origin and orientation
proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE" && ![string match FILLER* [$master getName]]} {
      dict set places [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  return $places
}

# cells added, resized, moved and removed since the earlier places, each a list of names
# A resized cell that the placer moved counts as moved too, as sign-off counts it.
proc changed_cells {earlier} {
  set added {}
  set resized {}
  set moved {}
  set removed {}
  set places [cell_places]
  dict for {name place} $places {
    if {![dict exists $earlier $name]} {
      lappend added $name
      continue
    }
    set old [dict get $earlier $name]
    if {[lindex $old 0] ne [lindex $place 0]} {
      lappend resized $name
    }
    if {[lrange $old 1 end] ne [lrange $place 1 end]} {
      lappend moved $name
    }
  }
  dict for {name place} $earlier {
    if {![dict exists $places $name]} {
      lappend removed $name
    }
  }
  return [list $added $resized $moved $removed]
}

# Cells that keep their earlier master and place are locked while the detailed placer runs, so that only new and
# resized cells move. They are placed again after it.
proc lock_unchanged {earlier} {
  set locked {}
  set places [cell_places]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $earlier $name] && [dict exists $places $name]
        && [dict get $earlier $name] eq [dict get $places $name]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc release_locked {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# wires of the signal nets on these cells, which detailed routing then lays anew
proc clear_wires {names} {
  set block [ord::get_db_block]
  set nets {}
  foreach name $names {
    foreach term [[$block findInst $name] getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        lappend nets [$net getName]
      }
    }
  }
  return [llength [lsort -unique $nets]]
}

# Cells and nets of the clock network in both modes are left as they are. Returns the cells.
proc hold_clock_network {} {
  set cells [dict create]
  set nets [dict create]
  foreach mode {shift func} {
    set_mode $mode
    foreach pin [get_pins -hierarchical *] {
      if {![sta::is_clock $pin]} {
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      if {[llength $net] > 0} {
        dict set nets [get_full_name $net] 1
      }
      set cell [get_cells -of_objects $pin]
      if {[get_property $pin direction] eq "output" && ![get_property $cell is_macro]} {
        dict set cells [get_full_name $cell] 1
      }
    }
  }
  set_dont_touch [get_cells [dict keys $cells]]
  set_dont_touch [get_nets [dict keys $nets]]
  return [dict keys $cells]
}

# macros, each with its master, origin and orientation
proc macro_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend places [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  return [lsort -index 0 $places]
}

# markers of a router report, each as its type, box and layer
proc route_markers {report} {
  set file [open $report]
  set text [read $file]
  close $file
  set markers {}
  foreach entry [lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end] {
    if {![regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)} $entry - x0 y0 x1 y1 layer]} {
      fail "unparsed marker in $report: [string range $entry 0 200]"
    }
    lappend markers [list [string trim [lindex [split $entry \n] 0]] $x0 $y0 $x1 $y1 $layer]
  }
  return [lsort $markers]
}

# An ECO's detailed route can stop on a pin without an access point (DRT-1231) on a net that no edit touched.
# That net's wire is cleared and the route runs again. Returns the markers that the route leaves.
proc route_again {report} {
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    if {![catch {detailed_route -output_drc $report -or_seed $::route_seed -verbose 1} message]} {
      return [route_markers $report]
    }
    if {![regexp {No access point for (\S+)\.} $message - pin]} {
      error $message
    }
    set net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects [get_pins $pin]]]]
    odb::dbWire_destroy [$net getWire]
    puts "Detailed route: the wire of [$net getName] is cleared, since $pin had no access point"
  }
  fail "detailed routing stops on pins without an access point"
}

# the cells of the master's function and threshold voltage that are larger than the master, smallest first
proc stronger_cells {master} {
  set own [lindex [get_lib_cells */$master] 0]
  regexp {_([A-Z]+)$} $master - flavour
  set found [dict create]
  foreach cell [get_lib_cells */*_ASAP7_75t_$flavour] {
    set name [get_name $cell]
    if {[dict exists $found $name] || [get_property $cell area] <= [get_property $own area]
        || ![sta::equiv_cells $own $cell]} {
      continue
    }
    set barred 0
    foreach pattern $::dont_use_cells {
      if {[string match $pattern $name]} {
        set barred 1
      }
    }
    if {!$barred} {
      dict set found $name [get_property $cell area]
    }
  }
  set ranked {}
  dict for {name area} $found {
    lappend ranked [list $name $area]
  }
  return [lmap entry [lsort -real -index 1 $ranked] {lindex $entry 0}]
}

proc net_transition {net} {
  set worst 0.0
  foreach pin [get_pins -of_objects $net] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# The instance takes the first of the cells that brings its output net under the target and keeps its input nets
# within the limit. Returns that cell, or nothing, with the instance back at its own cell.
proc first_fast_enough {instance cells target limit} {
  set own [get_property $instance ref_name]
  set output [get_nets -of_objects [get_pins -of_objects $instance -filter "direction == output"]]
  set inputs [get_nets -quiet -of_objects [get_pins -of_objects $instance -filter "direction == input"]]
  foreach cell $cells {
    replace_cell $instance $cell
    set fast [expr {[net_transition $output] <= $target}]
    foreach net $inputs {
      if {[net_transition $net] > $limit} {
        set fast 0
      }
    }
    if {$fast} {
      return $cell
    }
  }
  replace_cell $instance $own
  return ""
}

# The loads of a net farther from its driver than half its farthest load get a port buffer halfway to them.
# Returns the buffer, or nothing for a net without loads.
proc buffer_far_loads {net} {
  set block [ord::get_db_block]
  set driver [$block findITerm [get_full_name [get_pins -of_objects $net -filter "direction == output"]]]
  lassign [$driver getAvgXY] - x0 y0
  set loads {}
  set farthest 0
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    lassign [[$block findITerm [get_full_name $pin]] getAvgXY] - x y
    set distance [expr {abs($x - $x0) + abs($y - $y0)}]
    lappend loads [list $pin $x $y $distance]
    set farthest [expr {max($farthest, $distance)}]
  }
  set far {}
  set far_x 0.0
  set far_y 0.0
  foreach load $loads {
    lassign $load pin x y distance
    if {$distance > $farthest / 2} {
      lappend far $pin
      set far_x [expr {$far_x + $x}]
      set far_y [expr {$far_y + $y}]
    }
  }
  if {[llength $far] == 0} {
    return ""
  }
  set dbu [$block getDefUnits]
  set x [expr {($x0 + $far_x / [llength $far]) / 2.0 / $dbu}]
  set y [expr {($y0 + $far_y / [llength $far]) / 2.0 / $dbu}]
  return [insert_buffer -buffer_cell $::port_buffer -load_pins $far -location [list $x $y] \
    -buffer_name transition_buffer -net_name transition_buffer]
}

# Each slow net takes a stronger driver of the same function, or else a buffer after its driver, the smallest from
# the port buffer up that serves, or else a buffer halfway to its far loads. A net of the clock network, or one driven by a port, a macro or a dont_touch cell,
# is left open. Returns the counts of resized drivers, new buffers and open nets.
proc mend_transitions {target limit} {
  set nets [dict create]
  set open {}
  foreach entry [slow_pins] {
    set name [lindex $entry 1]
    set pin [get_pins -quiet $name]
    set net [get_nets -quiet -of_objects [expr {[llength $pin] > 0 ? $pin : [get_ports $name]}]]
    if {[llength $net] > 0} {
      dict set nets [get_full_name $net] 1
    } else {
      lappend open $name
    }
  }
  set resized 0
  set buffered 0
  foreach name [dict keys $nets] {
    set net [get_nets $name]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] == 0 || [sta::is_clock $driver]
        || [get_property [get_cells -of_objects $driver] is_macro]
        || [[[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $driver]]] isDoNotTouch]} {
      lappend open $name
      continue
    }
    set instance [get_cells -of_objects $driver]
    if {[first_fast_enough $instance [stronger_cells [get_property $instance ref_name]] $target $limit] ne ""} {
      incr resized
      continue
    }
    set buffers [concat [list $::port_buffer] [stronger_cells $::port_buffer]]
    set buffer [insert_buffer -buffer_cell $::port_buffer -net $name -buffer_name transition_buffer \
      -net_name transition_buffer]
    if {[first_fast_enough $buffer $buffers $target $limit] ne ""} {
      incr buffered
      continue
    }
    set driver_name [get_full_name $driver]
    remove_buffers [get_cells [get_full_name $buffer]]
    # A long wire is cut halfway to its far loads, where a buffer after the driver left a load 116 um east and 65 um
    # north of it at 114.5 ps (engine-grade-17). Taking the buffer out again may have left the net under another name.
    set buffer [buffer_far_loads [get_nets -of_objects [get_pins $driver_name]]]
    if {$buffer ne "" && [first_fast_enough $buffer $buffers $target $limit] ne ""} {
      incr buffered
    } else {
      if {$buffer ne ""} {
        remove_buffers [get_cells [get_full_name $buffer]]
      }
      lappend open $name
    }
  }
  foreach name $open {
    puts "Transitions: $name is left open"
  }
  return [list $resized $buffered [llength $open] $open]
}

# Hold ends that repair leaves under the target get a delay cell at the endpoint, the largest that setup allows up to
# the one that meets the target. An endpoint is a pin or an output port. Returns the count of delay cells.
proc delay_hold_ends {target} {
  set added 0
  foreach name [lsort -unique [lmap end [hold_ends $target] {lindex $end 2}]] {
    set endpoint [get_pins -quiet $name]
    if {[llength $endpoint] == 0} {
      set endpoint [get_ports $name]
    }
    set cell [insert_buffer -buffer_cell [lindex $::hold_buffer_cells 0] -load_pins $endpoint -buffer_name hold \
      -net_name hold]
    set kept ""
    foreach delay_cell $::hold_buffer_cells {
      replace_cell $cell $delay_cell
      if {[get_property $endpoint slack_max] < 0} {
        break
      }
      set kept $delay_cell
      if {[get_property $endpoint slack_min] >= $target} {
        break
      }
    }
    if {$kept eq ""} {
      remove_buffers [get_cells [get_full_name $cell]]
      puts "Hold: $name is left open, since a delay cell there breaks setup"
    } else {
      replace_cell $cell $kept
      incr added
    }
  }
  return $added
}

# Cells added, resized, moved and removed since A0 go to the file, each with its A0 and B0 master, and their counts
# to the log. Returns the count of cells added, resized or moved, which the change limit bounds.
proc report_changes {a0_cells file} {
  lassign [changed_cells $a0_cells] added resized moved removed
  set kinds [list added $added resized $resized moved $moved removed $removed]
  set total [expr {[llength $added] + [llength $resized] + [llength $moved]}]
  set share [expr {100.0 * $total / [dict size $a0_cells]}]
  set report [open $file w]
  puts $report [format "%-8s %6s" change cells]
  foreach {kind names} $kinds {
    puts $report [format "%-8s %6d" $kind [llength $names]]
  }
  puts $report [format "%-8s %6d added, resized or moved, of %d A0 cells (%.2f%%, at most %g%%)\n" total $total \
    [dict size $a0_cells] $share [expr {100 * $::change_limit}]]
  puts $report [format "%-8s %-24s %-24s %s" change A0 B0 cell]
  foreach {kind names} $kinds {
    foreach name [lsort $names] {
      set a0 [expr {$kind eq "added" ? "-" : [lindex [dict get $a0_cells $name] 0]}]
      set b0 [expr {$kind eq "removed" ? "-" : [get_property [get_cells $name] ref_name]}]
      puts $report [format "%-8s %-24s %-24s %s" $kind $a0 $b0 $name]
    }
  }
  close $report
  puts [format "B0: %d cells added, %d resized, %d moved and %d removed, %d changes of %d A0 cells (%.2f%%, at most %g%%)" \
    [llength $added] [llength $resized] [llength $moved] [llength $removed] $total [dict size $a0_cells] $share \
    [expr {100 * $::change_limit}]]
  return $total
}

# B0 meets hold, transitions and setup on its extracted wires, keeps its changes within the limit, and leaves the
# clock network and the macros as A0 has them. Its router markers are all A0's.
proc check_targets {ends pins wns total a0_cells clock_cells a0_macros markers a0_markers} {
  set places [cell_places]
  set clock_changes 0
  foreach name $clock_cells {
    if {[dict exists $a0_cells $name] && (![dict exists $places $name] || [dict get $places $name] ne [dict get $a0_cells $name])} {
      incr clock_changes
    }
  }
  set new_markers 0
  foreach marker $markers {
    if {$marker ni $a0_markers} {
      incr new_markers
    }
  }
  puts "B0: $clock_changes clock network cells changed, [llength $markers] router markers, $new_markers of them beyond A0's"
  if {$ends > 0 || $pins > 0} {
    fail "B0 leaves $ends hold ends and $pins pins over their transition limit"
  }
  if {$wns < 0} {
    fail [format "B0 misses setup by %.1f ps" [expr {-$wns}]]
  }
  if {$total > $::change_limit * [dict size $a0_cells]} {
    fail "B0 changes $total of A0's [dict size $a0_cells] cells, over the limit"
  }
  if {$clock_changes > 0 || [macro_places] ne $a0_macros} {
    fail "B0 changes the clock network or moves a macro"
  }
  if {$new_markers > 0} {
    fail "detailed routing leaves $new_markers markers that A0 does not have"
  }
}
