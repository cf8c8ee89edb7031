source [file dirname [info script]]/lane_settings.tcl
set corner $::env(LANE_VIEW_CORNER)
set view_dir $::env(LANE_VIEW_DIR)
set_thread_count $::env(LANE_VIEW_THREADS)

# One corner a session, since with several loaded every view takes the slow clock-to-output.
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty [string map [list _SS_ _${corner}_] $lib]
}
read_db $::env(LANE_VIEW_DB)
source $platform_dir/setRC.tcl

# A routed lane is timed with its propagated tree, so that the view's arcs and clock tree paths hold the insertion delay.
set routed [grt::have_detailed_routes]
if {$routed} {
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
  set ::clock_tree_built 1
}
# The constraints come without their set_driving_cell lines, which would add the clock port's driver to every arc.
read_sdc $::env(LANE_VIEW_SDC)
if {$routed} {
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name smj_lane_$corner -cell_name smj_lane $view_dir/smj_lane_$corner.lib

if {$corner ne "SS"} {
  exit
}

# abstract
# The lane's M6 blockages mark the tracks kept for the top, which the abstract must leave open. They are taken out
# before it is written, and its M6 obstruction is then drawn anew as one thin shape on each track that the lane may use,
# so that the top's wires on the kept tracks need only the narrow spacing.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set m6 [[ord::get_db_tech] findLayer $reserved_layer]
set kept {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m6} {
    lappend kept [expr {([$box yMin] + [$box yMax]) / 2}]
    odb::dbObstruction_destroy $obstruction
  }
}
if {[llength $kept] == 0} {
  fail "the lane has no $reserved_layer tracks kept for the top"
}

# The pin row blocks are the lane's own, and are not shown to the top.
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] in $pin_layers} {
    odb::dbObstruction_destroy $obstruction
  }
}

set pins {}
foreach net {VDD VSS} {
  foreach pin [[$block findBTerm $net] getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box getTechLayer] eq $m6} {
        lappend pins [list [$box yMin] [$box yMax]]
      }
    }
  }
}
set half_width [expr {[$m6 getWidth] / 2}]
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set shapes {}
foreach y [[$block findTrackGrid $m6] getGridY] {
  if {$y in $kept} {
    continue
  }
  set on_pin 0
  foreach pin $pins {
    lassign $pin low high
    if {$y + $half_width > $low && $y - $half_width < $high} {
      set on_pin 1
    }
  }
  if {!$on_pin} {
    lappend shapes [format "     RECT  0 %.3f %.3f %.3f ;" \
      [expr {($y - $half_width) / double($dbu)}] $die_width [expr {($y + $half_width) / double($dbu)}]]
  }
}

# The pin row, and one pitch below it, hold no lane metal on the pin layers but the pins' own wires on their tracks, so
# the obstructions that the bloated shapes spread over it are cut back to that edge.
set pin_row_bottom [[$block getDieArea] yMax]
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] in $pin_layers} {
        set pin_row_bottom [expr {min($pin_row_bottom, [$box yMin])}]
      }
    }
  }
}
set clip {}
foreach layer_name $pin_layers {
  set pitch [[[ord::get_db_tech] findLayer $layer_name] getPitch]
  dict set clip $layer_name [expr {($pin_row_bottom - $pitch) / double($dbu)}]
}

set abstract $view_dir/smj_lane.lef
write_abstract_lef $abstract
set file [open $abstract]
set lines [split [read $file] "\n"]
close $file
set output {}
set in_obstruction 0
set on_layer 0
set on_pin_layer 0
set written 0
set clipped 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
  } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
    if {!$written} {
      lappend output "    LAYER $reserved_layer ;" {*}$shapes
    }
    set in_obstruction 0
    set on_layer 0
    set on_pin_layer 0
  } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line - layer]} {
    set on_layer [expr {$layer eq $reserved_layer}]
    set on_pin_layer [expr {$layer in $pin_layers}]
    if {$on_pin_layer} {
      set clip_y [dict get $clip $layer]
    }
    if {$on_layer} {
      lappend output $line {*}$shapes
      set written 1
      continue
    }
  } elseif {$on_layer} {
    continue
  } elseif {$on_pin_layer && [regexp {^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)(\s*;.*)$} $line - lead x0 y0 x1 y1 tail]} {
    if {$y1 > $clip_y} {
      incr clipped
      if {$y0 >= $clip_y} {
        continue
      }
      set line [format "%s%s %s %s %.3f%s" $lead $x0 $y0 $x1 $clip_y $tail]
    }
  }
  lappend output $line
}
set file [open $abstract w]
puts -nonewline $file [join $output "\n"]
close $file
puts [format "Abstract: %d %s tracks kept open for the top, %d obstructed" [llength $kept] $reserved_layer [llength $shapes]]
puts "Abstract: $clipped obstructions cut back below the pin row, to the edges $clip"
