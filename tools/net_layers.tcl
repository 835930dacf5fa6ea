# Routing layers of single nets, which OpenROAD sets only for the whole
# design; sourced by flow/metal_eco.tcl
proc route_nets_on_layers {nets layers} {
    set_net_routing -layers $layers $nets
}
