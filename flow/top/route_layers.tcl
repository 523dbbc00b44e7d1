# ============================================================================
# route_layers.tcl                Routing layers and capacity of the top
# ============================================================================

# Over the SRAM columns M6 is the only horizontal signal layer up to M7,
# and the through bus, the AXI wires and the bank wires all cross there.
# Once M6 filled, the rest ran under the columns on M2 and M4 and overflowed
# at their foot. In the west region the signals may also use M8, between
# the power straps; over the tile row M8 stays for power alone.
set_routing_layers -signal M2-M8 -clock M5-M7
set route_block [ord::get_db_block]
set route_unit  [[ord::get_db_tech] getDbUnitsPerMicron]
odb::dbObstruction_create $route_block [[ord::get_db_tech] findLayer M8] \
  [expr {round($west_width * $route_unit)}] 0 \
  [expr {round($die_width * $route_unit)}] [expr {round($die_height * $route_unit)}]

# M6 and M8 carry long straight wires with no pins to reach over the
# columns, so they keep no reserve.
set_global_routing_layer_adjustment M2-M7 0.20
set_global_routing_layer_adjustment M6 0.0
set_global_routing_layer_adjustment M8 0.0
