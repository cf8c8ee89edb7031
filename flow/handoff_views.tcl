set check handoff_views
set check_script [info script]
set check_input [expr {[info exists ::env(CHECK_LAYOUT)] ? $::env(CHECK_LAYOUT) : ""}]
source [file dirname [info script]]/../checks/common.tcl

# One corner a session, since with several loaded the fast model takes the slow clock-to-output.
set corner [require_environment HANDOFF_CORNER]
set cell [require_environment CHECK_TOP]
set view_dir [require_environment HANDOFF_VIEW_DIR]
read_corner_libraries $corner
read_layout $check_input
read_parasitics $corner

# The constraints come without their set_driving_cell lines, which would add the clock port's driver to every arc.
read_mode_constraints [require_environment HANDOFF_VIEW_SDC]
file mkdir $view_dir
set model $view_dir/${cell}_$corner.lib
if {[catch {write_timing_model -library_name ${cell}_$corner -cell_name $cell $model} message]} {
  fail "cannot write the timing model at $corner ($message)"
}

if {$corner eq "SS"} {
  set abstract $view_dir/$cell.lef
  if {[catch {write_abstract_lef {*}[environment_value HANDOFF_ABSTRACT_OPTIONS] $abstract} message]} {
    fail "cannot write the abstract ($message)"
  }
}
finish 1 "views at $corner in $view_dir"
