set top $::env(LANE_TOP)
set netlist $::env(LANE_NETLIST)
set reports $::env(LANE_REPORTS)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef

set_thread_count $::env(LANE_THREADS)

# slow corner, LVT only
# The first library sets the time unit (ps), so the SRAM view, which is in ns, comes last.
foreach group {AO INVBUF OA SIMPLE} {
  read_liberty [glob $lib_dir/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib.gz]
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_liberty $lib_dir/fakeram_256x64.lib

read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/fakeram_256x64.lef
flow_source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# cells without a scan twin, latches and scan cells stay out
# Every flop must be a rising-edge DFFHQN, whose SDFH twin takes its place after the floorplan.
set_dont_use {
  *x1p*_ASAP7_75t_L *xp*_ASAP7_75t_L
  DFFHQx4_ASAP7_75t_L DFFLQ* DFFASRHQNx1_ASAP7_75t_L
  DHLx* DLLx* SDF*
}

# registers
# Registers are kept as written, with their own polarity, so that the sign-off RTL check and the equivalence check pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$::env(LANE_RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(LANE_SDC)

synthesize -stages $::env(LANE_STAGES)

write_netlist $netlist
report_results > $reports/synth_results.txt
report_estimate > $reports/synth_estimate.txt
report_cell_usage -flat > $reports/synth_cells.txt
report_checks -path_count 10 > $reports/synth_paths.txt
