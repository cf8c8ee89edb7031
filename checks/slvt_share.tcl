set check slvt_share
set check_input [expr {[info exists ::env(CHECK_LAYOUT)] ? $::env(CHECK_LAYOUT) : ""}]
source [file dirname [info script]]/common.tcl
set share_limit 0.28

read_layout $check_input
set cells [standard_cells]
set slvt 0
foreach inst $cells {
  if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
    incr slvt
  }
}
set share [expr {double($slvt) / [llength $cells]}]
finish [expr {$share <= $share_limit}] [format "%d of %d standard cells are SLVT (%.1f%%, at most %.0f%%)" \
  $slvt [llength $cells] [expr {100.0 * $share}] [expr {100.0 * $share_limit}]]
