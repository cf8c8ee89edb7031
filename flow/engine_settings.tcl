set flow_dir [file dirname [file normalize [info script]]]
set build_dir $::env(ENGINE_BUILD)
set reports $build_dir/reports
file mkdir $reports

# platform
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
set slow_libs {}
foreach group {AO INVBUF OA SIMPLE} {
  lappend slow_libs {*}[glob $lib_dir/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib.gz]
}
lappend slow_libs $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set lane_lef $::env(LANE_LEF)
set lane_lib_slow $::env(LANE_LIB_SLOW)
set lane_lib_fast [expr {[info exists ::env(LANE_LIB_FAST)] ? $::env(LANE_LIB_FAST) : ""}]

set site asap7sc7p5t
set row_height 0.27
set site_width 0.054
set thread_count $::env(ENGINE_THREADS)
# empty for release 2.0, 1ghz for the 1.0 GHz grade
set grade [expr {[info exists ::env(ENGINE_GRADE)] ? $::env(ENGINE_GRADE) : ""}]

# floorplan
set lane_master smj_lane
set lane_names {u_lane_0 u_lane_1 u_lane_2 u_lane_3 u_lane_4 u_lane_5 u_lane_6 u_lane_7}
set lane_channel_max 10.0
# least common multiple of the M3 and M5 pitches, so that the lanes' pins stay on the top's tracks
set lane_x_grid 0.144
set lane_halo 1.08
set core_margin 1.08
set west_column 20.0
set east_column 15.0
# The spine is sized at a set of cuts from the wires that stay in it once the result buses that fit on the lanes' reserved
# M6 tracks have left it. Each cut keeps the wires per micron that the spine of release 1.0 routed there without overflow:
# at the channels that is the through traffic alone, and amid the stream slices it counts their own wiring too.
# These are the nets across the spine, both rows, in the global route of run engine-route-1 (flow/bus_routes.py).
set built_spine 75.048
set built_cuts {
  {channel west of lanes 1 and 5} 1 753
  {stream slices of lanes 1 and 5} 1 1190
  {channel west of lanes 2 and 6} 2 1054
  {stream slices of lanes 2 and 6} 2 1515
  {channel west of lanes 3 and 7} 3 1326
  {stream slices of lanes 3 and 7} 3 1818
}
set scan_twins {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}
# the reset synchronizers stay plain and on no chain
set scan_plain {u_core_reset_sync.* u_cfg_reset_sync.*}

# pins
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M7}
set pin_corner_space 2.16
set pin_length 0.3

# routing
# Signals start on M2, as in the lane. Jogs that the router laid on M1 over cell pins broke the deck's V0.M1.AUX.3 and
# the router's M1 corner spacing in the merge regions.
set signal_layers M2-M7
set clock_layers M4-M7
# Moved result wires run along the lanes' reserved tracks on M6 and climb over the result pins on M7.
set bus_layers M6-M7
# gcell of the global router on this kit, from the origin, as its guides give it
set route_gcell 0.57
# Each row moves the wires of four fifths of a lane's reserved tracks, which keeps the spine at the height that lane 0's
# bus alone sets and leaves free tracks beside the wires for the detailed router.
set bus_track_share 0.8
# The moved wires keep off the tracks next to the lane's edges. Within 4 um of the pin edge, where every lane pin is
# reached and the climbs begin, and within 2 um of the far edge, the detailed router jogged them on M7 up to 27 um,
# and their extracted RC rose from about 72 ps to up to 118 ps.
set bus_pin_edge_clearance 4.0
set bus_far_edge_clearance 2.0

# taps
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# power grid
set rail_width 0.018
set rail_pitch 0.54
set m7_strap_width 0.544
set m7_strap_pitch 10.8
set m7_strap_offset [expr {$m7_strap_pitch / 4}]
set m8_strap_width 1.6
set m8_strap_pitch 8.64
set m9_strap_width 1.6
set m9_strap_pitch 8.64
set lane_strap_pitch 10.8
set lane_strap_spacing 0.256
# V6 cuts 0.032 wide at this pitch stand 46 nm apart, and V8 cuts 0.04 wide 74 nm
set v6_cut_pitch 0.078
set v8_cut_pitch 0.114

# placement
# Outside the merge regions the spine is about a tenth full, so a low target and routability-driven placement spread the
# stream slices, which had piled against the ends of their regions at 50 to 85% in 2 um columns.
set place_density 0.35
set global_placement_options [expr {[info exists ::env(ENGINE_PLACEMENT_OPTIONS)] ? $::env(ENGINE_PLACEMENT_OPTIONS) : ""}]
set repair_design_options [expr {[info exists ::env(ENGINE_REPAIR_OPTIONS)] ? $::env(ENGINE_REPAIR_OPTIONS) : ""}]
set region_density 0.6
# At 1.0 GHz the repair after global routing filled a merge region past what the detailed placer could legalize
# (engine-grade-4), so the grade's merge regions reach west to the stream slices of lanes 3 and 7.
if {$grade eq "1ghz"} {
  set region_density 0.52
}
# Cells piled up to 80% in a 2 um column of the spine at each lane's first pins, where its stream region begins, the
# result buses and the channels' repeaters pass, and the router left its shorts. The placer keeps that corner,
# from the channel's edge into the lane's span, under this density, and every cell keeps a free site on each side.
set corner_width 8.64
set corner_density 30
set cell_padding 1
# Repeaters of the moved result wires stand one lane step apart. Extracted, a lane step of a reserved track reads about
# 16 ohm and 0.28 fF a micron, with a moved wire on each side, and from a BUFx12f its far end reached 110 to 120 ps.
# A BUFx16f took half of those under 110 ps. A BUFx24 did a little better, but four of them in one gcell's rows of a
# channel found no room. The buffers in the spine drive a climb of at most about 70 um or the short way to the
# transit slice.
set bus_repeater BUFx16f_ASAP7_75t_L
set bus_spine_buffer BUFx12f_ASAP7_75t_L
# In the sign-off's extraction a drop on M7 over the merge's lane carries about 0.23 fF a micron and a run on a reserved
# M6 track 0.13. With the landings between the configuration pins and the end of the result pins, the wires on the
# farthest tracks ran 75 um on M6 and 68 um down on M7 from the last channel, reached 27 fF, and two of them 111 and
# 120 ps at SS. Landings up to 24 um further west bring those to about 23 fF and stop 8 um short of the stream-slice
# cut, the spine's busiest.
set bus_landing_reach 24.0
set dont_use_cells {
  *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
  DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* ICG*
  DFFHQN* DFFLQN*
}
set scan_chains 12
set scan_first_bit 32
set scan_chain_limit 1000

# clock tree
# Clock wires are estimated as M5 (19 ohm/um), since the platform's 51 ohm/um overstates the tree's delay.
set clock_wire_layer M5
set clock_buffer BUFx12f_ASAP7_75t_L
# the next size up for a clock buffer over its transition limit
set clock_buffer_sizes {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set slew_hold_buffer BUFx4_ASAP7_75t_L
set clock_tree_options [expr {[info exists ::env(ENGINE_CLOCK_TREE_OPTIONS)] ? $::env(ENGINE_CLOCK_TREE_OPTIONS) : ""}]
# Leaves of 64 registers in the merge regions, which are 60% full, reach 90 ps of clock transition against the SDC's 80.
set clock_sink_cluster 24
# Trunk wires of 100 to 140 um on M4 reached 111 ps of transition on global routes.
set clock_buffer_distance 60
# The tree aims at the SDC's 80 ps unless told, which left 77 ps at SS on clock pins that sign-off holds to 60 ps at TT.
set clock_max_transition 60
# the longest reach from a tree buffer to its farthest loads, in the grade
set clock_net_reach 120
set clock_gate ICGx4_ASAP7_75t_L
set clock_ports {clk cfg_clk}
set cfg_clock_pin u_cfg_clock_mux.u_select/B2
# The routed core tree came out 50 to 60 ps faster than its global-route estimate and the cfg_clk chain about 10 ps,
# which left the cfg_clk registers 33 to 53 ps late. At global route the chain is balanced this far ahead.
set cfg_clock_route_lead 40

# repair after the tree
# Repair aims at the B0 revision's transition and hold margin. The SDC keeps its own limit of 150 ps.
set repair_max_transition 110
# Spine wires between lane corners, about a lane step long, were routed partly on M2 and reached 243 ps.
# Design repair keeps a margin under the target and cuts wires at this length.
set repair_slew_margin 10
set repair_wire_length 80
# Hold is repaired to 15 ps, above the B0 revision's 10. The sign-off read the fabric inputs into the stream slices
# about 12 ps worse than the flow did, and missed hold there by 1.5 ps at FF after a repair to 10 ps.
set hold_margin 15
# The fabric inputs' budgets count from the register nearest the mean clock arrival. Timed flat, that mean takes in
# the lanes' registers, which come about 30 ps before the top's own at FF, and an input into a stream slice repaired
# to 15 ps read -0.2 ps there (signoff-clean-2), -5.2 ps under B0. The fabric inputs' delay cells and the last hold
# repair on extracted wires take the inputs' earliest arrival this much before the top's own reference. In every hold
# repair the margin took 8.3% of the cell area in hold buffers (engine-lead-1).
set fabric_hold_lead 25
# In the grade the lanes' registers are clocked at the top's own mean (balance_lane_clocks), and the flat mean then lies
# within a few ps of the top's. Its repair margin covers what sign-off adds to the flow's hold, which on the same layout
# and extraction was nothing (engine-grade-7), and the lead what the flat mean may still lie ahead of the top's.
if {$grade eq "1ghz"} {
  set hold_margin 5
  set fabric_hold_lead 5
}
set hold_repair_options [expr {[info exists ::env(ENGINE_HOLD_OPTIONS)] ? $::env(ENGINE_HOLD_OPTIONS) : ""}]
# The kit's hold buffers are barred with the other thin cells, but they give the most delay for their area.
set hold_buffer_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set port_buffer BUFx2_ASAP7_75t_L
# Every fabric input misses hold at FF at both of its slice registers, by 10 to 40 ps. It counts from the early clock of
# the register at the mean arrival, and each slice register takes its own late clock, 5% derates on some 300 ps apart.
# Hold repair gave each register a delay cell of its own. One delay cell after the port's buffer serves both.
set input_delay_cell HB4xp67_ASAP7_75t_L
# A fabric output's buffer drives the whole wire over its lane and the port's 10 fF, where a BUFx6f gave 152 ps at SS.
set fabric_output_buffer BUFx12f_ASAP7_75t_L
# The grade's ready outputs keep the port buffer as their only driver over the lane, so it takes the next size up.
if {$grade eq "1ghz"} {
  set fabric_output_buffer BUFx16f_ASAP7_75t_L
}
set slew_buffer BUFx12f_ASAP7_75t_L
# test inputs that both modes hold by case analysis
set case_ports {scan_en test_mode}

# detailed routing
set route_seed 1
# Sign-off holds clock pins to 60 ps at the typical corner, which the routed tree reads about 4% under the slow one.
# After the last hold repair, the driver of each clock pin over this limit at the slow corner takes the next size up.
set clock_pin_transition 57
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

set_thread_count $thread_count

# Steps that need the router's own commands come from a hook file under tools/, which the make include names.
# Without it they are left out.
namespace eval hooks {}
if {[info exists ::env(ENGINE_HOOKS)] && $::env(ENGINE_HOOKS) ne ""} {
  source $::env(ENGINE_HOOKS)
}
proc hook {name} {
  if {[llength [info commands ::hooks::$name]] > 0} {
    ::hooks::$name
  }
}

source $flow_dir/engine_buses.tcl

# New cells join the region that they stand in, and are then legalized. The detailed placer keeps every cell outside
# the groups out of the regions, which moved clock leaves and hold buffers up to 70 um from their loads.
proc legalize {} {
  set block [ord::get_db_block]
  set regions {}
  foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    foreach box [$region getBoundaries] {
      lappend regions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
    }
  }
  set joined 0
  set pulled 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst getPlacementStatus] in {FIRM LOCKED COVER}
        || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set group [region_group $regions $x $y]
    # Repair places and legalizes its own cells, and the detailed placer keeps a cell of no group out of the regions,
    # so a buffer that repair put amid a region's cells went to the region's edge, up to 68 um along its row. Paths
    # through the spine then ran back and forth between the merge region's edges (engine-grade-11). In the grade such a
    # cell takes the middle of the pins that it connects to, and joins the region that it then stands in.
    if {$group eq "" && $::grade eq "1ghz"} {
      lassign [pins_middle $inst] middle_x middle_y
      if {$middle_x ne ""} {
        set group [region_group $regions $middle_x $middle_y]
        if {$group ne ""} {
          $inst setLocation [expr {round($middle_x - [$box dx] / 2)}] [expr {round($middle_y - [$box dy] / 2)}]
          incr pulled
        }
      }
    }
    if {$group ne ""} {
      $group addInst $inst
      incr joined
    }
  }
  detailed_placement
  puts "Legalized: $joined new cells joined their regions, $pulled of them moved to the middle of their pins"
}

proc region_group {regions x y} {
  foreach region $regions {
    lassign $region x0 y0 x1 y1 group
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return $group
    }
  }
  return ""
}

# middle of the other pins on a cell's signal nets, or nothing for a cell on a clock net
proc pins_middle {inst} {
  set x 0.0
  set y 0.0
  set count 0
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        return {}
      }
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} {
        continue
      }
      lassign [$other getAvgXY] found pin_x pin_y
      if {!$found} {
        set box [[$other getInst] getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      }
      set x [expr {$x + $pin_x}]
      set y [expr {$y + $pin_y}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc pad_cells {} {
  set_placement_padding -global -left $::cell_padding -right $::cell_padding
}

# x of a lane's first M7 strap, from the lane's origin, so that a VSS and VDD pair stands over its middle
proc lane_strap_offset {lane_width} {
  set pair [expr {$::m7_strap_width + $::lane_strap_spacing}]
  return [expr {fmod($lane_width / 2 - $pair / 2, $::lane_strap_pitch)}]
}

# Both corners in one session, for repair and reports after the tree.
proc read_engine_corners {} {
  define_corners ss ff
  read_lef $::tech_lef
  read_lef $::cell_lef
  read_lef $::lane_lef
  foreach lib $::slow_libs {
    read_liberty -corner ss $lib
    read_liberty -corner ff [string map {_SS_ _FF_} $lib]
  }
  read_liberty -corner ss $::lane_lib_slow
  read_liberty -corner ff $::lane_lib_fast
}

proc read_engine_views {} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  read_lef $::lane_lef
  foreach lib $::slow_libs {
    read_liberty $lib
  }
  if {[file exists $::lane_lib_slow]} {
    read_liberty $::lane_lib_slow
  } else {
    puts "Warning: no lane timing view at $::lane_lib_slow, so paths into and out of the lanes are not timed"
  }
}

# x span of a lane's pins, in database units
proc pin_span {lane patterns} {
  set low {}
  set high {}
  foreach term [[[ord::get_db_block] findInst $lane] getITerms] {
    set name [[$term getMTerm] getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set box [$term getBBox]
        if {$low eq "" || [$box xMin] < $low} {
          set low [$box xMin]
        }
        if {$high eq "" || [$box xMax] > $high} {
          set high [$box xMax]
        }
      }
    }
  }
  if {$low eq ""} {
    fail "$lane has no pins named $patterns"
  }
  return [list $low $high]
}

proc fail {message} {
  puts "Error: $message"
  exit 1
}
