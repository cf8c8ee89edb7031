source $flow_dir/common.tcl

# The shared procedures read the level's constraints again through this one.
proc read_level_constraints {} {
  read_constraints $::env(ENGINE_SDC)
  set_propagated_clock [all_clocks]
}

proc logic_cells {} {
  return [get_cells -filter "ref_name !~ $::tap_master && ref_name != $::lane_master && ref_name !~ FILLER*"]
}

# Sign-off holds the nets of the test inputs to the slew limits, though case analysis holds them in both modes,
# so design repair runs with them free.
proc repair_engine_design {parasitics} {
  unset_case_analysis [get_ports $::case_ports]
  set_max_transition $::repair_max_transition [current_design]
  estimate_parasitics $parasitics
  repair_design {*}$::repair_design_options -slew_margin $::repair_slew_margin -max_wire_length $::repair_wire_length
  read_level_constraints
  set_max_transition $::repair_max_transition [current_design]
  estimate_parasitics $parasitics
}

# Late in a repair the router may move clock cells to close a near miss, which spreads the tree that the lanes are
# balanced against, so that finish is left out.
proc repair_engine_setup {parasitics} {
  repair_engine_design $parasitics
  hook before_setup_repair
  repair_timing -setup -skip_last_gasp
}

# The tree builder takes the clock multiplexer as a leaf of the core clock's tree and leaves the cfg_clk port with one
# buffer, so the configuration registers are clocked some 300 ps before the core registers. Clock buffers are chained
# at the multiplexer's cfg_clk input, or taken out of the chain, until the mean arrivals of both clocks' registers
# meet at the slow corner, or the cfg_clk registers lead by the given time. Returns the buffers in the chain.
proc cfg_clock_lag {parasitics core_mean cfg_pins} {
  estimate_parasitics $parasitics
  return [expr {$core_mean - [lindex [spread [clock_arrivals ss cfg_clk $cfg_pins]] 1]}]
}

proc balance_cfg_clock {parasitics {lead 0}} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set core_mean [expr {[lindex [spread [clock_arrivals ss core_clk [register_clock_pins core_clk]]] 1] - $lead}]
  set cfg_pins [register_clock_pins cfg_clk]
  set lag [expr {$core_mean - [lindex [spread [clock_arrivals ss cfg_clk $cfg_pins]] 1]}]
  lassign [[$block findInst [lindex [split $::cfg_clock_pin /] 0]] getLocation] x y
  set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  set chain {}
  foreach inst [$block getInsts] {
    if {[string match cfg_clock_delay* [$inst getName]]} {
      lappend chain [$inst getName]
    }
  }
  while {$lag < 0 && [llength $chain] > 0} {
    remove_buffers [get_cells [lindex $chain end]]
    set chain [lrange $chain 0 end-1]
    set previous $lag
    set lag [cfg_clock_lag $parasitics $core_mean $cfg_pins]
    if {$lag > -$previous} {
      break
    }
  }
  set added {}
  while {$lag > 0} {
    if {[llength $chain] + [llength $added] >= 40} {
      fail "cfg_clk is still $lag ps ahead of core_clk after 40 buffers"
    }
    lappend added [get_full_name [insert_buffer -buffer_cell $::clock_buffer -load_pins $::cfg_clock_pin -location $location \
      -buffer_name cfg_clock_delay -net_name cfg_clock_delay]]
    set previous $lag
    set lag [cfg_clock_lag $parasitics $core_mean $cfg_pins]
    if {$lag < 0 && -$lag > $previous} {
      remove_buffers [get_cells [lindex $added end]]
      set added [lrange $added 0 end-1]
      set lag [cfg_clock_lag $parasitics $core_mean $cfg_pins]
      break
    }
  }
  puts [format "cfg_clk: %d buffers, %.1f ps from its aim at SS, %.1f ps ahead of core_clk" \
    [expr {[llength $chain] + [llength $added]}] $lag $lead]
  return [expr {[llength $chain] + [llength $added]}]
}

# In the grade each lane's registers are brought to the top's own mean clock arrival at FF, so that the mean over the
# whole hierarchy, from which the flat timing counts the fabric inputs' budgets, is the top's own. Without this the lanes'
# registers came 11.9 ps before the top's and the flat mean 9.0 ps before it (engine-grade-7), and the fabric inputs
# took 25 ps of hold delay more than the top's own timing asked (fabric_hold_lead). Clock buffers are chained ahead of
# each lane's clock pin while each one brings the lane nearer the top's mean. Returns the buffers in the chains.
proc balance_lane_clocks {parasitics} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  estimate_parasitics $parasitics
  set top_mean [lindex [spread [clock_arrivals ff core_clk [register_clock_pins core_clk]]] 1]
  set added 0
  set report {}
  foreach lane $::lane_names {
    set pin [get_pins $lane/clk]
    set box [[$block findInst $lane] getBBox]
    lassign [[[$block findInst $lane] findITerm clk] getAvgXY] - x y
    set outside [expr {$y - [$box yMin] > [$box yMax] - $y ? [$box yMax] + $::lane_halo * $dbu : [$box yMin] - $::lane_halo * $dbu}]
    set location [list [expr {$x / double($dbu)}] [expr {$outside / double($dbu)}]]
    set early [expr {$top_mean - [lindex [clock_arrivals ff core_clk [list $pin]] 0] - [lane_internal_delay ff $pin]}]
    set chain {}
    while {[llength $chain] < 4} {
      lappend chain [get_full_name [insert_buffer -buffer_cell $::clock_buffer -load_pins $pin -location $location \
        -buffer_name lane_clock_delay -net_name lane_clock_delay]]
      estimate_parasitics $parasitics
      set next [expr {$top_mean - [lindex [clock_arrivals ff core_clk [list $pin]] 0] - [lane_internal_delay ff $pin]}]
      if {abs($next) >= abs($early)} {
        remove_buffers [get_cells [lindex $chain end]]
        set chain [lrange $chain 0 end-1]
        estimate_parasitics $parasitics
        break
      }
      set early $next
    }
    incr added [llength $chain]
    lappend report [format "%s %d (%.1f ps)" $lane [llength $chain] $early]
  }
  puts [format "Lane clocks: %d buffers against the top's mean of %.1f ps at FF, %s" $added $top_mean [join $report ", "]]
  return $added
}

# The lane's port budgets and clock uncertainties, as its constraints give them: a dict with the keys input and output,
# each a list of port patterns, side (min or max) and budget, and setup and hold, the uncertainties. The constraints are
# read in an interpreter of their own, where any other command does nothing.
proc lane_budgets {sdc} {
  set reader [interp create -safe]
  $reader eval {
    set found [dict create input {} output {}]
    proc unknown {args} {}
    proc source {args} {}
    proc get_ports {patterns} { return $patterns }
    proc at_mean_arrival {clock} { return [list -clock $clock] }
    proc budget {direction arguments} {
      foreach side {min max} {
        set at [lsearch -exact $arguments -$side]
        if {$at >= 0} {
          dict lappend ::found $direction [lindex $arguments end] $side [lindex $arguments [expr {$at + 1}]]
        }
      }
    }
    proc set_input_delay {args} { budget input $args }
    proc set_output_delay {args} { budget output $args }
    proc set_clock_uncertainty {args} {
      if {[lindex $args 0] in {-setup -hold} && [llength $args] == 3} {
        dict set ::found [string range [lindex $args 0] 1 end] [lindex $args 1]
      }
    }
  }
  set file [open $sdc]
  $reader eval [read $file]
  close $file
  set found [$reader eval {set found}]
  interp delete $reader
  if {[llength [dict get $found input]] == 0 || [llength [dict get $found output]] == 0
      || ![dict exists $found setup] || ![dict exists $found hold]} {
    fail "$sdc gives no port budgets or no clock uncertainty"
  }
  return $found
}

# In the grade the top is timed against the lanes' port budgets rather than the lanes' own timing at their pins. Each
# lane output is taken to switch as late and as early as its budgets let it, and each lane input to need its data as
# early and as late as its budgets ask, counted from the lane's reference register, which the lane's clock tree paths
# put at its mean insertion. Timed by the lanes' views alone, the top spent up to 150 ps more than a budget at the
# stream inputs and relied on up to 21 ps more of the lanes' own delay at the status outputs (engine-grade-12 and -17).
# An assigned delay is derated like any other, so it is set that much apart, and the clock's own spread at the lane's
# pin between its early and late arrivals is taken off the checks. A lane that meets its budgets then meets the top.
proc assume_lane_budgets {} {
  set budgets [lane_budgets $::env(LANE_VIEW_CONSTRAINTS)]
  set early 0.95
  set late 1.05
  set period [get_property [get_clocks core_clk] period]
  set arcs 0
  set missing 0
  foreach corner {ss ff} {
    foreach lane $::lane_names {
      set clock_pin [get_pins $lane/clk]
      set insertion [lane_internal_delay $corner $clock_pin]
      set spread 0.0
      with_output_to_variable text [list report_arrival -scene $corner -digits 3 $clock_pin]
      if {[regexp {\(core_clk \^\) r ([-\d.]+):([-\d.]+)} $text - first last]} {
        set spread [expr {$last - $first}]
      }
      foreach direction {input output} {
        foreach {patterns side budget} [dict get $budgets $direction] {
          foreach pattern $patterns {
            foreach pin [get_pins -quiet [list $lane/$pattern $lane/$pattern\[*\]]] {
              if {$direction eq "output" && $side eq "min"} {
                set value [expr {($early * $insertion + [dict get $budgets hold] - $budget) / $early}]
                set command [list set_assigned_delay -cell -corner $corner -min -from $clock_pin -to $pin $value]
              } elseif {$direction eq "output"} {
                set value [expr {($early * $insertion + $period - [dict get $budgets setup] - $budget) / $late}]
                set command [list set_assigned_delay -cell -corner $corner -max -from $clock_pin -to $pin $value]
              } elseif {$side eq "min"} {
                set value [expr {$early * $insertion + $budget - [dict get $budgets hold] - $spread}]
                set command [list set_assigned_check -hold -corner $corner -from $clock_pin -to $pin $value]
              } else {
                set value [expr {$period - [dict get $budgets setup] - $late * $insertion - $budget - $spread}]
                set command [list set_assigned_check -setup -corner $corner -from $clock_pin -to $pin $value]
              }
              # A pin that case analysis holds has no arc in the lane's view.
              if {[catch $command]} {
                incr missing
              } else {
                incr arcs
              }
            }
          }
        }
      }
    }
  }
  puts "Lane budgets: $arcs lane pin arcs taken at the lanes' budgets, $missing pins without an arc"
}

# Setup repair leaves a few nets over the transition target, and design repair run again rebuffers the long wires
# that setup repair has just mended. Each of these nets gets a buffer instead, beside its driver, or halfway to its
# farthest load where the net is longer than the repair's wire length, since a buffer at the driver of a long spine wire
# left 243 ps at its end. The fabric wires over the lanes stay as they are.
proc buffer_slow_nets {parasitics} {
  estimate_parasitics $parasitics
  unset_case_analysis [get_ports $::case_ports]
  set block [ord::get_db_block]
  set nets {}
  foreach pin [get_pins -hierarchical *] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $::repair_max_transition || [get_property $pin is_clock]} {
      continue
    }
    set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
    # A clock buffer's input can read as a data pin here. A buffer halfway along a tree branch left a clock pin 158 um
    # from it at 88.8 ps (engine-grade-3), so clock nets are left to the tree's own repair.
    if {$net ne "NULL" && ![$net isDoNotTouch] && [llength [$net getBTerms]] == 0 && [$net getSigType] ne "CLOCK"} {
      lappend nets [$net getName]
    }
  }
  read_level_constraints
  set nets [lsort -unique $nets]
  set dbu [$block getDefUnits]
  foreach net $nets {
    set location [halfway [$block findNet $net] [expr {$::repair_wire_length * $dbu}]]
    if {$location eq ""} {
      insert_buffer -buffer_cell $::slew_buffer -net $net -buffer_name slew_buffer -net_name slew_buffer
    } else {
      insert_buffer -buffer_cell $::slew_buffer -net $net -location $location -buffer_name slew_buffer -net_name slew_buffer
    }
  }
  return [llength $nets]
}

# middle between a net's driver and its farthest load in microns, or nothing where that load is nearer than the length
proc halfway {net length} {
  set driver {}
  set loads {}
  foreach term [$net getITerms] {
    lassign [$term getAvgXY] found x y
    if {!$found} {
      set box [[$term getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[$term isOutputSignal]} {
      set driver [list $x $y]
    } else {
      lappend loads [list $x $y]
    }
  }
  if {$driver eq "" || [llength $loads] == 0} {
    return ""
  }
  lassign $driver x0 y0
  set far 0
  foreach load $loads {
    lassign $load x y
    set distance [expr {abs($x - $x0) + abs($y - $y0)}]
    if {$distance > $far} {
      set far $distance
      set x1 $x
      set y1 $y
    }
  }
  if {$far < $length} {
    return ""
  }
  set dbu [[ord::get_db_block] getDefUnits]
  return [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]]
}

# Setup repair also pads hold at the ends that it finds under zero slack, with plain buffers, since the delay cells are
# barred then. Its buffers are named as hold repair names its own.
proc hold_buffer_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  return $names
}

# An empty list would take out every buffer, the clock tree's too.
proc remove_hold_buffers {names} {
  if {[llength $names] > 0} {
    remove_buffers [get_cells $names]
  }
  return [llength $names]
}

# The SDC's own budgets come back with read_level_constraints.
proc lead_fabric_inputs {} {
  set inputs [get_ports {outer_t* inner_t*} -filter "direction == input"]
  set_input_delay -min [expr {-$::fabric_hold_lead}] {*}[at_mean_arrival core_clk] $inputs
}

proc repair_engine_hold {parasitics} {
  estimate_parasitics $parasitics
  return [repair_hold]
}

proc lane_clock_pins {} {
  return [get_pins -of_objects [get_cells -filter "ref_name == $::lane_master"] -filter "name == clk"]
}

# The lane's view gives the delay from its clock pin to its registers as min and max clock tree paths,
# each a table over the transition at the pin. The mean of the two rising delays stands for the lane's registers.
proc lane_insertion_tables {library} {
  set file [open $library]
  set text [read $file]
  close $file
  set tables {}
  foreach type {min max} {
    set at [string first "timing_type : ${type}_clock_tree_path" $text]
    set pattern {cell_rise\((\w+)\)\s*\x7b\s*values\s*\("([^"]+)"\)}
    if {$at < 0 || ![regexp -start $at $pattern $text - template values]} {
      fail "$library has no ${type}_clock_tree_path table"
    }
    set pattern [format {lu_table_template\(%s\)\s*\x7b[^\x7d]*index_1\s*\("([^"]+)"\)} $template]
    if {![regexp $pattern $text - index]} {
      fail "$library has no template $template"
    }
    lappend tables [list [split [string map {" " ""} $index] ,] [split [string map {" " ""} $values] ,]]
  }
  return $tables
}

proc table_value {table x} {
  lassign $table index values
  if {[llength $values] == 1} {
    return [lindex $values 0]
  }
  set last [expr {[llength $index] - 1}]
  set k 0
  while {$k < $last - 1 && $x > [lindex $index [expr {$k + 1}]]} {
    incr k
  }
  set x0 [lindex $index $k]
  set x1 [lindex $index [expr {$k + 1}]]
  set y0 [lindex $values $k]
  set y1 [lindex $values [expr {$k + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

proc lane_internal_delay {corner pin} {
  set library [expr {$corner eq "ss" ? $::lane_lib_slow : $::lane_lib_fast}]
  if {![info exists ::lane_tables($corner)]} {
    set ::lane_tables($corner) [lane_insertion_tables $library]
  }
  set slew [get_property $pin slew_max]
  lassign $::lane_tables($corner) low high
  return [expr {([table_value $low $slew] + [table_value $high $slew]) / 2.0}]
}

proc worst_slack {corner delay} {
  set paths [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack]
  if {[llength $paths] == 0} {
    fail "no $delay path at $corner"
  }
  return [get_property [lindex $paths 0] slack]
}

# Insertion delays count from the clock ports. Skew is taken across the hierarchy, over the top's registers of both clocks
# and the lanes' registers, each lane's as its pin's arrival and its internal delay.
proc report_engine_timing {title} {
  foreach corner {ss ff} {
    lassign [spread [clock_arrivals $corner core_clk [register_clock_pins core_clk]]] core_first core_mean core_last
    lassign [spread [clock_arrivals $corner cfg_clk [register_clock_pins cfg_clk]]] cfg_first cfg_mean cfg_last
    set lane_pins [lane_clock_pins]
    set lane_registers {}
    foreach pin $lane_pins arrival [clock_arrivals $corner core_clk $lane_pins] {
      lappend lane_registers [expr {$arrival + [lane_internal_delay $corner $pin]}]
    }
    lassign [spread $lane_registers] lane_first lane_mean lane_last
    set first [expr {min($core_first, $cfg_first, $lane_first)}]
    set last [expr {max($core_last, $cfg_last, $lane_last)}]
    puts [format "%s, %s: WNS %.1f ps, TNS %.1f ps, worst hold %.1f ps" $title [string toupper $corner] \
      [worst_slack $corner max] [total_negative_slack $corner] [worst_slack $corner min]]
    puts [format "%s, %s: insertion %.1f to %.1f ps (mean %.1f) at core registers, %.1f to %.1f (mean %.1f) at cfg_clk registers, %.1f to %.1f (mean %.1f) at lane registers, skew %.1f ps" \
      $title [string toupper $corner] $core_first $core_last $core_mean $cfg_first $cfg_last $cfg_mean \
      $lane_first $lane_last $lane_mean [expr {$last - $first}]]
  }
  lassign [worst_transitions] data clock over
  puts [format "%s: worst transition %.1f ps on data and %.1f ps on clock pins, %d cells" \
    $title $data $clock [llength [logic_cells]]]
  puts [format "%s: B0 targets missed by %d data pins over %g ps and %d ends under %g ps of hold slack" \
    $title $over $::repair_max_transition [hold_ends_within $::hold_margin] $::hold_margin]
}
