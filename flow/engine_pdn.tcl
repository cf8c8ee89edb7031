source [file dirname [info script]]/engine_settings.tcl

read_engine_views
read_db $build_dir/2_floorplan.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# top grid
# The rails join the M7 straps through stacked vias, with no M5 or M6 straps, so that the spine's tracks stay with the buses along it.
# The stacks keep M3 to M6 at their least width, so that a column of them leaves the vertical tracks to the lanes' pins
# and the cells below. Full-width stacks closed M3 and M5 over 0.55 um beside each strap, where the lanes' pins meet the spine.
# V6 cuts at the default pitch stand 34 nm apart, against the deck's 45 nm. V8 cuts at the default pitch break its spacing too.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width $m7_strap_width -pitch $m7_strap_pitch -offset $m7_strap_offset
add_pdn_stripe -grid top -layer M8 -width $m8_strap_width -pitch $m8_strap_pitch -offset [expr {$m8_strap_pitch / 4}]
add_pdn_stripe -grid top -layer M9 -width $m9_strap_width -pitch $m9_strap_pitch -offset [expr {$m9_strap_pitch / 4}]
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch $v6_cut_pitch -min_width_layers {M3 M4 M5 M6}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $v8_cut_pitch

# lanes
# Each lane has M7 straps of its own, which take the place of the top's over the lane and its halo and land on its M6 pins.
# The drop analysis draws a lane's current at the middle of each of its supply pins, so a VSS and a VDD strap stand side
# by side over the lane's middle, and the other pairs repeat from there. With the top's straps at fixed places the middle
# lay up to 5.4 um from the nearest strap, and that length of the lane's M6 pins gave most of the 2.4% drop.
set lane_width [expr {[[[[ord::get_db_block] findInst [lindex $lane_names 0]] getMaster] getWidth] / double([[ord::get_db_block] getDefUnits])}]
define_pdn_grid -name lanes -macro -cells $lane_master -voltage_domains CORE -halo $lane_halo
add_pdn_stripe -grid lanes -layer M7 -width $m7_strap_width -spacing $lane_strap_spacing -pitch $lane_strap_pitch \
  -offset [lane_strap_offset $lane_width]
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch $v6_cut_pitch
add_pdn_connect -grid lanes -layers {M7 M8}

pdngen -failed_via_report $reports/pdn_failed_vias.txt

foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $reports/pdn_$net.txt
}

write_db $build_dir/3_pdn.odb
