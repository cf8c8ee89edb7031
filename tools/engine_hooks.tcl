# laypnr's own commands in the engine top's layout scripts, each step named where the script calls it
namespace eval hooks {}

# At normal effort setup repair gave up at -296 ps on the wires that cross the die, and took its work back.
proc hooks::before_setup_repair {} {
  set_effort high
}

# The moved result wires get their layers from the router's own per-net range, which global and detailed routing keep to.
proc hooks::bus_layers {} {
  set_net_routing -layers $::bus_layers [get_nets $::bus_net_names]
}
