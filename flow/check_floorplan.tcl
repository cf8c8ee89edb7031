source [file dirname [info script]]/lane_settings.tcl
set build_dir $::env(LANE_BUILD_DIR)
set database [expr {[info exists ::env(LANE_CHECK_DB)] ? $::env(LANE_CHECK_DB) : "$build_dir/4_place.odb"}]

read_lane_views
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc judge {name passed detail} {
  puts [format "%-5s %-22s %s" [expr {$passed ? "pass" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr ::failures
  }
}

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

# settings against the plan
judge settings [expr {$start_utilization == 0.52 && $die_aspect == 2.0 && $core_rows == 242 && $scan_chains == 4
  && $scan_chain_limit == 1000 && $pin_layers eq {M3 M5} && $reserved_layer eq "M6"
  && $min_routing_layer eq "M2" && $max_routing_layer eq "M6"}] \
  "utilization $start_utilization, aspect $die_aspect, $core_rows rows, $scan_chains chains of $scan_chain_limit, pins on $pin_layers, $reserved_layer reserved, $min_routing_layer-$max_routing_layer"

# outline and start utilization
set aspect [expr {[$die dx] / double([$die dy])}]
judge aspect [expr {abs($aspect - 2.0) < 0.01}] [format "die %.3f x %.3f um, %.4f:1" [microns [$die dx]] [microns [$die dy]] $aspect]
set sram_area 0.0
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams $inst
    set sram_area [expr {$sram_area + [microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]}]
  }
}
set start_area [odb::dbDoubleProperty_find $block start_cell_area]
if {$start_area eq "NULL"} {
  judge utilization 0 "the database holds no start cell area"
} else {
  set utilization [expr {([$start_area getValue] + $sram_area) / ([microns [$core dx]] * [microns [$core dy]])}]
  judge utilization [expr {abs($utilization - 0.52) <= 0.01}] [format "%.1f%% at the start, core %.3f x %.3f um" \
    [expr {100.0 * $utilization}] [microns [$core dx]] [microns [$core dy]]]
}

# SRAM banks
judge sram_count [expr {[llength $srams] == 4}] "[llength $srams] instances of $sram_master"
set srams [lsort -integer -index 1 [lmap inst $srams {list $inst [[$inst getBBox] xMin]}]]
set halo [expr {round($sram_halo * $dbu)}]
foreach {west east} [lmap entry $srams {lindex $entry 0}] {
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  set flush [expr {[$west_box yMin] == [$core yMin] && [$east_box yMin] == [$core yMin]}]
  set facing [expr {[$west getOrient] eq "MY" && [$east getOrient] eq "R0"}]
  set channel [microns [expr {[$east_box xMin] - [$west_box xMax]}]]
  judge bank [expr {$flush && $facing && abs($channel - $bank_channel) < 0.001}] \
    "[$west getName] [$west getOrient], [$east getName] [$east getOrient], channel $channel um, flush [expr {$flush ? "yes" : "no"}]"
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach entry $srams {
    set sram_box [[lindex $entry 0] getBBox]
    if {[$box xMax] > [$sram_box xMin] - $halo && [$box xMin] < [$sram_box xMax] + $halo
        && [$box yMax] > [$sram_box yMin] && [$box yMin] < [$sram_box yMax] + $halo} {
      incr intruders
    }
  }
}
judge halos [expr {$intruders == 0}] "$intruders cells within $sram_halo um of an SRAM"
set blocked 0
foreach entry $srams {
  set sram_box [[lindex $entry 0] getBBox]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= [$sram_box xMin] - $halo && [$box xMax] >= [$sram_box xMax] + $halo && [$box yMax] >= [$sram_box yMax] + $halo} {
      incr blocked
      break
    }
  }
}
judge halo_blockages [expr {$blocked == 4}] "$blocked of 4 SRAMs have a placement blockage over their halo"

set outside 0
set members 0
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        incr members
        set cell [$inst getBBox]
        if {[$cell xMin] < [$box xMin] || [$cell xMax] > [$box xMax] || [$cell yMin] < [$box yMin] || [$cell yMax] > [$box yMax]} {
          incr outside
        }
      }
    }
  }
}
judge channels [expr {$outside == 0}] \
  "[llength [$block getRegions]] bank channels hold registers, $outside of $members outside their channel"

# pins
set expected {}
foreach {group ports} $pin_groups {
  foreach port $ports {
    lappend expected {*}[lsort -unique -dictionary [lmap term [get_ports -quiet "$port $port\[*\]"] {get_full_name $term}]]
  }
}
set placed {}
set off_edge {}
set wrong_layer {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] ne "SIGNAL"} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M6"} {
          lappend wrong_layer $name
        }
      }
    }
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMax] != [$die yMax]} {
        lappend off_edge $name
      }
      if {[[$box getTechLayer] getName] ni $pin_layers} {
        lappend wrong_layer $name
      }
      if {$name ne $clock_port} {
        lappend placed [list $name [expr {([$box xMin] + [$box xMax]) / 2}]]
      }
    }
  }
}
set order [lmap entry [lsort -integer -index 1 $placed] {lindex $entry 0}]
judge pin_edge [expr {[llength $off_edge] == 0}] "[llength $off_edge] signal pins off the north edge [lrange $off_edge 0 4]"
judge pin_layers [expr {[llength $wrong_layer] == 0}] "[llength $wrong_layer] pins off their layers [lrange $wrong_layer 0 4]"
set first_miss [lsearch -exact -not [lmap a $order b $expected {expr {$a eq $b}}] 1]
judge pin_order [expr {$order eq $expected}] [expr {$first_miss < 0 ? "[llength $order] pins west to east in the plan's order" \
  : "pin [expr {$first_miss + 1}] is [lindex $order $first_miss], where [lindex $expected $first_miss] belongs"}]

# routing layers
set low [[$tech findLayer $min_routing_layer] getRoutingLevel]
set high [[$tech findLayer $max_routing_layer] getRoutingLevel]
judge routing_layers [expr {[$block getMinRoutingLayer] == $low && [$block getMaxRoutingLayer] == $high}] \
  "signal layers [$block getMinRoutingLayer] to [$block getMaxRoutingLayer]"
set above 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [$wire getTechLayer]
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $high} {
        incr above
      }
    }
  }
}
judge supply_layers [expr {$above == 0}] "$above supply shapes above $max_routing_layer"

# reserved M6 tracks
set m6 [$tech findLayer $reserved_layer]
set track_ys [[$block findTrackGrid $m6] getGridY]
set reserved {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m6 && [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]} {
    lappend reserved [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}
set off_pattern 0
foreach y $reserved {
  if {[lsearch -exact -integer $track_ys $y] % $reserved_period ni $reserved_phases} {
    incr off_pattern
  }
}
set strap_boxes {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] eq $m6} {
        lappend strap_boxes [list [$wire yMin] [$wire yMax]]
      }
    }
  }
}
set crossed 0
set half [expr {[$m6 getWidth] / 2}]
foreach y $reserved {
  foreach strap $strap_boxes {
    if {$y + $half > [lindex $strap 0] && $y - $half < [lindex $strap 1]} {
      incr crossed
    }
  }
}
set share [expr {[llength $reserved] / double([llength $track_ys])}]
# The specification keeps a third of all the lane's M6 tracks for the top, counted over the whole height.
judge reserved_tracks [expr {$off_pattern == 0 && $crossed == 0 && 3 * [llength $reserved] >= [llength $track_ys]}] \
  [format "%d of %d %s tracks reserved (%.0f%%), %d off the pattern, %d under supply straps" \
    [llength $reserved] [llength $track_ys] $reserved_layer [expr {100.0 * $share}] $off_pattern $crossed]

# scan chains
# Chains are traced from scan_in through each flop's QN to the next SI, across the buffers and inverter pairs that repair puts in.
proc repeater {inst} {
  return [regexp {^(BUF|INV|CKINVDC)x} [[$inst getMaster] getName]]
}

proc loads_through_buffers {net} {
  set loads {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      set inst [$term getInst]
      if {[repeater $inst]} {
        lappend loads {*}[loads_through_buffers [[$inst findITerm Y] getNet]]
      } else {
        lappend loads [list pin [[$term getMTerm] getName] $inst]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads [list port [$bterm getName] {}]
  }
  return $loads
}
set chained 0
set chain_sizes {}
set broken {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set bit [expr {$scan_first_bit + $chain}]
  set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
  set length 0
  set closed 0
  while {$net ne "NULL" && !$closed && $length <= $scan_chain_limit} {
    set next "NULL"
    foreach load [loads_through_buffers $net] {
      lassign $load kind name inst
      if {$kind eq "port" && $name eq "scan_out\[$bit\]"} {
        set closed 1
      } elseif {$kind eq "pin" && $name eq "SI"} {
        set next [[$inst findITerm QN] getNet]
        incr length
      }
    }
    set net $next
  }
  lappend chain_sizes $length
  incr chained $length
  if {!$closed || $length > $scan_chain_limit} {
    lappend broken $chain
  }
}
set flops 0
set loose_enable 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match SDF* $master_name]} {
    incr flops
  }
  if {[string match SDF* $master_name] || [string match ICG* $master_name]} {
    set net [[$inst findITerm SE] getNet]
    set inverted 0
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![repeater [$driver getInst]]} {
        set net "NULL"
      } else {
        set inverted [expr {$inverted ^ [string match *INV* [[[$driver getInst] getMaster] getName]]}]
        set net [[[$driver getInst] findITerm A] getNet]
      }
    }
    if {$net eq "NULL" || $inverted || [[lindex [$net getBTerms] 0] getName] ne "scan_en"} {
      incr loose_enable
    }
  }
}
judge scan_chains [expr {[llength $broken] == 0 && $chained == $flops}] \
  "$chained of $flops flops on chains of $chain_sizes, broken: [expr {[llength $broken] ? $broken : "none"}]"
judge scan_enable [expr {$loose_enable == 0}] "$loose_enable scan flops or clock gates without scan_en on SE"

if {$failures > 0} {
  puts "Floorplan check: $failures failed"
  exit 1
}
puts "Floorplan check: all passed"
