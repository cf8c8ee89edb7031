source [file dirname [info script]]/lane_settings.tcl
set build_dir $::env(LANE_BUILD_DIR)

read_lane_views
read_db $build_dir/2_floorplan.odb

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid, with its M6 straps as the lane's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
  -pitch $m6_strap_pitch -offset $m6_strap_offset
# The M1 rails reach the M5 straps through M2 rails. A via stack from M1 straight to M5 ends its V1s in 2 nm of M2,
# and the kit's deck then wants 30 nm between them and the V1s of scan flops and router vias beside the rail.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM supply pins are horizontal M4 bars across the macro, crossed here by M5 straps.
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE -halo $sram_halo
add_pdn_stripe -grid sram -layer M5 -width $sram_strap_width -pitch $sram_strap_pitch -offset $sram_strap_offset
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen -failed_via_report $build_dir/reports/pdn_failed_vias.txt

foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build_dir/reports/pdn_$net.txt
}

write_db $build_dir/3_pdn.odb
