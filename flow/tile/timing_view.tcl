# ============================================================================
# timing_view.tcl                 Tile timing view of one corner
# ============================================================================

# One corner a session: with several loaded, every view would get the slow
# clock-to-output and hide hold at the top.
source flow/tile/common.tcl
read_views
read_db $tile_dir/3_place.odb
read_constraints
set_routing_layers -signal M2-M6 -clock M2-M6
estimate_parasitics -placement

set corner $env(VIEW_CORNER)
set_input_transition 10 [all_inputs]
write_timing_model -library_name ring_tile_$corner $tile_dir/ring_tile_$corner.lib
