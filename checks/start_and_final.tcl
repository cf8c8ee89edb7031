# A0 and B0 layouts
# Each DEF goes into a database of its own, so that the two levels' views can differ. The A0 layout in CHECK_START
# takes the macro views in CHECK_START_LEFS, and the B0 layout in CHECK_LAYOUT those in CHECK_LEFS.
proc read_layout_database {path lefs} {
  require_file $path
  set database [odb::dbDatabase_create]
  set views [list $::lef_dir/asap7_tech_1x_201209.lef]
  foreach flavour {L R SL} {
    lappend views $::lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  lappend views $::lef_dir/fakeram_256x64.lef {*}$lefs
  foreach lef $views {
    require_file $lef
    if {[catch {odb::read_lef $database $lef} message]} {
      fail "cannot read $lef ($message)"
    }
  }
  if {[catch {odb::read_def [$database getTech] $path} chip] || $chip eq "NULL"} {
    fail "cannot read the DEF $path"
  }
  return [$chip getBlock]
}

proc read_start_and_final {} {
  set start [read_layout_database [require_environment CHECK_START] [environment_value CHECK_START_LEFS]]
  set final [read_layout_database $::check_input [environment_value CHECK_LEFS]]
  if {[$start getDefUnits] != [$final getDefUnits]} {
    fail "the layouts have different database units"
  }
  set ::dbu [$final getDefUnits]
  return [list $start $final]
}

proc microns {args} {
  lmap value $args { format %g [expr {double($value) / $::dbu}] }
}

# Fill, decap, taps and macros are left out of a level's cells, as in the other own checks.
proc layout_cells {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      continue
    }
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      continue
    }
    dict set cells [$inst getName] [list [$master getName] "[microns {*}[$inst getLocation]] [$inst getOrient]"]
  }
  return $cells
}
