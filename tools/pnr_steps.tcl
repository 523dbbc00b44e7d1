# ============================================================================
# pnr_steps.tcl                   Place-and-route steps of the team tool
# ============================================================================

# The stage scripts under flow/ call these procs for the steps that go
# beyond OpenROAD's own commands. Another tool gets its own copy of this
# file with the same procs.

# ----------------------------------------------------------------------------
# Effort
# ----------------------------------------------------------------------------

# High effort for the tree and every repair of the session
proc raise_effort {} {
    set_effort high
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# laypnr's tree builder spends skew on data paths unless -max_skew bounds
# it, and the port budgets then lose their reference.
proc build_clock_tree {max_skew} {
    clock_tree_synthesis -max_skew $max_skew
}

# Balances the standing tree again on global routes, where its skew read
# some 40 ps above the tree builder's estimate. Extra rounds took it from
# 70 to 39 ps on the tile.
proc balance_clock_tree {max_skew} {
    repair_clock_tree -max_skew $max_skew -rounds 4 -more_rounds
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# laypnr ends a route whose violations fall too slowly, however much time
# is left. With a time limit it spends that time on new starts while they
# gain, and off-track wires give the crowded layers over the SRAMs some
# room (the top's route stopped at 1,167 violations over an SRAM column).
proc route_in_detail {drc_report seconds} {
    detailed_route -output_drc $drc_report -verbose 1 -droute_time_limit $seconds -spread_off_track
}

# ----------------------------------------------------------------------------
# Routed repair
# ----------------------------------------------------------------------------

# Setup and hold on extracted wires, each round routed again. The repair's
# own view read setup some 10 ps better than the SPEF of the final stage,
# so the caller gives a setup margin to cover that.
# -all_gains routes a round for any gain and, at the end of a narrow miss,
# moves the clocks of late registers; without it the tile's routed repair
# stopped 2 ps short (run tile-21).
proc repair_routed {setup_margin hold_margin rules drc_report} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -all_gains -more_rounds \
        -extract_args [list -ext_model_file $rules -exact] \
        -route_args [list -output_drc $drc_report]
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Opens, dead ends, rings and joints of the routed metal
proc wiring_faults {} {
    check_wiring
}
