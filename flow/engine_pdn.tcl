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
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width $m7_strap_width -pitch $m7_strap_pitch -offset $m7_strap_offset
add_pdn_stripe -grid top -layer M8 -width $m8_strap_width -pitch $m8_strap_pitch -offset [expr {$m8_strap_pitch / 4}]
add_pdn_stripe -grid top -layer M9 -width $m9_strap_width -pitch $m9_strap_pitch -offset [expr {$m9_strap_pitch / 4}]
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7}
add_pdn_connect -grid top -layers {M7 M8}
# V8 cuts at the default pitch break the deck's spacing
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# lanes
# The top's M7 straps land on the lanes' M6 pins. V6 cuts at the default pitch break the deck's spacing.
define_pdn_grid -name lanes -macro -cells $lane_master -voltage_domains CORE -halo $lane_halo
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078

pdngen -failed_via_report $reports/pdn_failed_vias.txt

foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $reports/pdn_$net.txt
}

write_db $build_dir/3_pdn.odb
