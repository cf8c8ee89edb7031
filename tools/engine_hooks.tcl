# laypnr's own commands in the engine top's layout scripts, each step named where the script calls it
namespace eval hooks {}

# At normal effort setup repair gave up at -296 ps on the wires that cross the die, and took its work back.
proc hooks::before_setup_repair {} {
  set_effort high
}

# Repair of routed timing extracts with the flow's rules and options and routes with its seed, within 20 minutes.
proc hooks::routed_repair {} {
  repair_routed_timing -hold_margin $::hold_margin -hold_args $::hold_repair_options \
    -extract_args [list -ext_model_file $::platform_dir/rcx_patterns.rules {*}$::extract_options] \
    -route_args [list -or_seed $::route_seed -droute_time_limit 1200]
}
