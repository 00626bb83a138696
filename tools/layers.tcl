# Routing layers net by net, with the router's own command, for flow/route.tcl

proc trunk_layers {nets low high} {
    set_net_routing -layers $low-$high [get_nets $nets]
}
