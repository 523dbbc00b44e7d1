# ============================================================================
# abstract.tcl                    Tile abstract and slow timing view
# ============================================================================

source flow/tile/common.tcl
read_views
read_db $tile_dir/3_place.odb
read_constraints
set_routing_layers -signal M2-M6 -clock M2-M6
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

write_abstract_lef -bloat_occupied_layers $tile_dir/ring_tile.lef

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------

# The top drives every tile input from its own cells, so the ports get an
# input slew in place of the constraints' driving cell, which the model
# would otherwise count into every arc.
set_input_transition 10 [all_inputs]
write_timing_model -library_name ring_tile_slow $tile_dir/ring_tile.lib
