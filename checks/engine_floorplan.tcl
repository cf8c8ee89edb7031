set check engine_floorplan
set check_input smj_engine
source [file dirname [info script]]/common.tcl
set channel_limit 10.0
set upper_lanes {0 1 2 3}
set lower_lanes {4 5 6 7}
set lane_bits 128

set die_width_um [require_environment CHECK_DIE_WIDTH_UM]
set die_area_limit [require_environment CHECK_DIE_AREA_MAX_UM2]
set spine_limit [require_environment CHECK_SPINE_MAX_UM]
require_environment CHECK_LEFS
read_layout [require_environment CHECK_LAYOUT]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# Each item keeps its verdict, and a failed item its reasons.
set items {}
set failures {}

proc judge {item passed figures {reasons {}}} {
  lappend ::items $item
  if {$passed} {
    puts "item $item: pass, $figures"
  } else {
    puts "item $item: FAIL, $figures"
    lappend ::failures [join $reasons {, }]
  }
}

# die
set die_width [$die dx]
set die_height [$die dy]
set die_area [expr {double($die_width) * $die_height / $dbu / $dbu}]
puts "die [um $die_width] x [um $die_height] um, [format %.1f $die_area] um2, origin ([um [$die xMin]], [um [$die yMin]])"
set expected_width [expr {round($die_width_um * $dbu)}]
judge "die width" [expr {$die_width == $expected_width}] "[um $die_width] um against [um $expected_width] um" \
  [list "die width [um $die_width] um, not [um $expected_width] um"]
judge "die area" [expr {$die_area <= $die_area_limit}] \
  "[format %.1f $die_area] um2 against at most [format %.1f $die_area_limit] um2" \
  [list "die area [format %.1f $die_area] um2 over [format %.1f $die_area_limit] um2"]

# lanes
# A lane that is missing, is not a lane or is not placed leaves nothing to measure, so it stops the check.
foreach lane [concat $upper_lanes $lower_lanes] {
  set inst [$block findInst u_lane_$lane]
  if {$inst eq "NULL"} {
    fail "no instance u_lane_$lane"
  }
  if {[[$inst getMaster] getName] ne "smj_lane"} {
    fail "u_lane_$lane is a [[$inst getMaster] getName], not an smj_lane"
  }
  if {![$inst isPlaced]} {
    fail "u_lane_$lane is not placed"
  }
  set lane_inst($lane) $inst
  set lane_box($lane) [$inst getBBox]
  set box $lane_box($lane)
  puts "lane u_lane_$lane [$inst getOrient] x [um [$box xMin]] to [um [$box xMax]], y [um [$box yMin]] to [um [$box yMax]]"
}

# spine
set upper_bottom [tcl::mathfunc::min {*}[lmap lane $upper_lanes {$lane_box($lane) yMin}]]
set lower_top [tcl::mathfunc::max {*}[lmap lane $lower_lanes {$lane_box($lane) yMax}]]
set spine [expr {$upper_bottom - $lower_top}]
puts "spine [um $spine] um, from y [um $lower_top] to [um $upper_bottom]"
if {$spine <= 0} {
  judge spine 0 "[um $spine] um" [list "the rows overlap by [um [expr {-$spine}]] um"]
} else {
  judge spine [expr {$spine <= round($spine_limit * $dbu)}] "[um $spine] um against at most $spine_limit um" \
    [list "spine [um $spine] um over $spine_limit um"]
}

# channels
# A row runs west to east in lane order, so a lane out of order gives a negative channel.
set reasons {}
set widest 0
foreach row [list $upper_lanes $lower_lanes] {
  foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
    set channel [expr {[$lane_box($east) xMin] - [$lane_box($west) xMax]}]
    set widest [expr {max($widest, $channel)}]
    puts "channel u_lane_$west to u_lane_$east [um $channel] um"
    if {$channel < 0} {
      lappend reasons "u_lane_$west overlaps u_lane_$east by [um [expr {-$channel}]] um"
    } elseif {$channel > round($channel_limit * $dbu)} {
      lappend reasons "channel u_lane_$west to u_lane_$east [um $channel] um over $channel_limit um"
    }
  }
}
judge channels [expr {[llength $reasons] == 0}] "widest [um $widest] um against at most $channel_limit um" $reasons

# row alignment
set reasons {}
foreach row [list $upper_lanes $lower_lanes] {
  set first [lindex $row 0]
  foreach lane [lrange $row 1 end] {
    if {[$lane_box($lane) yMin] != [$lane_box($first) yMin]} {
      lappend reasons "u_lane_$lane stands [um [expr {[$lane_box($lane) yMin] - [$lane_box($first) yMin]}]] um off u_lane_${first}'s row"
    }
  }
}
foreach upper $upper_lanes lower $lower_lanes {
  set offset [expr {[$lane_box($upper) xMin] - [$lane_box($lower) xMin]}]
  if {$offset != 0} {
    lappend reasons "u_lane_$upper stands [um $offset] um east of u_lane_$lower"
  }
}
judge rows [expr {[llength $reasons] == 0}] "lanes over each other and rows level" $reasons

# orientation
# The lane's pins are all on its north edge in its own frame, so each signal pin of a placed lane must touch the
# edge that faces the spine.
set reasons {}
foreach row [list $upper_lanes $lower_lanes] orient {MX R0} facing {south north} {
  foreach lane $row {
    set inst $lane_inst($lane)
    if {[$inst getOrient] ne $orient} {
      lappend reasons "u_lane_$lane is [$inst getOrient], not $orient"
    }
    set edge [expr {$facing eq "south" ? [$lane_box($lane) yMin] : [$lane_box($lane) yMax]}]
    set pins 0
    set away 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      incr pins
      set box [$iterm getBBox]
      if {[$box yMin] > $edge || [$box yMax] < $edge} {
        incr away
      }
    }
    puts "lane u_lane_$lane: [expr {$pins - $away}] of $pins signal pins on its $facing edge"
    if {$pins == 0} {
      lappend reasons "u_lane_$lane has no signal pins"
    } elseif {$away > 0} {
      lappend reasons "$away of u_lane_${lane}'s $pins signal pins are off its $facing edge, which faces the spine"
    }
  }
}
judge orientation [expr {[llength $reasons] == 0}] "upper row MX, lower row R0, pin edges facing the spine" $reasons

# ports
# The supply ports are the grid's straps over the whole die and have no side.
proc port_side {name} {
  if {[regexp {^(outer|inner)_tdata\[(\d+)\]$} $name - - bit]} {
    return [lane_side [expr {$bit / $::lane_bits}]]
  }
  if {[regexp {^(outer|inner)_(tvalid|tready|tlast|tuser)\[(\d+)\]$} $name - - - lane]} {
    return [lane_side $lane]
  }
  if {[string match res0_* $name]} {
    return east_upper
  }
  if {[string match res1_* $name]} {
    return east_lower
  }
  return west
}

proc lane_side {lane} {
  if {$lane in $::upper_lanes} {
    return [list north $lane]
  }
  if {$lane in $::lower_lanes} {
    return [list south $lane]
  }
  return [list no_lane $lane]
}

set required {clk cfg_clk rst_n cfg_rst_n scan_en test_mode scan_in[0] scan_out[0]
  res0_tvalid res0_tready res0_tlast res1_tvalid res1_tready res1_tlast}
foreach channel {aw w b ar r} {
  lappend required s_axil_${channel}valid s_axil_${channel}ready
}
foreach lane [concat $upper_lanes $lower_lanes] {
  foreach stream {outer inner} {
    for {set bit [expr {$lane * $lane_bits}]} {$bit < ($lane + 1) * $lane_bits} {incr bit} {
      lappend required ${stream}_tdata\[$bit\]
    }
    foreach signal {tvalid tready tlast} {
      lappend required ${stream}_$signal\[$lane\]
    }
  }
}
for {set bit 0} {$bit < 192} {incr bit} {
  lappend required res0_tdata\[$bit\] res1_tdata\[$bit\]
}

set middle [expr {([$die yMin] + [$die yMax]) / 2.0}]
foreach side {north south east west none} {
  set side_count($side) 0
}
set misplaced {}
set unplaced {}
set ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr ports
  set name [$bterm getName]
  set present($name) 1
  set boxes {}
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] == 0} {
    lappend unplaced $name
    continue
  }

  # A port stands on the edges that all of its shapes touch, and a port at a corner touches two.
  set count(north) 0
  set count(south) 0
  set count(east) 0
  set count(west) 0
  set layers {}
  foreach box $boxes {
    lappend layers [[$box getTechLayer] getName]
    if {[$box yMax] >= [$die yMax]} { incr count(north) }
    if {[$box yMin] <= [$die yMin]} { incr count(south) }
    if {[$box xMax] >= [$die xMax]} { incr count(east) }
    if {[$box xMin] <= [$die xMin]} { incr count(west) }
  }
  set touched {}
  foreach edge {north south east west} {
    if {$count($edge) == [llength $boxes]} {
      lappend touched $edge
    }
  }
  set layers [lsort -unique $layers]
  set low [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set high [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set bottom [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set top [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  if {[llength $touched] == 1} {
    set side [lindex $touched 0]
    set where [expr {$side in {north south} ? "the $side edge at x [um $low]" : "the $side edge at y [um $bottom]"}]
  } elseif {[llength $touched] == 0} {
    set side none
    set where "no edge, at ([um $low], [um $bottom])"
  } else {
    set side none
    set where "the [join $touched -] corner"
  }
  incr side_count($side)

  set wanted [port_side $name]
  set reason ""
  switch -- [lindex $wanted 0] {
    north - south {
      set lane [lindex $wanted 1]
      set span $lane_box($lane)
      if {$side ne [lindex $wanted 0]} {
        set reason "$name on $where, not the [lindex $wanted 0] edge"
      } elseif {$low < [$span xMin] || $high > [$span xMax]} {
        set reason "$name on $where, outside u_lane_$lane from x [um [$span xMin]] to [um [$span xMax]]"
      } elseif {$layers ne "M7"} {
        set reason "$name on [join $layers {, }], not M7"
      }
    }
    east_upper {
      if {$side ne "east" || $bottom < $middle} {
        set reason "$name on $where, not the east edge's upper half"
      }
    }
    east_lower {
      if {$side ne "east" || $top > $middle} {
        set reason "$name on $where, not the east edge's lower half"
      }
    }
    west {
      if {$side ne "west"} {
        set reason "$name on $where, not the west edge"
      }
    }
    no_lane {
      set reason "$name belongs to no lane [lindex $wanted 1]"
    }
  }
  if {$reason ne ""} {
    puts "misplaced: $reason"
    lappend misplaced $reason
  }
}
set missing {}
foreach name $required {
  if {![info exists present($name)]} {
    lappend missing $name
  }
}
foreach name $missing {
  puts "missing: $name"
}
foreach name $unplaced {
  puts "not placed: $name"
}
puts "pins north $side_count(north), south $side_count(south), east $side_count(east), west $side_count(west),\
  on no single edge $side_count(none), not placed [llength $unplaced], of $ports signal ports"

set placed [expr {$ports - [llength $unplaced]}]
set reasons {}
if {[llength $missing] > 0} {
  lappend reasons "[llength $missing] ports missing, first [lindex $missing 0]"
}
if {[llength $misplaced] > 0} {
  lappend reasons "[llength $misplaced] of $placed placed ports off their sides, first [lindex $misplaced 0]"
}
judge "pin sides" [expr {[llength $reasons] == 0}] \
  "[expr {$placed - [llength $misplaced]}] of $placed placed ports on their sides, [llength $missing] missing" $reasons
judge "ports placed" [expr {[llength $unplaced] == 0}] "$placed of $ports signal ports placed" \
  [list "[llength $unplaced] of $ports ports not placed, first [lindex $unplaced 0]"]

if {[llength $failures] == 0} {
  finish 1 [format "die %s x %s um (%.1f um2), spine %s um, widest channel %s um, %d ports on their sides" \
    [um $die_width] [um $die_height] $die_area [um $spine] [um $widest] $ports]
}
set passed [expr {[llength $items] - [llength $failures]}]
fail "[join $failures {; }]; the other $passed of [llength $items] items pass"
