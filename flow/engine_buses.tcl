# Result buses on the lanes' reserved M6 tracks. The floorplan sizes the spine from the buses that these procedures move,
# the place stage places their repeaters, and each routing stage steers their wires.

# y of the lane's free M6 tracks in its own frame, in database units
proc lane_reserved_tracks {master} {
  set tech [ord::get_db_tech]
  set m6 [$tech findLayer M6]
  set pitch [$m6 getPitch]
  set half_width [expr {[$m6 getWidth] / 2}]
  set blocked {}
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getName] eq "M6"} {
      lappend blocked [list [$box yMin] [$box yMax]]
    }
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "M6"} {
          lappend blocked [list [$box yMin] [$box yMax]]
        }
      }
    }
  }
  # the abstract marks each kept track with nothing, and each other track with a bar one wire wide on its centre line
  set first [lindex [lsort -integer -index 0 $blocked] 0]
  set offset [expr {(([lindex $first 0] + [lindex $first 1]) / 2) % $pitch}]
  set tracks {}
  for {set y $offset} {$y + $half_width <= [$master getHeight]} {incr y $pitch} {
    if {$y - $half_width < 0} {
      continue
    }
    set free 1
    foreach bar $blocked {
      if {[lindex $bar 0] < $y + $half_width && [lindex $bar 1] > $y - $half_width} {
        set free 0
        break
      }
    }
    if {$free} {
      lappend tracks $y
    }
  }
  return $tracks
}

# The lane's result outputs in the order in which they are moved: valid, last and user first, then the data bits.
# res_tready runs the other way, from the merge's ready register, and stays in the spine with the flow's repair.
proc lane_result_outputs {master} {
  set control {}
  set data {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getIoType] ne "OUTPUT" || ![string match res_* $name]} {
      continue
    }
    if {[regexp {^res_tdata\[(\d+)\]$} $name - bit]} {
      lappend data [list $name $bit]
    } else {
      lappend control $name
    }
  }
  return [concat [lsort $control] [lmap entry [lsort -integer -index 1 $data] {lindex $entry 0}]]
}

# Moved outputs of each lane of a row, by the lane's place in the row from the west. The farthest lanes from the merge
# go first, since each of their wires leaves the spine over the longest way, until the row's share of the reserved
# tracks is taken.
proc moved_result_outputs {master} {
  set free [expr {int($::bus_track_share * [llength [lane_reserved_tracks $master]])}]
  set outputs [lane_result_outputs $master]
  set moved [dict create]
  for {set position 0} {$position < 3} {incr position} {
    set count [expr {min([llength $outputs], $free)}]
    dict set moved $position [lrange $outputs 0 [expr {$count - 1}]]
    incr free -$count
  }
  return $moved
}

# y of a lane's free tracks on the die, the nearest to the spine first
proc placed_reserved_tracks {inst} {
  set box [$inst getBBox]
  set tracks {}
  foreach y [lane_reserved_tracks [$inst getMaster]] {
    if {[$inst getOrient] eq "MX"} {
      lappend tracks [expr {[$box yMax] - $y}]
    } else {
      lappend tracks [expr {[$box yMin] + $y}]
    }
  }
  # upper lanes are mirrored, so their pin edge and the spine lie below them
  return [lsort -integer [expr {[$inst getOrient] eq "MX" ? "-increasing" : "-decreasing"}] $tracks]
}

# The nearest free place to x for a cell of the given width, over the rows, each counted as far as its distance
# from the first. Each cell keeps two free sites from the next, the padding of both.
proc free_site {rows x width {low ""} {high ""}} {
  set site $::site_pitch
  set gap [expr {2 * $site}]
  set best ""
  set first_y [lindex $rows 0 2]
  foreach row $rows {
    lassign $row row_x0 row_x1 row_y orient
    if {$low ne ""} {
      set row_x0 [expr {$row_x0 + max(0, ($low - $row_x0 + $site - 1) / $site * $site)}]
      set row_x1 [expr {min($row_x1, $high)}]
    }
    set rise [expr {abs($row_y - $first_y)}]
    set middle [expr {$row_x0 + ($x - $width / 2 - $row_x0) / $site * $site}]
    for {set step 0} {$step < ($row_x1 - $row_x0) / $site} {incr step} {
      if {$best ne "" && $rise + $step * $site >= [lindex $best 0]} {
        break
      }
      foreach left [list [expr {$middle + $step * $site}] [expr {$middle - $step * $site}]] {
        if {$left < $row_x0 || $left + $width > $row_x1} {
          continue
        }
        set taken 0
        foreach used [dict get $::site_used $row_y] {
          if {$left < [lindex $used 1] + $gap && $left + $width + $gap > [lindex $used 0]} {
            set taken 1
            break
          }
        }
        if {!$taken} {
          set best [list [expr {$rise + $step * $site}] $left $row_y $orient]
          break
        }
      }
    }
  }
  if {$best eq ""} {
    fail "no room for a result repeater near [expr {$x / double($::dbu)}] um"
  }
  lassign $best - left row_y orient
  dict lappend ::site_used $row_y [list $left [expr {$left + $width}]]
  return [list $left $row_y $orient]
}

# Channel rows for the track at y: those that lie wholly in the global router's gcell of the track, the nearest first.
# The router takes a wire's row of gcells from its pins, and a repeater one gcell off its track left some gcells with
# more wires than reserved tracks, which then went round through the spine, or left their guides in detailed routing.
# A gcell at the core's edge may hold no whole row, and then takes the rows that reach into it.
proc channel_rows {channel y} {
  set gcell [expr {round($::route_gcell * $::dbu)}]
  set gcell_y0 [expr {$y / $gcell * $gcell}]
  foreach whole {1 0} {
    set rows {}
    dict for {row_y row} [dict get $::channel_rows $channel] {
      set inside [expr {$whole ? $row_y >= $gcell_y0 && $row_y + $::row_pitch <= $gcell_y0 + $gcell
        : $row_y < $gcell_y0 + $gcell && $row_y + $::row_pitch > $gcell_y0}]
      if {$inside} {
        lappend rows [list [expr {abs($row_y + $::row_pitch / 2 - $y)}] $row]
      }
    }
    if {[llength $rows] > 0} {
      return [lmap entry [lsort -real -index 0 $rows] {lindex $entry 1}]
    }
  }
}

# spine rows beside a lane's pin edge, the nearest to the lane first
proc spine_rows {lane} {
  set box [[[ord::get_db_block] findInst $lane] getBBox]
  set halo [expr {round($::lane_halo * $::dbu)}]
  set rows {}
  dict for {row_y row} $::spine_rows {
    set distance [expr {$row_y > [$box yMax] ? $row_y - [$box yMax] - $halo : [$box yMin] - $halo - $row_y - $::row_pitch}]
    if {$distance >= 0 && $distance < 16 * $::row_pitch} {
      lappend rows [list $distance $row]
    }
  }
  return [lmap entry [lsort -integer -index 0 $rows] {lindex $entry 1}]
}

# Each moved output gets a repeater in every channel between its lane and the merge's lane, in the row of the reserved
# track that the wire takes, so that the router finds the track straight ahead at both ends of each piece. A buffer in
# the spine under the lane's pin drives the climb to the track, since the lane's own output reached 143 ps over about
# 70 um. Another under the merge's lane takes the wire where it comes down and drives the transit slice's inputs.
# All are fixed and kept out of every repair, since the estimates before global routing take each wire at the platform's
# mean resistance, near three times that of M6, and repair would cut the wires into pieces in the spine.
proc place_bus_repeaters {} {
  set block [ord::get_db_block]
  set ::dbu [$block getDefUnits]
  set ::site_pitch [expr {round($::site_width * $::dbu)}]
  set ::row_pitch [expr {round($::row_height * $::dbu)}]
  set lane_rows [list [lrange $::lane_names 0 3] [lrange $::lane_names 4 7]]

  # channel and spine rows and what stands in them
  set channels {}
  foreach lanes $lane_rows {
    foreach west [lrange $lanes 0 end-1] east [lrange $lanes 1 end] {
      lappend channels [list [[[$block findInst $west] getBBox] xMax] [[[$block findInst $east] getBBox] xMin]]
    }
  }
  set spine_y0 [[[$block findInst [lindex $::lane_names 4]] getBBox] yMax]
  set spine_y1 [[[$block findInst [lindex $::lane_names 0]] getBBox] yMin]
  set ::channel_rows [dict create]
  set ::spine_rows [dict create]
  set ::site_used [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set record [list [$box xMin] [$box xMax] [$box yMin] [$row getOrient]]
    foreach channel $channels {
      lassign $channel x0 x1
      if {[$box xMin] >= $x0 && [$box xMax] <= $x1} {
        dict set ::channel_rows $channel [$box yMin] $record
        dict set ::site_used [$box yMin] {}
      }
    }
    if {[$box yMin] >= $spine_y0 && [$box yMax] <= $spine_y1} {
      dict set ::spine_rows [$box yMin] $record
      dict set ::site_used [$box yMin] {}
    }
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$inst isPlaced] && [dict exists $::site_used [$box yMin]]} {
      dict lappend ::site_used [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }

  set moved [moved_result_outputs [[$block findInst [lindex $::lane_names 0]] getMaster]]
  set kinds [dict create]
  foreach lanes $lane_rows row_channels [list [lrange $channels 0 2] [lrange $channels 3 5]] {
    set host [lindex $lanes end]
    # The moved wires take their share of the tracks evenly over the lane's height. Packed onto every track nearest the
    # spine, the detailed router took a wire in eight off its track, some onto M2 and M4 where the abstract leaves
    # them open, and those reached 150 to 285 ps. A wire whose pin lies farther from its first channel takes a track
    # nearer the spine, so that each climb and run to the first channel is about as long as the others.
    set wires {}
    dict for {position outputs} $moved {
      set lane [lindex $lanes $position]
      set channel_x [lindex $row_channels $position 0]
      foreach output $outputs {
        set box [[[$block findInst $lane] findITerm $output] getBBox]
        lappend wires [list $position $output [expr {$channel_x - ([$box xMin] + [$box xMax]) / 2}]]
      }
    }
    set host_box [[$block findInst $host] getBBox]
    set mirrored [expr {[[$block findInst $host] getOrient] eq "MX"}]
    set pin_edge [expr {$mirrored ? [$host_box yMin] : [$host_box yMax]}]
    set far_edge [expr {$mirrored ? [$host_box yMax] : [$host_box yMin]}]
    set all_tracks {}
    foreach track [placed_reserved_tracks [$block findInst $host]] {
      if {abs($track - $pin_edge) >= $::bus_pin_edge_clearance * $::dbu
          && abs($track - $far_edge) >= $::bus_far_edge_clearance * $::dbu} {
        lappend all_tracks $track
      }
    }
    set tracks {}
    for {set k 0} {$k < [llength $wires]} {incr k} {
      lappend tracks [lindex $all_tracks [expr {$k * [llength $all_tracks] / [llength $wires]}]]
    }
    set track_of [dict create]
    set order {}
    foreach wire [lsort -integer -decreasing -index 2 $wires] track [lrange $tracks 0 [expr {[llength $wires] - 1}]] {
      dict set track_of [lrange $wire 0 1] $track
      lappend order [lrange $wire 0 1]
    }
    # The wires come down over the merge's lane, the farthest track the farthest west, so that the run from the last
    # channel and the drop add up to about the same capacitance on every wire. The landing span ends with the result
    # pins and starts bus_landing_reach west of the lane's configuration pins.
    lassign [pin_span $host {cfg_* stat_* scan_* res_*}] land_x0 land_x1
    set land_x0 [expr {$land_x0 - round($::bus_landing_reach * $::dbu)}]
    set landing_of [dict create]
    set count [llength $order]
    set k 0
    foreach wire [lreverse $order] {
      dict set landing_of $wire [expr {$land_x0 + ($land_x1 - $land_x0) * (2 * $k + 1) / (2 * $count)}]
      incr k
    }

    dict for {position outputs} $moved {
      set lane [lindex $lanes $position]
      set lane_channels [lrange $row_channels $position end]
      foreach output $outputs {
        set track [dict get $track_of [list $position $output]]
        set term [[$block findInst $lane] findITerm $output]
        set net [$term getNet]
        set loads {}
        foreach load [$net getITerms] {
          if {![$load isInputSignal]} {
            continue
          }
          set group [[$load getInst] getGroup]
          if {$group eq "NULL" || ![string match merge_* [$group getName]]} {
            fail "$lane/$output drives [[$load getInst] getName], outside the merge"
          }
          lappend loads "[[$load getInst] getName]/[[$load getMTerm] getName]"
        }
        # from the merge back to the lane, each buffer driving the one before
        set places {}
        lappend places [list result_landing_buffer $::bus_spine_buffer [spine_rows $host] \
          [dict get $landing_of [list $position $output]] $land_x0 $land_x1]
        foreach channel [lreverse $lane_channels] {
          lappend places [list result_repeater $::bus_repeater [channel_rows $channel $track] \
            [expr {([lindex $channel 0] + [lindex $channel 1]) / 2}]]
        }
        set box [$term getBBox]
        lappend places [list result_pin_buffer $::bus_spine_buffer [spine_rows $lane] [expr {([$box xMin] + [$box xMax]) / 2}]]
        foreach place $places {
          lassign $place name cell rows x low high
          lassign [free_site $rows $x [[[ord::get_db] findMaster $cell] getWidth] $low $high] left y orient
          set buffer [insert_buffer -buffer_cell $cell -load_pins $loads -location \
            [list [expr {$left / double($::dbu)}] [expr {$y / double($::dbu)}]] -buffer_name $name -net_name result_wire]
          set inst [$block findInst [get_full_name $buffer]]
          $inst setOrient $orient
          $inst setLocation $left $y
          $inst setPlacementStatus FIRM
          set loads [list "[$inst getName]/A"]
          dict incr kinds $name
        }
      }
    }
  }
  find_bus_nets
  keep_buses
  write_bus_nets
  puts "Result buses: [llength [concat {*}[dict values $::bus_nets]]] wire pieces, [join [lmap {name count} $kinds \
    {format "%d %s" $count $name}] ", "]"
}

# the moved buses' nets, by lane, as the repeaters' names find them again in a later stage
proc find_bus_nets {} {
  set block [ord::get_db_block]
  set ::bus_nets [dict create]
  foreach name $::lane_names {
    foreach term [[$block findInst $name] getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || ![$term isOutputSignal]} {
        continue
      }
      set chain {}
      while {$net ne "NULL"} {
        set next "NULL"
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && [bus_buffer [$load getInst]]} {
            set next [[[$load getInst] findITerm Y] getNet]
          }
        }
        if {$next eq "NULL" && [llength $chain] == 0} {
          break
        }
        lappend chain [$net getName]
        set net $next
      }
      if {[llength $chain] > 0} {
        dict lappend ::bus_nets $name {*}$chain
      }
    }
  }
  return [llength [concat {*}[dict values $::bus_nets]]]
}

proc bus_buffer {inst} {
  return [regexp {^result_(repeater|pin_buffer|landing_buffer)\d+$} [$inst getName]]
}

proc keep_buses {} {
  set nets [concat {*}[dict values $::bus_nets]]
  set_dont_touch [get_nets $nets]
  set_dont_touch [get_cells {result_repeater* result_pin_buffer* result_landing_buffer*}]
}

proc write_bus_nets {} {
  set file [open $::reports/bus_nets.txt w]
  dict for {lane nets} $::bus_nets {
    foreach net $nets {
      puts $file "$lane $net"
    }
  }
  close $file
}

# The moved wires keep to M6 along the reserved tracks and M7 up and down over the result pins. The channels give M7 to
# no signal over the lane rows, so that a moved wire cannot run along the spine and climb a channel to its repeater,
# which is as short as the way over the lane.
proc steer_buses {} {
  if {[find_bus_nets] == 0} {
    fail "no moved result bus found"
  }
  set ::bus_net_names [concat {*}[dict values $::bus_nets]]
  hook bus_layers
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  foreach lanes [list [lrange $::lane_names 0 3] [lrange $::lane_names 4 7]] {
    foreach west [lrange $lanes 0 end-1] east [lrange $lanes 1 end] {
      set west_box [[$block findInst $west] getBBox]
      set east_box [[$block findInst $east] getBBox]
      set region [lmap value [list [$west_box xMax] [$west_box yMin] [$east_box xMin] [$west_box yMax]] \
        {expr {$value / double($dbu)}}]
      set_global_routing_region_adjustment $region -layer M7 -adjustment 1.0
    }
  }
  puts "Result buses: [llength $::bus_net_names] wires steered"
}

# Global routes of the moved wires over the lanes, written out by hand and read over the router's own. The router
# counts about 2.6 reserved tracks in each gcell over a lane where the abstract leaves 3.1, and it sent most moved wires
# round: down through the spine and up again, or down at the channel's side of the merge's lane. Each piece that starts
# or ends in a channel now climbs on M7 from its spine buffer to the gcell row of its track, runs on M6 along that row,
# and drops on M7 to the next spine buffer. The router routes the short pieces in the spine itself.
proc gcell_centre {value} {
  set gcell [expr {round($::route_gcell * [[ord::get_db_block] getDefUnits])}]
  return [expr {$value / $gcell * $gcell + $gcell / 2}]
}

proc pin_place {term} {
  set box [$term getBBox]
  set layer M1
  foreach mpin [[$term getMTerm] getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[$shape getTechLayer] ne "NULL"} {
        set layer [[$shape getTechLayer] getName]
      }
    }
  }
  return [list [gcell_centre [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [gcell_centre [expr {([$box yMin] + [$box yMax]) / 2}]] $layer]
}

proc via_stack {x y from to} {
  set lines {}
  set low [string range $from 1 end]
  set high [string range $to 1 end]
  set step [expr {$high > $low ? 1 : -1}]
  for {set k $low} {$k != $high} {incr k $step} {
    lappend lines "$x $y M$k $x $y M[expr {$k + $step}]"
  }
  return $lines
}

proc wire {x0 y0 x1 y1 layer} {
  if {$x0 == $x1 && $y0 == $y1} {
    return {}
  }
  return [list "$x0 $y0 $layer $x1 $y1 $layer"]
}

# from one pin to the other: on M7 to the track's gcell row where the pin lies off it, along that row on M6
proc bus_piece_route {driver load track_y} {
  set lines {}
  lassign $driver x y layer
  lassign $load load_x load_y load_layer
  if {$y == $track_y} {
    lappend lines {*}[via_stack $x $y $layer M6]
  } else {
    lappend lines {*}[via_stack $x $y $layer M7] {*}[wire $x $y $x $track_y M7] {*}[via_stack $x $track_y M7 M6]
  }
  lappend lines {*}[wire $x $track_y $load_x $track_y M6]
  if {$load_y == $track_y} {
    lappend lines {*}[via_stack $load_x $load_y M6 $load_layer]
  } else {
    lappend lines {*}[via_stack $load_x $track_y M6 M7] {*}[wire $load_x $track_y $load_x $load_y M7] \
      {*}[via_stack $load_x $load_y M7 $load_layer]
  }
  return $lines
}

# The routes go to a file of segments, which the router reads over its own routes of these nets.
proc route_buses {file} {
  set block [ord::get_db_block]
  set out [open $file w]
  set pieces 0
  foreach name [concat {*}[dict values $::bus_nets]] {
    set net [$block findNet $name]
    set driver {}
    set load {}
    set track_y ""
    foreach term [$net getITerms] {
      if {[string match result_repeater* [[$term getInst] getName]]} {
        # the channel repeaters stand in the gcell row of their track
        set track_y [lindex [pin_place $term] 1]
      }
      if {[$term isOutputSignal]} {
        set driver [pin_place $term]
      } elseif {[$term isInputSignal]} {
        set load [pin_place $term]
      }
    }
    if {$track_y eq ""} {
      continue
    }
    puts $out $name
    puts $out "("
    foreach line [lsort -unique [bus_piece_route $driver $load $track_y]] {
      puts $out $line
    }
    puts $out ")"
    incr pieces
  }
  close $out
  restore_bus_routes $file
  return $pieces
}

# The router's routes of all nets, with those of the moved wires taken from the file. Reading a file of some nets
# drops the routes of all others, which then had no wire parasitics. An incremental route reroutes nets that pass full
# gcell edges, the moved wires among them, so their own routes are read again after it.
proc restore_bus_routes {file} {
  set in [open $file]
  set bus_routes [dict create]
  foreach block [regexp -all -inline {\S+\n\([^)]*\)} [read $in]] {
    dict set bus_routes [lindex [split $block "\n"] 0] $block
  }
  close $in
  set all [file rootname $file]_all.segments
  write_global_route_segments $all
  set in [open $all]
  set text [read $in]
  close $in
  set out [open $all w]
  foreach block [regexp -all -inline {\S+\n\([^)]*\)} $text] {
    set net [lindex [split $block "\n"] 0]
    puts $out [expr {[dict exists $bus_routes $net] ? [dict get $bus_routes $net] : $block}]
  }
  close $out
  read_global_route_segments $all
}

# The database keeps the guides of the last route, which detailed routing follows. An empty incremental route to store
# the routes read rerouted the clock nets, so the guides of the moved wires are made from their routes and read in with
# the others. After that, parasitics no longer come from the routes.
proc store_bus_guides {file} {
  set gcell [expr {round($::route_gcell * [[ord::get_db_block] getDefUnits])}]
  set half [expr {$gcell / 2}]
  set boxes [dict create]
  set in [open $file]
  foreach line [split [read $in] "\n"] {
    if {[llength $line] == 1 && $line ni {( )}} {
      set net $line
    } elseif {[llength $line] == 6} {
      lassign $line x0 y0 layer0 x1 y1 layer1
      set box [list [expr {min($x0, $x1) - $half}] [expr {min($y0, $y1) - $half}] \
        [expr {max($x0, $x1) + $half}] [expr {max($y0, $y1) + $half}]]
      dict lappend boxes $net "$box $layer0"
      if {$layer1 ne $layer0} {
        dict lappend boxes $net "$box $layer1"
      }
    }
  }
  close $in
  set guides [file rootname $file].guide
  write_guides $guides
  set in [open $guides]
  set text [read $in]
  close $in
  set out [open $guides w]
  set skip 0
  foreach line [split $text "\n"] {
    if {[llength $line] == 1 && $line ni {( )}} {
      set skip [dict exists $boxes $line]
      if {$skip} {
        puts $out "$line\n("
        puts $out [join [lsort -unique [dict get $boxes $line]] "\n"]
        puts $out ")"
      }
    }
    if {!$skip && $line ne ""} {
      puts $out $line
    }
  }
  close $out
  read_guides $guides
}

# repeaters by kind, and the worst transition on the moved wires
proc report_buses {title} {
  find_bus_nets
  write_bus_nets
  set kinds [dict create]
  foreach role {repeater pin_buffer landing_buffer} {
    foreach inst [get_cells result_${role}*] {
      dict incr kinds "[string map {_ " "} $role]s [get_property $inst ref_name]"
    }
  }
  set worst 0.0
  set worst_pin ""
  foreach name [concat {*}[dict values $::bus_nets]] {
    foreach pin [get_pins -of_objects [get_nets $name]] {
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
  }
  puts [format "%s: moved wires' %s, worst transition on the moved wires %.1f ps at %s" $title \
    [join [lmap {kind count} $kinds {format "%s %d" $kind $count}] ", "] $worst $worst_pin]
}
