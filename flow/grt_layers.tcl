# ROUTING LAYERS OF THE GLOBAL ROUTER
# The layers and per-layer capacity adjustments of the global-route stage,
# for a later session that routes nets again on a routed database (the ECO
# stage). flow/global_route.tcl sets the same values inline, and a change
# there must be made here too.
proc set_flow_global_routing {} {
  global signal_layers clock_layers
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  foreach {layer adjustment} {M2 0.5 M3 0.35 M4 0.2 M5 0.1 M6 0.1 M7 0.1} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
