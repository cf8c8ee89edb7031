# platform
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef \
  $lef_dir/fakeram_256x64.lef]
set slow_libs {}
foreach flavour {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend slow_libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib.gz]
  }
  lappend slow_libs $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}
lappend slow_libs $lib_dir/fakeram_256x64.lib

set top smj_lane
# empty for release 2.0, 1ghz for the 1.0 GHz grade
set grade [expr {[info exists ::env(LANE_GRADE)] ? $::env(LANE_GRADE) : ""}]
set site asap7sc7p5t
set thread_count 8
set row_height 0.27
set site_width 0.054

# floorplan
set start_utilization 0.52
set die_aspect 2.0
# The outline is frozen at the 242 rows that the start utilization gave release 1.0's netlist. The mended RTL's
# netlist would take 243 rows by the same steps, and the top's outline would grow with them.
set core_rows 242
# The core margin is the least common multiple of the row height and the M4 pitch, so the SRAM pins land on M4 tracks.
set core_margin 2.16
set sram_master fakeram_256x64
set sram_width 16.72
# banks west to east, each as the SRAM west of its channel and the one east of it
set sram_banks {
  {*u_bank_a_key.* *u_bank_a_row.*}
  {*u_bank_b_key.* *u_bank_b_row.*}
}
# The 278 pins of a bank leave its channel northwards on M3 and M5, whose 48 tracks per um need 11.6 um at half use.
# The rest of the channel's width is for the registers that sit beside the pins.
set bank_channel 12.96
# Four rows of halo keep cells clear of the macro edges, so the router reaches each M4 pin from M3 and M5 beside it.
set sram_halo 1.08
set scan_chains 4
set scan_first_bit 0
set scan_chain_limit 1000
set scan_plain {}
set scan_twins {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}

# pins
set pin_layers {M3 M5}
set pin_length 0.3
set pin_corner_space 2.16
set pin_groups {
  outer {outer_tdata outer_tvalid outer_tlast outer_tuser outer_tready}
  inner {inner_tdata inner_tvalid inner_tlast inner_tuser inner_tready}
  configuration {rst_n cfg_join_type cfg_command cfg_select cfg_write cfg_write_data}
  status {stat_data stat_busy stat_overflow}
  scan {scan_en test_mode scan_in scan_out}
  results {res_tdata res_tvalid res_tlast res_tuser res_tready}
}
set clock_port clk

# routing
# Signals start on M2, as in a stock block. A jog that the router laid on M1 over a cell pin widened the M1 around the
# cell's V0 cut, which the deck's V0.M1.AUX.3 forbids.
set min_routing_layer M2
set max_routing_layer M6
set reserved_layer M6
# Two tracks in every five are kept for the top's buses, which gives a third of all the lane's M6 tracks once the
# straps have taken theirs. The same indices repeat over the whole lane width.
set reserved_period 5
set reserved_phases {0 2}
# The reserved bands stop this far short of the M6 supply straps on either side.
set reserved_strap_clearance 0.192

# taps
set tap_master TAPCELL_ASAP7_75t_L
# Taps staggered at 25 um between rows keep every cell within the kit's 30 um of a tap on both wells.
set tap_distance 25

# power grid
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 5.4
set m5_strap_offset 1.08
set m6_strap_width 0.544
set m6_strap_spacing 0.096
set m6_strap_pitch 10.8
set m6_strap_offset 2.7
set sram_strap_width 0.12
set sram_strap_pitch 2.16
set sram_strap_offset 1.08

# placement
set place_density 0.62
# The router's own options for these steps, the placement seed among them, come from the make include under tools/.
set global_placement_options [expr {[info exists ::env(LANE_PLACEMENT_OPTIONS)] ? $::env(LANE_PLACEMENT_OPTIONS) : ""}]
set repair_design_options [expr {[info exists ::env(LANE_REPAIR_OPTIONS)] ? $::env(LANE_REPAIR_OPTIONS) : ""}]
set slvt_cap 0.28
set port_buffer BUFx2_ASAP7_75t_L
# Once the flops are swapped, repair keeps to scan flops, so no plain flop can return.
set dont_use_cells {
  *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
  DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* ICG*
  DFFHQN* DFFLQN*
}
set hold_buffer_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# clock tree
# Clock wires are estimated as M5 (19 ohm/um), since the platform's 51 ohm/um overstates the tree's delay.
set clock_wire_layer M5
set clock_buffer BUFx12f_ASAP7_75t_L
set clock_tree_options [expr {[info exists ::env(LANE_CLOCK_TREE_OPTIONS)] ? $::env(LANE_CLOCK_TREE_OPTIONS) : ""}]
set sram_clock_pin clk

# repair after the tree
# Repair aims at the B0 revision's transition and hold margin. The SDC keeps its own limit of 150 ps.
set repair_max_transition 110
set hold_margin 10
# delay cell for an input whose loads all miss hold, and the setup slack that its paths must keep for it
set input_delay_cell HB4xp67_ASAP7_75t_L
set input_delay_setup_room 80
set hold_repair_options [expr {[info exists ::env(LANE_HOLD_OPTIONS)] ? $::env(LANE_HOLD_OPTIONS) : ""}]
# test inputs that both modes hold by case analysis
set case_ports {scan_en test_mode}

# detailed routing
set route_seed 7
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
# The placer fills beside an SLVT cell with SLVT fillers, whose implant matches.
set slvt_filler_cells {FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

set_thread_count $thread_count

proc read_lane_views {} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  foreach lib $::slow_libs {
    read_liberty $lib
  }
}

# Both corners in one session, for repair and reports after the tree.
# The SRAM has only a typical view, which stands in at both corners.
proc read_lane_corners {} {
  define_corners ss ff
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  foreach lib $::slow_libs {
    read_liberty -corner ss $lib
    read_liberty -corner ff [string map {_SS_ _FF_} $lib]
  }
}

proc fail {message} {
  puts "Error: $message"
  exit 1
}
