set check path_groups
set check_input [expr {[info exists ::env(CHECK_NETLISTS)] ? [lindex $::env(CHECK_NETLISTS) 0] : ""}]
source [file dirname [info script]]/common.tcl

# Worst setup slack of the top at SS by kind of path, the kinds whose loss the plan gives for the 1.0 GHz grade.
read_corner_libraries SS
foreach netlist [require_environment CHECK_NETLISTS] {
  require_file $netlist
  read_verilog $netlist
}
link_design [require_environment CHECK_TOP]
read_parasitics SS
read_mode_constraints [require_environment CHECK_SDC]

set fabric [get_ports {outer_t* inner_t*}]
set results [get_ports {res0_* res1_*}]
set axil [get_ports {s_axil_*}]
set core [all_registers -clock core_clk]
set cfg [all_registers -clock cfg_clk]
set kinds [list \
  "registers in core_clk" [list -from $core -to $core] \
  "registers in cfg_clk" [list -from $cfg -to $cfg] \
  "core_clk to cfg_clk" [list -from $core -to $cfg] \
  "cfg_clk to core_clk" [list -from $cfg -to $core] \
  "fabric stream inputs" [list -from [get_ports $fabric -filter "direction == input"]] \
  "fabric stream outputs" [list -to [get_ports $fabric -filter "direction == output"]] \
  "result port inputs" [list -from [get_ports $results -filter "direction == input"]] \
  "result port outputs" [list -to [get_ports $results -filter "direction == output"]] \
  "AXI4-Lite inputs" [list -from [get_ports $axil -filter "direction == input"]] \
  "AXI4-Lite outputs" [list -to [get_ports $axil -filter "direction == output"]]]

set report [open [require_environment CHECK_REPORT] w]
puts $report [format "%-24s %10s  %s" kind slack endpoint]
foreach {kind arguments} $kinds {
  set path [find_timing_paths -path_delay max {*}$arguments]
  if {$path eq ""} {
    fail "no path of kind $kind"
  }
  puts $report [format "%-24s %10.1f  %s" $kind [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
close $report
finish 1 "worst setup slack by kind of path in [require_environment CHECK_REPORT]"
