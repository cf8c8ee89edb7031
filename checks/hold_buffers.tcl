set check hold_buffers
set check_input [expr {[info exists ::env(CHECK_LAYOUT)] ? $::env(CHECK_LAYOUT) : ""}]
source [file dirname [info script]]/common.tcl
set area_limit 0.08

# The router's hold repair names each buffer that it inserts 'hold' and a number, and later repairs and the
# detailed placer keep the name, so a hold buffer is a standard cell of that name. Setup repair names its buffers
# 'rebuffer' and a number, and the tree builder 'clkbuf_', so neither is counted.
read_layout $check_input
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [standard_cells] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
set dbu [[ord::get_db_block] getDefUnits]
set share [expr {$hold_area / $cell_area}]
finish [expr {$share < $area_limit}] [format "%d hold buffers take %.1f of %.1f um2 of standard cells (%.2f%%, under %.0f%%)" \
  $hold_count [expr {$hold_area / $dbu / $dbu}] [expr {$cell_area / $dbu / $dbu}] [expr {100.0 * $share}] [expr {100.0 * $area_limit}]]
