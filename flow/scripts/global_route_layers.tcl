# Global-route capacity by layer

# ROUTE_ADJUSTMENTS lists each layer with the share of its tracks kept free
# for detailed routing
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
