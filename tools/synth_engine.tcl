set top smj_engine
set netlist $::env(ENGINE_NETLIST)
set reports $::env(ENGINE_REPORTS)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef

set_thread_count $::env(ENGINE_THREADS)

# slow corner, LVT only
foreach group {AO INVBUF OA SIMPLE} {
  read_liberty [glob $lib_dir/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib.gz]
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# The lane stays a black box. Once its slow view exists the box is timed by it, else its pins get default budgets.
if {[file exists $::env(LANE_LIB_SLOW)]} {
  read_liberty $::env(LANE_LIB_SLOW)
}

read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
if {[file exists $::env(LANE_LEF)]} {
  read_lef $::env(LANE_LEF)
}
flow_source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# cells without a scan twin, latches, scan cells and clock gates stay out
set_dont_use {
  *x1p*_ASAP7_75t_L *xp*_ASAP7_75t_L
  DFFHQx4_ASAP7_75t_L DFFLQx4_ASAP7_75t_L DFFASRHQNx1_ASAP7_75t_L
  DHLx* DLLx* SDF* ICG*
}

# Each constant output gets a tie cell of its own, so that stitching the top's chains can take it off scan_out.
set_tie_cells -per_port

# registers
# Registers keep their names and polarity, so that the sign-off RTL check and the equivalence check pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top -blackbox smj_lane {*}$::env(ENGINE_RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(ENGINE_SDC)

synthesize -stages $::env(ENGINE_STAGES)

write_netlist $netlist
report_results > $reports/synth_results.txt
report_estimate > $reports/synth_estimate.txt
report_cell_usage -flat > $reports/synth_cells.txt
report_checks -path_count 10 > $reports/synth_paths.txt
