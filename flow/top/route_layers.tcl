# ============================================================================
# route_layers.tcl                Routing layers and capacity of the top
# ============================================================================

# Signals on M2 to M7, power alone on M8 and M9
set_routing_layers -signal M2-M7 -clock M5-M7

# M6 carries long straight wires with no pins to reach over the SRAM
# columns, so it keeps no reserve.
set_global_routing_layer_adjustment M2-M7 0.20
set_global_routing_layer_adjustment M6 0.0
