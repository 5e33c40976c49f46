# Encoder slice global routing layers

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Derate M2 by a quarter, as the platform does, but M3 to M5 by 5% only
# The column between the SRAM stacks has no other room, and with the platform's
# 25% on every layer the router spilled over the SRAMs (run slice_grt_adjust).
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3-M5 0.05
