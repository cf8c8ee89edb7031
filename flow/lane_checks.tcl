proc read_constraints {sdc} {
  tee -quiet -variable messages [list read_sdc $sdc]
  puts $messages
  set misses [regexp -all -line {not found|matches nothing|keeps nothing} $messages]
  if {$misses > 0} {
    fail "$misses constraints match nothing in $sdc"
  }
}

proc check_unconstrained {} {
  tee -quiet -variable messages {check_setup -unconstrained_endpoints -verbose}
  puts $messages
  if {[regexp {unconstrained endpoints?} $messages]} {
    fail "the constraints leave endpoints unconstrained"
  }
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      fail "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
      fail "macro $name is off the manufacturing grid"
    }
    foreach other $boxes {
      lassign $other other_name x0 y0 x1 y1
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        fail "macro $name overlaps $other_name"
      }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc check_supplies {} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
      set type [[$term getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$term getNet] eq "NULL"} {
        incr open
        if {$open <= 10} {
          puts "Error: [$inst getName] has no net on [[$term getMTerm] getName]"
        }
      }
    }
  }
  if {$open > 0} {
    fail "$open supply pins have no net"
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      fail "supply $net is not connected: $message"
    }
  }
}

# Sign-off wants a buffer, a delay cell or an inverter between each port and the logic, where repair left none.
proc buffer_bare_ports {} {
  set block [ord::get_db_block]
  set port_buffers 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] eq $::clock_port || $net eq "NULL"} {
      continue
    }
    set masters [lmap term [$net getITerms] {[[$term getInst] getMaster] getName}]
    if {[llength [lsearch -all -inline -not -regexp $masters {^(BUF|INV|HB)}]] == 0} {
      continue
    }
    set port [get_ports [$bterm getName]]
    if {[$bterm getIoType] eq "INPUT"} {
      insert_buffer -buffer_cell $::port_buffer -net [get_nets -of_objects $port] -buffer_name port_buffer -net_name port_buffer
    } else {
      insert_buffer -buffer_cell $::port_buffer -load_pins $port -buffer_name port_buffer -net_name port_buffer
    }
    incr port_buffers
  }
  return $port_buffers
}
