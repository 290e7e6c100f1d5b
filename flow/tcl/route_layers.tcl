# ==================================================================
# route_layers.tcl    Layers, capacities and repair limits for global routing
# ==================================================================

# Signals on M2 to M7, the clock from M4 up. M8 and M9 carry only the
# supply mesh.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Capacity held back on each layer for the detailed router
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25

# ------------------------------------------------------------------
# Limits of the repair on global-route wires
# ------------------------------------------------------------------

# All 94 data-slew misses of r17 at sign-off (up to 0.499 ns against
# 0.32 ns) lay on four nets of 47 to 127 loads, each driven by one
# placement buffer, whose slew on estimated wires had passed. The
# repair that follows global routing therefore splits nets above 32
# loads and keeps a fifth of the slew limit in hand.
set_max_fanout 32 [current_design]
set ::env(SLEW_MARGIN) 20
