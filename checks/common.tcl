set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set thread_count [expr {[info exists ::env(CHECK_THREADS)] ? $::env(CHECK_THREADS) : 2}]

proc environment_value {name} {
  return [expr {[info exists ::env($name)] ? $::env($name) : ""}]
}

proc finish {passed summary} {
  puts "$::check $::check_input: [expr {$passed ? "pass" : "FAIL"}], $summary"
  exit [expr {$passed ? 0 : 1}]
}

proc fail {message} {
  finish 0 $message
}

proc require_file {path} {
  if {$path eq "" || ![file readable $path]} {
    fail "cannot read '$path'"
  }
}

proc require_environment {name} {
  if {[environment_value $name] eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

# corner libraries
# The first library read sets the time unit, so the cells' views, which are in ps, come before the SRAM's, which is in ns.
# The SRAM has a typical view only, which every corner takes.
proc read_corner_libraries {corner} {
  foreach flavour {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty [glob $::lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_2*.lib*]
    }
  }
  read_liberty $::lib_dir/fakeram_256x64.lib
  foreach library [environment_value CHECK_LIBERTY] {
    set library [string map [list CORNER $corner] $library]
    require_file $library
    read_liberty $library
  }
}

# A DEF comes with the platform's views and those of any macro in CHECK_LEFS. A DEF or an .odb that OpenROAD
# cannot read fails the check, as does the router's own .odb, whose schema is newer than OpenROAD's.
proc read_layout {path} {
  require_file $path
  if {[file extension $path] eq ".odb"} {
    if {[catch {read_db $path} message]} {
      fail "cannot read the database ($message)"
    }
    return
  }
  read_lef $::lef_dir/asap7_tech_1x_201209.lef
  foreach flavour {L R SL} {
    read_lef $::lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  read_lef $::lef_dir/fakeram_256x64.lef
  foreach lef [environment_value CHECK_LEFS] {
    require_file $lef
    read_lef $lef
  }
  if {[catch {read_def $path} message]} {
    fail "cannot read the DEF ($message)"
  }
}

# Fill, decap, well taps and macros are left out of a level's cells.
proc standard_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      continue
    }
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      continue
    }
    lappend cells $inst
  }
  if {[llength $cells] == 0} {
    fail "the layout has no standard cells"
  }
  return $cells
}

# parasitics
# CHECK_PARASITICS holds triples of corner, cell and SPEF. The top's SPEF is read at the top, and a block's at every
# instance of its cell. A corner without a SPEF fails, and so does a driver with loads that the SPEFs leave out.
proc read_parasitics {corner} {
  set found 0
  foreach {spef_corner cell spef} [environment_value CHECK_PARASITICS] {
    if {$spef_corner ne $corner} {
      continue
    }
    require_file $spef
    if {$cell eq [current_design]} {
      read_spef $spef
    } else {
      set instances [get_cells -hierarchical -filter "ref_name == $cell"]
      if {[llength $instances] == 0} {
        fail "no instance of $cell takes $spef"
      }
      foreach instance $instances {
        read_spef -path [get_full_name $instance] $spef
      }
    }
    set found 1
  }
  if {!$found} {
    fail "no parasitics for corner $corner"
  }
  with_output_to_variable report {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $report - count]} {
    fail "cannot read the parasitic annotation report"
  }
  set missing 0
  foreach line [split $report \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    set net [expr {[llength $pin] > 0 ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
    if {[llength $net] > 0 && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      puts "no parasitics: $name"
      incr missing
    }
  }
  if {$missing > 0} {
    fail "$missing loaded nets have no parasitics at $corner"
  }
}

# sessions
# Each mode and corner is timed in a session of its own, as sign-off times them. The constraints' port budgets stop
# a session that holds a second mode, and one corner a session keeps every figure to its corner. A session prints
# its figures on lines that begin with 'measured', and the first session runs the others.
proc run_sessions {modes corners} {
  if {[llength $modes] == 0 || [llength $modes] % 2 != 0} {
    fail "CHECK_MODES must hold pairs of mode and constraints"
  }
  foreach {corner cell spef} [environment_value CHECK_PARASITICS] {
    require_file $spef
  }
  foreach {mode sdc} $modes {
    require_file $sdc
  }
  set measured {}
  foreach {mode sdc} $modes {
    foreach corner $corners {
      set ::env(CHECK_SESSION) [list $mode $sdc $corner]
      set status [catch {exec [info nameofexecutable] -threads $::thread_count -no_init -no_splash -exit $::check_script 2>@1} output]
      if {[environment_value CHECK_LOGS] ne ""} {
        file mkdir $::env(CHECK_LOGS)
        set log [open [file join $::env(CHECK_LOGS) ${::check}_${mode}_$corner.log] w]
        puts $log $output
        close $log
      }
      if {$status != 0} {
        if {![regexp -line "^$::check \\S+: FAIL, (.*)\$" $output - reason]
            && ![regexp -line {^Error[^:]*: (.*)$} $output - reason]} {
          set reason "the session crashed"
        }
        fail "$mode at $corner: $reason"
      }
      set lines [regexp -all -inline -line {^measured .*$} $output]
      if {[llength $lines] == 0} {
        fail "the session for $mode at $corner measured nothing"
      }
      foreach line $lines {
        lappend measured [list $mode $corner {*}[lrange $line 1 end]]
      }
    }
  }
  unset ::env(CHECK_SESSION)
  return $measured
}

# flat hierarchy
# Every netlist in CHECK_NETLISTS is read, and a module that none of them holds fails the link.
proc read_flat_design {corner} {
  read_corner_libraries $corner
  foreach netlist [require_environment CHECK_NETLISTS] {
    require_file $netlist
    read_verilog $netlist
  }
  set top [require_environment CHECK_TOP]
  link_design -no_black_boxes $top
  if {![sta::network_is_linked]} {
    fail "cannot link $top, since a module is in none of the netlists"
  }
  read_parasitics $corner
}

# The constraints place the port budgets at the mean clock arrival once the tree is built.
proc read_mode_constraints {sdc} {
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}
