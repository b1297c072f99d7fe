# ===========================================================================
# route_hook.tcl : keeps clock trunks on their layers
# ===========================================================================

# The detailed router reads layer limits per net only from its own command,
# so the trunk nets are held to the clock layers here.
set_net_routing -layers $::clock_layers [get_nets $::trunk_nets]
