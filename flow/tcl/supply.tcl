# ==================================================================
# supply.tcl    Supply pins of cells added by placement
# ==================================================================

# Buffers and lockup latches added after the power grid have no supply
# connection until the global connection rules are applied again.
global_connect
