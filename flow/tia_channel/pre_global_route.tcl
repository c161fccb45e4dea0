# LAYER ADJUSTMENTS
# Metal2 and Metal3 carry the cells' pin access, so the router plans less on them and the
# detailed router has room to reach the pins. Placement keeps the floorplan's even 0.3.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# REPAIR MARGINS
# The repairs after global routing see slews and hold slack that the extracted layout does
# not keep. A weak driver on a 1 mm net reached an SRAM DIN at 0.66 ns against its 0.595 ns
# limit, so every net is held to 0.6 ns here. The SRAM input hold at the fast corner lost
# 73 ps between the global-route estimate and sign-off, so hold is repaired to 0.12 ns.
set_max_transition 0.6 [current_design]
set ::env(HOLD_SLACK_MARGIN) 0.12
