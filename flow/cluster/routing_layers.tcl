# Routing layer ranges of the cluster's global and detailed routers

proc set_global_routing_layers {} {
  set_routing_layers -signal M2-M8 -clock M5-M7
  set_global_routing_layer_adjustment M8 1.0
}

proc set_detailed_routing_layers {} {
  set_routing_layers -signal M2-M7 -clock M5-M7
}
