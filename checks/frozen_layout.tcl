set check frozen_layout
set check_input [expr {[info exists ::env(CHECK_LAYOUT)] ? $::env(CHECK_LAYOUT) : ""}]
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/start_and_final.tcl

lassign [read_start_and_final] start final
set changes {}

# macros
proc macro_places {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set places [$inst getName] "[[$inst getMaster] getName] at [microns {*}[$inst getLocation]] [$inst getOrient]"
    }
  }
  return $places
}

set was [macro_places $start]
set now [macro_places $final]
set macro_count [dict size $was]
if {$macro_count == 0} {
  fail "the A0 layout has no macro"
}
foreach name [lsort [dict keys [dict merge $was $now]]] {
  if {![dict exists $now $name]} {
    lappend changes "macro $name removed, was [dict get $was $name]"
  } elseif {![dict exists $was $name]} {
    lappend changes "macro $name added, [dict get $now $name]"
  } elseif {[dict get $was $name] ne [dict get $now $name]} {
    lappend changes "macro $name was [dict get $was $name], is [dict get $now $name]"
  }
}
set misplaced_macros [llength $changes]

# supply wires
# Every special wire and via of each A0 supply net must stand in B0 on the same net, and B0 may add none.
proc supply_shapes {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "[$block getName] has no net $name"
  }
  set shapes [dict create]
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        set shape "via [$via getName] at [microns {*}[$box getViaXY]]"
      } else {
        set shape "[$box getWireShapeType] on [[$box getTechLayer] getName]\
          from [microns [$box xMin] [$box yMin]] to [microns [$box xMax] [$box yMax]]"
      }
      dict incr shapes $shape
    }
  }
  return $shapes
}

set supplies {}
foreach net [$start getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    lappend supplies [$net getName]
  }
}
if {[llength $supplies] == 0} {
  fail "the A0 layout has no supply net"
}
set shape_count 0
set shape_changes [dict create gone 0 new 0]
foreach name [lsort $supplies] {
  set start_shapes [supply_shapes $start $name]
  set final_shapes [supply_shapes $final $name]
  if {[dict size $start_shapes] == 0} {
    fail "the A0 layout has no special wire on $name"
  }
  foreach {kind words here there} [list gone "gone from B0" $start_shapes $final_shapes new "new in B0" $final_shapes $start_shapes] {
    dict for {shape count} $here {
      set missing [expr {$count - ([dict exists $there $shape] ? [dict get $there $shape] : 0)}]
      if {$missing > 0} {
        lappend changes "$name: $shape $words[expr {$missing > 1 ? " ($missing times)" : ""}]"
        dict incr shape_changes $kind $missing
      }
    }
  }
  foreach count [dict values $start_shapes] {
    incr shape_count $count
  }
}

foreach line [lrange $changes 0 49] {
  puts $line
}
finish [expr {[llength $changes] == 0}] [format "%d of %d macros out of place, and %d of %d shapes on %s gone and %d new, against %s" \
  $misplaced_macros $macro_count [dict get $shape_changes gone] $shape_count [join [lsort $supplies] " and "] \
  [dict get $shape_changes new] $::env(CHECK_START)]
