# ============================================================================
# timing_view.tcl                 Tile timing view of one corner
# ============================================================================

# One corner a session: with several loaded, every view would get the slow
# clock-to-output and hide hold at the top.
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

set corner $env(VIEW_CORNER)
set_input_transition 10 [all_inputs]
write_insertion $corner
write_timing_model -library_name ring_tile_$corner $tile_dir/ring_tile_$corner.lib
