# ============================================================================
# route_layers.tcl
# Layers and capacity of the global route
# ============================================================================

foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
# A level can keep the clock nets above the registers' leaves on its own
# layers (CLOCK_ROUTING_LAYERS)
set clock_layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
if {[info exists ::env(CLOCK_ROUTING_LAYERS)] && $::env(CLOCK_ROUTING_LAYERS) ne ""} {
  set clock_layers $::env(CLOCK_ROUTING_LAYERS)
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $clock_layers
