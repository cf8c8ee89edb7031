source [file dirname [info script]]/engine_settings.tcl

read_engine_views
read_verilog $::env(ENGINE_NETLIST)
link_design smj_engine

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}
proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

# lanes, by name and master
set lanes {}
foreach name $lane_names {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $lane_master || ![[$inst getMaster] isBlock]} {
    fail "no block $lane_master named $name"
  }
  lappend lanes $inst
}
set lane_width [expr {[[[lindex $lanes 0] getMaster] getWidth] / double($dbu)}]
set lane_height [expr {[[[lindex $lanes 0] getMaster] getHeight] / double($dbu)}]

# spine height
# The spine is sized from the wires that stay in it at each cut once the buses of the lanes farthest from the merge
# have moved onto the lanes' reserved M6 tracks.
set moved [moved_result_outputs [[lindex $lanes 0] getMaster]]
set spine_height 0
foreach {cut lane built} $built_cuts {
  set leaving 0
  dict for {position outputs} $moved {
    if {$position < $lane} {
      incr leaving [expr {2 * [llength $outputs]}]
    }
  }
  set height [expr {$built_spine * ($built - $leaving) / $built}]
  puts [format "Spine at the %s: %d of %d wires stay, %.2f um" $cut [expr {$built - $leaving}] $built $height]
  set spine_height [expr {max($spine_height, $height)}]
}
puts [format "Spine: %d result wires of each row on %d reserved tracks a lane, %.2f um high" \
  [llength [concat {*}[dict values $moved]]] [llength [lane_reserved_tracks [[lindex $lanes 0] getMaster]]] $spine_height]

# outline
set lane_step [snap_down [expr {$lane_width + $lane_channel_max}] $lane_x_grid]
set lane_channel [expr {$lane_step - $lane_width}]
set first_lane_x [snap_up [expr {$core_margin + $west_column}] $lane_x_grid]
set core_width [snap_up [expr {$first_lane_x + 3 * $lane_step + $lane_width + $east_column - $core_margin}] $site_width]
set core_height [snap_up [expr {2 * $lane_height + $spine_height}] $row_height]
set core_top [expr {$core_margin + $core_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] $core_top]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# scan flops
source $flow_dir/scan_replace.tcl

# lanes
# Upper lanes are mirrored about the x axis, so that every pin edge faces the spine.
# Both rows keep the lanes' M6 tracks on the top's, so that the free ones can carry the top's wires.
set m6_pitch [expr {[[$tech findLayer M6] getPitch] / double($dbu)}]
set m6_offset [expr {[lindex [[$block findTrackGrid [$tech findLayer M6]] getGridY] 0] / double($dbu)}]
set lower_y [snap_up $core_margin $m6_pitch]
set upper_y [expr {[snap_down [expr {$core_top - 2 * $m6_offset}] $m6_pitch] + 2 * $m6_offset - $lane_height}]
for {set k 0} {$k < 4} {incr k} {
  set x [expr {$first_lane_x + $k * $lane_step}]
  place_macro -macro_name [[lindex $lanes $k] getName] -location [list $x $upper_y] -orientation MX -exact
  place_macro -macro_name [[lindex $lanes [expr {$k + 4}]] getName] -location [list $x $lower_y] -orientation R0 -exact
}
foreach inst $lanes {
  $inst setPlacementStatus FIRM
}
puts [format "Outline: die %.3f x %.3f um, core %.3f x %.3f um, lane %.3f x %.3f um, channel %.3f um, spine %.3f um" \
  $die_width $die_height $core_width $core_height $lane_width $lane_height $lane_channel \
  [expr {$upper_y - $lower_y - $lane_height}]]

# channels
# The placer keeps the top's logic out of the channels between lanes, which are left to the repeaters of wires over the lanes.
foreach row {{0 1 2 3} {4 5 6 7}} {
  foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
    set west [[lindex $lanes $left] getBBox]
    set east [[lindex $lanes $right] getBBox]
    create_blockage -soft -region [list [expr {[$west xMax] / double($dbu)}] [expr {[$west yMin] / double($dbu)}] \
      [expr {[$east xMin] / double($dbu)}] [expr {[$west yMax] / double($dbu)}]]
  }
}

# pins
# A lane's fabric streams enter on the die edge straight above or below its own stream pins, in their order,
# so that they run over the lane on M7 alone. Results leave east and the rest enter west.
# The M7 straps, VSS and VDD pairs of the lanes' own over each lane and the top's in turn over the spine, each cover
# about a tenth of the M7 tracks. A pin on a track that a lane's strap covers had to be reached by M1 and M2 round the
# lane, and wires that came down on a track that a spine strap covers left shorts where they turned at the lane's edge.
# Pins skip the tracks that either covers.
set m7 [$tech findLayer M7]
set m7_pitch [$m7 getPitch]
set m7_offset [lindex [[$block findTrackGrid $m7] getGridX] 0]
set strap_offset [expr {round([lane_strap_offset $lane_width] * $dbu)}]
set strap_pitch [expr {round($lane_strap_pitch * $dbu)}]
set strap_pair [expr {round(($m7_strap_width + $lane_strap_spacing) * $dbu)}]
set spine_strap_first [expr {round(($core_margin + $m7_strap_offset) * $dbu)}]
set spine_strap_step [expr {round($m7_strap_pitch / 2 * $dbu)}]
set strap_reach [expr {round($m7_strap_width / 2 * $dbu) + [$m7 getSpacing] + [$m7 getWidth] / 2}]
proc under_strap {x lane_x} {
  set offset [expr {($x - $lane_x - $::strap_offset) % $::strap_pitch}]
  foreach center [list 0 $::strap_pair $::strap_pitch] {
    if {abs($offset - $center) < $::strap_reach} {
      return 1
    }
  }
  set offset [expr {($x - $::spine_strap_first) % $::spine_strap_step}]
  return [expr {$offset < $::strap_reach || $::spine_strap_step - $offset < $::strap_reach}]
}
set edge_pins {}
for {set k 0} {$k < 8} {incr k} {
  set lane [lindex $lanes $k]
  set lane_x [[$lane getBBox] xMin]
  set y [expr {$k < 4 ? $die_height - $pin_length / 2 : $pin_length / 2}]
  set terms {}
  foreach term [$lane getITerms] {
    set name [[$term getMTerm] getName]
    if {![regexp {^(outer|inner)_(tdata|tvalid|tready|tlast|tuser)(\[(\d+)\])?$} $name - stream signal - bit]} {
      continue
    }
    set port [expr {$signal eq "tdata" ? "${stream}_tdata\[[expr {128 * $k + $bit}]\]" : "${stream}_${signal}\[$k\]"}]
    set box [$term getBBox]
    lappend terms [list $port [expr {([$box xMin] + [$box xMax]) / 2}]]
  }
  set last_x -1
  foreach entry [lsort -integer -index 1 $terms] {
    lassign $entry port x
    set track [expr {$m7_offset + round(double($x - $m7_offset) / $m7_pitch) * $m7_pitch}]
    set track [expr {max($track, $last_x + 2 * $m7_pitch)}]
    while {[under_strap $track $lane_x]} {
      incr track $m7_pitch
    }
    place_pin -pin_name $port -layer M7 -location [list [expr {$track / double($dbu)}] $y] \
      -pin_size [list [expr {[$m7 getWidth] / double($dbu)}] $pin_length]
    set last_x $track
    lappend edge_pins $port
  }
}
set die_middle [expr {$die_height / 2}]
foreach port {res0 res1} region [list "right:$die_middle-$die_height" "right:0-$die_middle"] {
  set names [lmap term [get_ports ${port}_*] {get_full_name $term}]
  set_io_pin_constraint -pin_names $names -region $region
  lappend edge_pins {*}$names
}
set west_pins {}
foreach term [get_ports *] {
  if {[get_full_name $term] ni $edge_pins} {
    lappend west_pins [get_full_name $term]
  }
}
set_io_pin_constraint -pin_names $west_pins -region left:*
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -corner_avoidance $pin_corner_space

# taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $lane_halo -halo_width_y $lane_halo

write_db $build_dir/2_floorplan.odb
