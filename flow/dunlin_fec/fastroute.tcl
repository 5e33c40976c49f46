# Top global routing layers

# Keep the platform's 25% reserve on M2 to M5, where the top's own cells need
# pin access, and 10% on M6 and M7, which over the partitions carry only the
# crossbar, payload and pass-through wires (run top_grt_layers)
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
