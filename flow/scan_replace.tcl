# The stock scan_replace crashes on this kit, so each flop is swapped by hand for its twin, which has the same clock, data and QN pins plus SE and SI.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

proc plain_flop {name} {
  foreach pattern $::scan_plain {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twins $master_name]} {
    continue
  }
  set name [$inst getName]
  if {[plain_flop $name]} {
    continue
  }
  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master_name]] "${name}_scan"]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$twin findITerm $pin] connect $net
    }
  }
  [$twin findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $twin rename $name
  incr swapped
}

set plain 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master_name] && ![plain_flop [$inst getName]]} {
    puts "Error: [$inst getName] ($master_name) has no scan twin"
    incr plain
  }
}
if {$plain > 0} {
  fail "$plain flops have no scan twin"
}
puts "Scan: $swapped flops swapped for their scan twins"
