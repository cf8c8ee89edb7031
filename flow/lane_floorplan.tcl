source [file dirname [info script]]/lane_settings.tcl
source [file dirname [info script]]/lane_checks.tcl
set build_dir $::env(LANE_BUILD_DIR)

read_lane_views
read_db $build_dir/1_synth.odb

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set db [ord::get_db]

# area of the scan-inserted netlist
set cell_area 0.0
set sram_area 0.0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $scan_twins $name]} {
    set master [$db findMaster [dict get $scan_twins $name]]
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {$name eq $sram_master} {
    lappend srams $inst
    set sram_area [expr {$sram_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[llength $srams] != 4} {
  fail "expected 4 instances of $sram_master, found [llength $srams]"
}

# outline
# The die is exactly twice as wide as high, on the frozen rows. The floorplan check judges the start utilization.
set margin $core_margin
set core_height [expr {$core_rows * $row_height}]
set die_height [expr {$core_height + 2.0 * $margin}]
set die_width [expr {$die_aspect * $die_height}]
set core_width [expr {$die_width - 2.0 * $margin}]
odb::dbDoubleProperty_create $block start_cell_area $cell_area
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform_dir/openRoad/make_tracks.tcl
puts [format "Outline: die %.3f x %.3f um, core %.3f x %.3f um, cells %.1f um2, SRAMs %.1f um2, utilization %.1f%%" \
  $die_width $die_height $core_width $core_height $cell_area $sram_area \
  [expr {100.0 * ($cell_area + $sram_area) / ($core_width * $core_height)}]]

# scan flops
source [file dirname [info script]]/scan_replace.tcl

# SRAM banks
# A bank is the key SRAM and the row ID SRAM of one group buffer. The west SRAM is mirrored so that both pin edges face the channel between them.
proc find_sram {pattern} {
  set found [lsearch -all -inline -glob [lmap inst $::srams {$inst getName}] $pattern]
  if {[llength $found] != 1} {
    fail "[llength $found] instances of $::sram_master match $pattern"
  }
  return [[ord::get_db_block] findInst [lindex $found 0]]
}

set bank_width [expr {2.0 * $sram_width + $bank_channel}]
set core_left $margin
set core_bottom $margin
set grid [expr {round($site_width * $dbu)}]
# Each channel is centred between two pairs of M5 supply straps, so that both pairs clear the halos.
# A channel half a strap step off kept one full-height VDD strap, and the rows beside the halo drew their current along M1 from one side.
set strap_pair_centre [expr {$core_left + $m5_strap_offset + ($m5_strap_width + $m5_strap_spacing) / 2.0}]
set bank 0
foreach pair $sram_banks {
  set centre [expr {$core_left + (2 * $bank + 1) * $core_width / (2.0 * [llength $sram_banks])}]
  set step [expr {round(($centre - $strap_pair_centre) / $m5_strap_pitch - 0.5)}]
  set centre [expr {$strap_pair_centre + ($step + 0.5) * $m5_strap_pitch}]
  set west_x [expr {round(($centre - $bank_width / 2.0) * $dbu / $grid) * $grid / double($dbu)}]
  set east_x [expr {$west_x + $sram_width + $bank_channel}]
  set west_inst [find_sram [lindex $pair 0]]
  set east_inst [find_sram [lindex $pair 1]]
  place_macro -macro_name [$west_inst getName] -location [list $west_x $core_bottom] -orientation MY -exact
  place_macro -macro_name [$east_inst getName] -location [list $east_x $core_bottom] -orientation R0 -exact
  puts [format "Bank %d: %s at %.3f (MY), %s at %.3f (R0), channel %.3f um" \
    $bank [$west_inst getName] $west_x [$east_inst getName] $east_x $bank_channel]
  incr bank
}

# channel registers
# The registers that drive a bank's SRAM inputs, through at most a buffer or inverter, are held in the channel between its two SRAMs.
proc input_registers {sram} {
  set registers {}
  foreach term [$sram getITerms] {
    if {![$term isInputSignal] || [$term getNet] eq "NULL"} {
      continue
    }
    set driver [[$term getNet] getFirstOutput]
    while {$driver ne "NULL" && [regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
      set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
    if {$driver ne "NULL" && [string match SDF* [[[$driver getInst] getMaster] getName]]} {
      lappend registers [$driver getInst]
    }
  }
  return [lsort -unique $registers]
}

# A register that feeds both banks stays free.
set bank_of {}
set bank 0
foreach pair $sram_banks {
  foreach pattern $pair {
    foreach register [input_registers [find_sram $pattern]] {
      dict lappend bank_of $register $bank
    }
  }
  incr bank
}

set halo [expr {round($sram_halo * $dbu)}]
set bank 0
foreach pair $sram_banks {
  set members [dict keys [dict filter $bank_of script {register banks} {expr {[lsort -unique $banks] eq $bank}}]]
  puts "Channel $bank: [llength $members] registers feed this bank alone"
  if {[llength $members] > 0} {
    set west_box [[find_sram [lindex $pair 0]] getBBox]
    set east_box [[find_sram [lindex $pair 1]] getBBox]
    set region [odb::dbRegion_create $block channel_$bank]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {[$west_box xMax] + $halo}] [$west_box yMin] \
      [expr {[$east_box xMin] - $halo}] [$west_box yMax]
    set group [odb::dbGroup_create $region channel_$bank]
    foreach register $members {
      $group addInst $register
    }
  }
  incr bank
}

foreach inst $srams {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - $halo}] [$box yMin] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# pins
# Signal pins run west to east in the plan's order along the north edge, alternating between M3 and M5, each snapped to its own layer's tracks.
set pin_names {}
foreach {group ports} $pin_groups {
  foreach port $ports {
    set bits [lsort -unique -dictionary [lmap term [get_ports -quiet "$port $port\[*\]"] {get_full_name $term}]]
    if {[llength $bits] == 0} {
      fail "pin group $group names $port, which the netlist lacks"
    }
    lappend pin_names {*}$bits
  }
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] eq "SIGNAL" && $name ne $clock_port && $name ni $pin_names} {
    fail "port $name belongs to no pin group"
  }
}
proc place_north_pin {name layer x} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  lassign [[$block findTrackGrid $tech_layer] getGridX] first second
  set x [expr {($first + round(($x * $dbu - $first) / double($second - $first)) * ($second - $first)) / double($dbu)}]
  set width [expr {[$tech_layer getWidth] / double($dbu)}]
  place_pin -pin_name $name -layer $layer -location [list $x [expr {$::die_height - $::pin_length / 2.0}]] \
    -pin_size [list $width $::pin_length]
}

# The clock takes the slot in the middle of the north edge, where the top's tree reaches the lane from the spine.
set first_x [expr {$core_left + $pin_corner_space}]
set last_x [expr {$die_width - $margin - $pin_corner_space}]
set slot_count [expr {[llength $pin_names] + 1}]
set step [expr {($last_x - $first_x) / ($slot_count - 1)}]
set clock_slot [expr {$slot_count / 2}]
set slot 0
foreach name $pin_names {
  if {$slot == $clock_slot} {
    place_north_pin $clock_port M5 [expr {$first_x + $slot * $step}]
    incr slot
  }
  place_north_pin $name [lindex $pin_layers [expr {$slot % 2}]] [expr {$first_x + $slot * $step}]
  incr slot
}
puts [format "Pins: %d signal pins and the clock, %.3f um apart" [llength $pin_names] $step]

# pin row
# On each pin layer the lane's own wires keep to the pins' tracks over the pin row, and every other track there is
# blocked for them by a shape of one wire's width, which needs only the narrow spacing from the pin beside it. The
# abstract then leaves the whole pin row open to the top beside each pin.
set die_top [expr {round($die_height * $dbu)}]
foreach layer_name $pin_layers {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set half_width [expr {[$layer getWidth] / 2}]
  set pin_tracks {}
  set row_bottom $die_top
  foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[$box getTechLayer] eq $layer} {
          lappend pin_tracks [expr {([$box xMin] + [$box xMax]) / 2}]
          set row_bottom [expr {min($row_bottom, [$box yMin])}]
        }
      }
    }
  }
  # The blocks reach one pitch below the pins, the end-of-line keep-out that the top's wire ending on a pin needs.
  set row_bottom [expr {$row_bottom - [$layer getPitch]}]
  foreach x [[$block findTrackGrid $layer] getGridX] {
    if {$x ni $pin_tracks} {
      odb::dbObstruction_create $block $layer [expr {$x - $half_width}] $row_bottom [expr {$x + $half_width}] $die_top
    }
  }
}

# routing layers and M6 reservation
set_routing_layers -signal $min_routing_layer-$max_routing_layer
# Two M6 tracks in every five are blocked for the lane in the bands between the M6 supply straps, for the top's buses
# across the lane.
# The router and the global router both honour these blockages, and the same track index repeats over the whole die.
set m6 [[ord::get_db_tech] findLayer $reserved_layer]
set track_half_width [expr {[$m6 getWidth] / 2}]
set pair_height [expr {2.0 * $m6_strap_width + $m6_strap_spacing}]
set bands {}
set band_bottom 0.0
set first_pair [expr {$core_bottom + $m6_strap_offset - $m6_strap_width / 2.0}]
for {set pair_y $first_pair} {$pair_y < $die_height} {set pair_y [expr {$pair_y + $m6_strap_pitch}]} {
  lappend bands [list $band_bottom [expr {$pair_y - $reserved_strap_clearance}]]
  set band_bottom [expr {$pair_y + $pair_height + $reserved_strap_clearance}]
}
lappend bands [list $band_bottom $die_height]
set track_ys [[$block findTrackGrid $m6] getGridY]
set reserved_tracks 0
for {set k 0} {$k < [llength $track_ys]} {incr k} {
  if {[expr {$k % $reserved_period}] ni $reserved_phases} {
    continue
  }
  set y [lindex $track_ys $k]
  foreach band $bands {
    lassign $band low high
    if {$y - $track_half_width >= $low * $dbu && $y + $track_half_width <= $high * $dbu} {
      odb::dbObstruction_create $block $m6 0 [expr {$y - $track_half_width}] \
        [expr {round($die_width * $dbu)}] [expr {$y + $track_half_width}]
      incr reserved_tracks
    }
  }
}
puts [format "Reserved: %d of %d %s tracks, in %d bands" $reserved_tracks [llength $track_ys] $reserved_layer [llength $bands]]

# taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $sram_halo -halo_width_y $sram_halo

check_macros
write_db $build_dir/2_floorplan.odb
write_verilog -remove_cells $tap_master $build_dir/2_floorplan.v
