set check hold_repair
set check_input $::env(CASE_LAYOUT)
source [file dirname [info script]]/../../checks/common.tcl

read_corner_libraries FF
read_layout $check_input

read_mode_constraints $::env(CASE_SDC)
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# The flow's hold buffers are taken out, and hold is repaired again at the case's margin.
set buffers {}
foreach inst [get_cells hold*] {
  set name [get_full_name $inst]
  if {[regexp {^hold[0-9]+$} $name]} {
    lappend buffers $name
  }
}
remove_buffers {*}$buffers
set margin $::env(CASE_HOLD_MARGIN)
set before [llength [get_cells *]]
repair_timing -hold -hold_margin $margin -max_buffer_percent 100
set added [expr {[llength [get_cells *]] - $before}]
puts "fault: [llength $buffers] hold buffers removed, and $added added by a repair at a $margin ps margin"

estimate_parasitics -placement -spef_file $::env(CASE_OUTPUT).spef
write_def $::env(CASE_OUTPUT).def
