.. ==========================================================================
.. tile_placement_timing.rst     Tile setup slack at placement
.. ==========================================================================

=================================
Tile setup slack at placement
=================================

The first placement of ``ring_tile`` at ``MSG_DEPTH = 5`` missed the
0.709 ns clock by 204 ps at the slow corner, with 5% OCV and 21 ps of
setup uncertainty, before the clock tree. Five changes closed it; each was
judged at placement. The table gives the placed timing after each.

==========================================================  ========  ==========
Change                                                      WNS (ps)  TNS (ps)
==========================================================  ========  ==========
first run, medium synthesis effort, ``engine_port`` kept    -203.6    -13,733
setup repair during placement                               -185.6    -12,650
high synthesis effort, ``engine_port`` flattened            -115.5    -6,776
full adder barred (its sum output takes 160 ps at SS)       -82.0     -7,594
separate budgets for lanes and chains, wrapper cells kept   -27.5     -329
egress head route registered in the egress queue            +31.2     0
==========================================================  ========  ==========

Before the last change every failing endpoint started at the egress
queue's read pointer in ``u_me``: the path ran through the crossbar's
lane choice and credit check, the clamp (at about 378 ps) and the
source and destination decode of the always-on credit counters, and
arrived at 699 ps against 672 ps. The route of the next head (discard,
local, lane 0, lane 1) and its destination are now held in a register of
the egress queue, so the crossbar's decision starts at a flop. The worst
path is then +31.2 ps, and hold before the tree is +3.5 ps.

The figures come from ``build/ring_tile/reports/3_place_timing.rpt`` of
the flow at commit ``5ff8acf`` and later. Routing, the clock tree and the
fast corner were not run.
