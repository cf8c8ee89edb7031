set block [ord::get_db_block]
set dbu [$block getDefUnits]
set scan_enable [$block findNet scan_en]
set band_height [expr {round(8 * $row_height * $dbu)}]

set flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match SDFL* $master_name]} {
    fail "[$inst getName] is a falling-edge flop, which a chain would need a lockup latch for"
  }
  if {[string match SDFH* $master_name]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flop_count [llength $flops]
if {$flop_count > $scan_chains * $scan_chain_limit} {
  fail "$flop_count flops do not fit in $scan_chains chains of $scan_chain_limit"
}

# order by place
# Each chain takes a vertical strip of the lane, west to east, and runs down its west half and back up its east half, so both ends lie near the north pins.
proc snake_order {flops descending} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set band [expr {$y / $::band_height}]
    if {$descending} {
      set band [expr {-$band}]
    }
    set along [expr {$band % 2 == 0 ? $x : -$x}]
    lappend keyed [list $inst $band $along]
  }
  return [lmap entry [lsort -integer -index 2 [lsort -integer -index 1 $keyed]] {lindex $entry 0}]
}

set flops [lsort -integer -index 1 $flops]
set per_chain [expr {int(ceil($flop_count / double($scan_chains)))}]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set strip [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set half [expr {[llength $strip] / 2}]
  lappend chains [concat \
    [snake_order [lrange $strip 0 [expr {$half - 1}]] 1] \
    [snake_order [lrange $strip $half end] 0]]
}

proc output_net {inst} {
  set term [$inst findITerm QN]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
    $term connect $net
  }
  return $net
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# stitch
# SDFH has only QN, so each flop inverts the chain once; the chain file gives each flop's inversion from scan_in.
set chain_file [open $build_dir/reports/scan_chains.txt w]
puts $chain_file "chain\tposition\tinverted\tinstance"
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set previous [port_net "scan_in\[[expr {$scan_first_bit + $chain}]\]"]
  set position 0
  foreach inst [lindex $chains $chain] {
    set term [$inst findITerm SI]
    if {[$term getNet] ne "NULL"} {
      $term disconnect
    }
    $term connect $previous
    puts $chain_file "$chain\t$position\t[expr {$position % 2}]\t[$inst getName]"
    set previous [output_net $inst]
    incr position
  }
  set scan_out [$block findBTerm "scan_out\[[expr {$scan_first_bit + $chain}]\]"]
  set tied [$scan_out getNet]
  if {$tied ne "NULL"} {
    $scan_out disconnect
    set drivers [$tied getITerms]
    if {[llength [$tied getBTerms]] == 0 && [llength $drivers] == 1
        && [string match TIE* [[[[lindex $drivers 0] getInst] getMaster] getName]]} {
      odb::dbInst_destroy [[lindex $drivers 0] getInst]
      odb::dbNet_destroy $tied
    }
  }
  $scan_out connect $previous
  puts [format "Scan chain %d: %d flops, scan_out %s" $chain $position [expr {$position % 2 ? "inverted" : "true"}]]
}
close $chain_file

# clock gates take scan_en as test enable
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set term [$inst findITerm SE]
    if {[$term getNet] ne $scan_enable} {
      if {[$term getNet] ne "NULL"} {
        $term disconnect
      }
      $term connect $scan_enable
    }
  }
}
