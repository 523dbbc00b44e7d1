# ============================================================================
# abstract.tcl                    Routed tile abstract and slow view
# ============================================================================

source flow/tile/common.tcl
source flow/tile/insertion.tcl
read_views
read_db $tile_dir/7_eco.odb
set ::clock_tree_built 1
# Constraints without the driving cell (see the tile's SDC)
set ::tile_view 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $tile_dir/7_eco.spef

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
write_insertion slow
write_timing_model -library_name ring_tile_slow $tile_dir/ring_tile.lib
