set block [ord::get_db_block]

# The chains were stitched by place before the tree was built. Each hop between registers on different leaves of the
# tree takes the derated skew between the leaves as a hold miss in shift mode, which cost some 5,600 hold buffers.
# Each chain keeps its registers and ends, and is stitched again leaf by leaf. The last register stays last, so that
# no chain comes to end on a new register.
proc scan_input {inst} {
  return [$inst findITerm SI]
}

proc scan_output {inst} {
  return [[$inst findITerm QN] getNet]
}

proc leaf_of {inst} {
  return [[[$inst findITerm CLK] getNet] getName]
}

proc location {inst} {
  return [$inst getLocation]
}

proc distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# the registers by nearest neighbour from a place
proc tour {registers here} {
  set order {}
  while {[llength $registers] > 0} {
    set best 0
    set best_distance ""
    set index 0
    foreach inst $registers {
      set distance [distance $here [location $inst]]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set inst [lindex $registers $best]
    lappend order $inst
    set registers [lreplace $registers $best $best]
    set here [location $inst]
  }
  return $order
}

# Repair leaves some scan inputs behind buffers and inverter pairs that also drive functional loads.
proc passes_through {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# scan inputs on a net and behind its buffers and inverters
proc next_registers {net} {
  set found {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    if {[[$term getMTerm] getName] eq "SI"} {
      lappend found $term
    } elseif {[passes_through $inst]} {
      lappend found {*}[next_registers [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

# whether a net reaches a scan_out port, through buffers and inverters
proc reaches_scan_out {net} {
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return 1
    }
  }
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {[$term isInputSignal] && [passes_through $inst] && [reaches_scan_out [[$inst findITerm Y] getNet]]} {
      return 1
    }
  }
  return 0
}

set reordered 0
set chain_file [open $build_dir/reports/scan_chains.txt w]
puts $chain_file "chain\tposition\tinverted\tinstance"
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [$block findBTerm "scan_in\[[expr {$scan_first_bit + $chain}]\]"]
  set head [$port getNet]
  set first [next_registers $head]
  if {[llength $first] != 1} {
    fail "scan_in of chain $chain reaches [llength $first] scan inputs"
  }
  set head [[lindex $first 0] getNet]

  # walk the chain
  set registers {}
  set term [lindex $first 0]
  while {1} {
    set inst [$term getInst]
    lappend registers $inst
    if {[llength $registers] > $scan_chain_limit} {
      fail "chain $chain runs past $scan_chain_limit registers"
    }
    set end [reaches_scan_out [scan_output $inst]]
    set next [next_registers [scan_output $inst]]
    if {$end && [llength $next] == 0} {
      break
    }
    if {$end || [llength $next] != 1} {
      fail "chain $chain forks after [$inst getName] into [llength $next] scan inputs"
    }
    set term [lindex $next 0]
  }

  # group by leaf
  # From the chain's first register on, the nearest register of any leaf not yet taken starts the next group, whose
  # registers follow by nearest neighbour. The last register's leaf comes last.
  set last [lindex $registers end]
  set last_leaf [leaf_of $last]
  set leaves {}
  foreach inst $registers {
    if {$inst ne $last} {
      dict lappend leaves [leaf_of $inst] $inst
    }
  }
  set groups [dict size $leaves]
  if {![dict exists $leaves $last_leaf]} {
    incr groups
  }
  set final [expr {[dict exists $leaves $last_leaf] ? [dict get $leaves $last_leaf] : {}}]
  dict unset leaves $last_leaf
  set order {}
  set here [location [lindex $registers 0]]
  while {[dict size $leaves] > 0} {
    set best ""
    dict for {leaf members} $leaves {
      foreach inst $members {
        set distance [distance $here [location $inst]]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $leaf]
        }
      }
    }
    set leaf [lindex $best 1]
    lappend order {*}[tour [dict get $leaves $leaf] $here]
    dict unset leaves $leaf
    set here [location [lindex $order end]]
  }
  lappend order {*}[tour $final $here] $last

  # stitch again
  set previous $head
  set position 0
  foreach inst $order {
    set term [scan_input $inst]
    if {[$term getNet] ne $previous} {
      $term disconnect
      $term connect $previous
    }
    puts $chain_file "$chain\t$position\t[expr {$position % 2}]\t[$inst getName]"
    set previous [scan_output $inst]
    incr position
  }
  incr reordered $groups
  puts [format "Scan chain %d: %d registers on %d leaves" $chain [llength $order] $groups]
}
close $chain_file
puts "Scan chains: $reordered leaf groups"

# buffers of the old hops
# A scan input taken off its old hop leaves the buffers and inverters that drove it alone without a load.
# They are taken out, and then those that drove only them.
proc unloaded_buffers {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![passes_through $inst]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
      lappend found $inst
      continue
    }
    set loads [llength [$net getBTerms]]
    foreach term [$net getITerms] {
      if {[$term isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      lappend found $inst
    }
  }
  return $found
}

set unloaded 0
while {[llength [set dead [unloaded_buffers]]] > 0} {
  foreach inst $dead {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
  incr unloaded [llength $dead]
}
puts "Scan chains: $unloaded buffers without loads taken out"
