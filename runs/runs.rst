.. ==========================================================================
.. runs.rst                      Table of runs
.. ==========================================================================

=============
RING runs
=============

1 Layout runs
=============

Each row is one run of a level's flow. For a placed run, slack is the
worst setup and hold slack at the slow corner with ideal clocks, 5% OCV
and the specification's uncertainty; hold is repaired only after the
clock tree, so placed hold is given for information. For a routed run,
setup is at the slow corner and hold at the fast corner, after the flow's
own extraction. Overflow is the global route's, DRC the detailed router's
violation count, and area the standard-cell area. A run that decided
something has a record, named in the last column.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - Setup WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - tile-1
     - ``ring_tile``
     - placement
     - -203.6
     - -13,733
     - --
     - --
     - --
     - --
     - tile_placement_timing
   * - tile-5
     - ``ring_tile``
     - placement
     - -27.5
     - -329
     - -0.9
     - 0
     - --
     - 5,009
     - tile_placement_timing
   * - tile-6
     - ``ring_tile``
     - placement
     - +27.5
     - 0
     - -1.0
     - 0
     - --
     - 5,004
     - tile_domain_assignment (726 always-on cells in VDD_ME regions)
   * - tile-7
     - ``ring_tile``
     - placement
     - +31.2
     - 0
     - +3.5
     - 0
     - --
     - 5,004
     - tile_domain_assignment, queue_depth
   * - tile-8
     - ``ring_tile``
     - GDS (scan, tree, route, fill)
     - +2.2
     - 0
     - +5.1
     - 0
     - 0
     - --
     - RING tile layout runs
   * - tile-9
     - ``ring_tile``
     - GDS, die sized for the scan flops
     - -8.9
     - -78.8
     - +2.7
     - 0
     - 0
     - 6,221
     - tile_die_for_scan
   * - tile-10
     - ``ring_tile``
     - GDS, VDD_ME scan chains through a clamp
     - -5.6
     - -14.5
     - +5.3
     - 0
     - 0
     - --
     - --
   * - tile-11
     - ``ring_tile``
     - ECO on tile-10's routed database, 12 cells LVT to SLVT, GDS
     - +4.2
     - 0
     - +5.3
     - --
     - 0
     - 6,230
     - --
   * - tile-12
     - ``ring_tile``
     - ECO stage, second M5 pair in each pitch, VSS edges joined, input
       buffers kept, 4 cells LVT to SLVT, GDS
     - +0.2
     - 0
     - +4.7
     - 0
     - 0
     - 6,225
     - Tile power grid and port buffers
   * - top-1
     - ``ring_top``
     - placement, planned tile outline
     - +28.9
     - 0
     - -8.0
     - 0
     - --
     - 5,343 (west)
     - top_placement
   * - top-2
     - ``ring_top``
     - placement, tile abstract
     - +38.6
     - 0
     - -8.0
     - 0
     - --
     - 6,752
     - top_placement (15 always-on buffers on VDD_ME nets)
   * - top-3
     - ``ring_top``
     - placement, engine nets held from repair
     - +27.8
     - 0
     - -8.0
     - 0
     - --
     - 6,670
     - top_placement
   * - top-4
     - ``ring_top``
     - placement, landing run of commit ``1e50396``
     - +34.2
     - 0
     - -8.0
     - 0
     - --
     - 6,690
     - --
   * - top-5
     - ``ring_top``
     - clock tree, repair at both corners
     - -126.3
     - -87,414
     - -125.4
     - --
     - --
     - 7,301
     - Top clock tree and routing (tile views of the placed tile)
   * - top-6
     - ``ring_top``
     - detailed route, fill, extraction
     - -89.2
     - -28,899
     - -85.2
     - 0
     - 9
     - 7,301
     - Top clock tree and routing
   * - top-7
     - ``ring_top``
     - placement on the routed tile's views
     - -46.6
     - -3,235
     - -8.0
     - 0
     - --
     - --
     - --
   * - top-8
     - ``ring_top``
     - clock tree on the routed tile's views: stopped by its own check
     - --
     - --
     - --
     - --
     - --
     - --
     - Top clock tree and routing, section 6
   * - top-9
     - ``ring_top``
     - placement, landing run of commit ``352ca27``
     - -44.8
     - -2,927
     - -8.0
     - 0
     - --
     - 6,627
     - --
   * - top-10
     - ``ring_top``
     - placement on the ECO'd tile's views, landing run of commit ``9c3ef3c``
     - -35.0
     - -2,335
     - -8.0
     - 0
     - --
     - --
     - --
   * - top-11
     - ``ring_top``
     - placement with scan, first try
     - -571.2
     - -69,358
     - -8.0
     - 0
     - --
     - --
     - First pass of the top to GDS
   * - top-12
     - ``ring_top``
     - placement with scan, strips blocked, per-load ties
     - -27.3
     - -105
     - -8.0
     - 0
     - --
     - --
     - First pass of the top to GDS
   * - top-13
     - ``ring_top``
     - routed, estimated parasitics (extraction refused shorts)
     - -199.8
     - --
     - -10.8
     - 263
     - 1,149
     - --
     - First pass of the top to GDS
   * - top-14
     - ``ring_top``
     - routed, west region sized for scan, estimated parasitics
     - -171.5
     - --
     - -4.5
     - 194
     - 791
     - --
     - First pass of the top to GDS
   * - top-15
     - ``ring_top``
     - routed and extracted, payload read select per SRAM pair
     - -178.7
     - --
     - -19.7
     - 71
     - 7
     - --
     - First pass of the top to GDS
   * - top-16
     - ``ring_top``
     - routed and extracted on the views of tile-12 (grid and port buffers)
     - -169.6
     - --
     - -12.9
     - 64
     - 5
     - --
     - First pass of the top to GDS
   * - top-17
     - ``ring_top``
     - routed and extracted, scan-output wires buffered
     - -165.3
     - --
     - -15.4
     - 58
     - 5
     - --
     - First pass of the top to GDS
   * - top-18
     - ``ring_top``
     - routed, shared VSS rails joined, hold repaired into the tiles
     - --
     - --
     - -37.4 (after the tree)
     - --
     - --
     - --
     - Top shared rails, scan inputs and hold into tiles
   * - top-19
     - ``ring_top``
     - routed, tile inputs repaired apart at zero margin, engine buffers in the strips
     - -159.3
     - --
     - -15.6
     - 45
     - 9
     - --
     - Top shared rails, scan inputs and hold into tiles
   * - top-20
     - ``ring_top``
     - routed, as top-19 with delay cells
     - -208.4
     - --
     - +0.1
     - 82
     - 5
     - --
     - Top shared rails, scan inputs and hold into tiles
   * - top-21
     - ``ring_top``
     - routed, hold into the tiles cut again, setup from scan_in cut in mission modes, estimated parasitics
     - -203.9
     - --
     - -24.0
     - 61
     - 6
     - --
     - Top shared rails, scan inputs and hold into tiles
   * - top-22
     - ``ring_top``
     - routed, as top-21 (commit 2cef55d), estimated parasitics
     - -203.9
     - --
     - -24.0
     - 61
     - 6
     - --
     - Top shared rails, scan inputs and hold into tiles
   * - top-23
     - ``ring_top``
     - routed, the tile's tap master; the DEF of top-22 but for the tap
       and filler masters
     - -203.9
     - --
     - -24.0
     - 61
     - 6
     - --
     - Sign-off runs of both levels
   * - tile-13
     - ``ring_tile``
     - routed attempt, 11 um west column, RTL of the freeze, through-bus minimum 0
     - --
     - --
     - --
     - 435
     - --
     - --
     - Closure of revision 3
   * - tile-14
     - ``ring_tile``
     - tree, 13 um west column, through-bus minimum 80 ps
     - -18.1
     - --
     - +11.5
     - --
     - --
     - --
     - Closure of revision 3
   * - tile-15
     - ``ring_tile``
     - ECO stage, engine input registers, SLVT crossing driver
     - -20.4
     - --
     - +6.2
     - 0
     - 0
     - --
     - Closure of revision 3
   * - tile-16
     - ``ring_tile``
     - ECO stage, every west and east port buffer at its pin
     - -21.2
     - -1,069
     - +5.1
     - 0
     - 0
     - --
     - Closure of revision 3
   * - tile-17
     - ``ring_tile``
     - ECO stage, tree-stage setup margin of 15 ps (withdrawn)
     - -27.4
     - -3,050
     - +5.8
     - 0
     - 0
     - --
     - Closure of revision 3
   * - tile-18
     - ``ring_tile``
     - global route, 11 um west column (stopped at the route gate)
     - -67.1
     - --
     - +1.3
     - 0
     - --
     - --
     - Closure of revision 3
   * - tile-19
     - ``ring_tile``
     - ECO stage, tile-16 rebuilt
     - -21.2
     - -1,069
     - +5.1
     - 0
     - 0
     - --
     - Closure of revision 3
   * - tile-20
     - ``ring_tile``
     - routed, clock wire values of M5 (withdrawn)
     - -27.1
     - -4,358
     - +6.6
     - 0
     - 0
     - --
     - Closure of revision 3
   * - tile-21
     - ``ring_tile``
     - ECO stage, repair free to swap pins
     - -2.1
     - -5.5
     - +5.2
     - 0
     - 0
     - --
     - Closure of revision 3
   * - tile-22
     - ``ring_tile``
     - ECO stage, routed repair with rounds for any gain
     - -2.5
     - -2.5
     - +5.2
     - 0
     - 0
     - --
     - Closure of revision 3
   * - tile-23
     - ``ring_tile``
     - ECO stage, budgets read again on extracted wires
     - -1.7
     - -4.3
     - +5.3
     - 0
     - 0
     - --
     - Closure of revision 3
   * - tile-24
     - ``ring_tile``
     - ECO stage, lanes 205/520 ps
     - -2.1
     - -2.1
     - +5.7
     - 0
     - 0
     - --
     - Closure of revision 3
   * - tile-25
     - ``ring_tile``
     - ECO stage, through-bus leaves aimed 20 ps early (no leaf moved)
     - -10.0
     - -135.7
     - +6.0
     - 0
     - 0
     - --
     - Closure of revision 3
   * - tile-26
     - ``ring_tile``
     - ECO stage, engine inputs 340 ps
     - +6.3
     - 0
     - +5.6
     - 0
     - 0
     - --
     - Closure of revision 3
   * - tile-30
     - ``ring_tile``
     - ECO stage, north VDD_ME M6 pairs centred, second M5 pair in the
       VDD_ME grids
     - +1.2
     - 0
     - +6.3
     - 0
     - 0
     - --
     - Tile power grid and port buffers, section 7
   * - top-24
     - ``ring_top``
     - tree, clock pin over the root, on the views of tile-12
     - -146.4
     - --
     - -2.7
     - --
     - --
     - --
     - Closure of revision 3
   * - top-25
     - ``ring_top``
     - routed and extracted, views of tile-19, SRAM input registers
     - -101.1
     - --
     - -1.4
     - 8
     - 7
     - --
     - Closure of revision 3
   * - top-26
     - ``ring_top``
     - routed and extracted, through-bus repeaters, views of tile-21
     - -86.4
     - --
     - -0.7
     - 144
     - 2
     - --
     - Closure of revision 3
   * - top-27
     - ``ring_top``
     - routed and extracted, registers into tile 0 with their inverters
     - -72.1
     - --
     - -21.2
     - 67
     - 2
     - --
     - Closure of revision 3
   * - top-28
     - ``ring_top``
     - routed and extracted, repair and clock balance on global routes
     - -35.6
     - --
     - +8.9
     - 46
     - 2
     - --
     - Closure of revision 3
   * - top-29
     - ``ring_top``
     - routed and extracted, clock balance on global routes withdrawn
     - -24.3
     - --
     - -0.5
     - 46
     - 0
     - --
     - Closure of revision 3
   * - top-30
     - ``ring_top``
     - routed and extracted, clock nets held from repair
     - -15.8
     - --
     - +3.9
     - 46
     - 2
     - --
     - Closure of revision 3
   * - tile-27
     - ``ring_tile``
     - ECO stage, engine inputs' hold left by the tree stage to the route stage
     - +5.1
     - 0
     - +6.9
     - 0
     - 0
     - --
     - Closure of revision 3
   * - tile-28
     - ``ring_tile``
     - ECO stage, port budgets read again on global routes
     - +4.9
     - 0
     - +5.5
     - 0
     - 0
     - --
     - Closure of revision 3
   * - tile-29
     - ``ring_tile``
     - ECO stage, engine inputs' hold repaired on extracted wires only
     - +2.6
     - 0
     - +5.7
     - 0
     - 0
     - --
     - Closure of revision 3
   * - tile-31
     - ``ring_tile``
     - ECO stage, tile-29 with the grid of tile-30
     - +7.8
     - 0
     - +0.4
     - 0
     - 0
     - --
     - Closure of revision 3
   * - top-31
     - ``ring_top``
     - routed and extracted, views of tile-26
     - -25.0
     - --
     - +7.5
     - 0
     - 0
     - --
     - Closure of revision 3
   * - top-32
     - ``ring_top``
     - routed and extracted, views of tile-28
     - -26.0
     - --
     - -5.4
     - 78
     - 2
     - --
     - Closure of revision 3
   * - top-33
     - ``ring_top``
     - routed and extracted, views of tile-29, strips' outer rails joined
     - -20.0
     - --
     - -17.7
     - 8
     - 0
     - --
     - Closure of revision 3
   * - top-34
     - ``ring_top``
     - routed and extracted, views of tile-31
     - -28.0
     - --
     - -5.6
     - 89
     - 2
     - --
     - Closure of revision 3
   * - tile-32
     - ``ring_tile``
     - ECO stage, routed repair aimed 8 ps above the hold margin; the layout of sign-off run signoff-tile-7
     - +6.1
     - 0
     - +7.2
     - 0
     - 0
     - --
     - Closure of revision 3
   * - top-35
     - ``ring_top``
     - routed and extracted, views of tile-32; the layout of sign-off run signoff-top-5
     - -43.3
     - --
     - +6.0
     - 72
     - 0
     - --
     - Closure of revision 3
   * - top-36
     - ``ring_top``
     - routed and extracted; balanced on the tile's insertion as its views count it, M8 and M9 straps wider, feed points along the bump pads
     - -44.1
     - --
     - +8.5
     - 43
     - 0
     - --
     - Top power grid and clock balance, third pass
   * - top-37
     - ``ring_top``
     - routed and extracted; M7 straps over the middle of the tile's VDD and VDD_ME pins, VDD_ME bumps in both rows
     - -58.7
     - --
     - +7.9
     - 31
     - 0
     - --
     - Top power grid and clock balance, third pass
   * - top-38
     - ``ring_top``
     - routed and extracted; the tiles' registers lead the top's by one delay stage; the layout of sign-off run signoff-top-9
     - -43.0
     - --
     - +5.2
     - 34
     - 0
     - --
     - Top power grid and clock balance, third pass
   * - top-39
     - ``ring_top``
     - routed and extracted; event counters take their events from registers (RTL), die 1,469.2 um wide; the layout of sign-off run signoff-top-10
     - -23.9
     - --
     - -12.3
     - 48
     - 0
     - --
     - Top power grid and clock balance, third pass
   * - top-40, top-41
     - ``ring_top``
     - trials on top-39, withdrawn: hold repair to leave 20 ps of setup (top-40), and clk-to-aclk paths out of the flow's hold repair (top-41)
     - -22.6, -40.6
     - --
     - -10.6, -13.7
     - 37, 40
     - 2, 2
     - --
     - Top power grid and clock balance, third pass
   * - top-42
     - ``ring_top``
     - trial on top-39, withdrawn for this commit: M5-to-M8 stacks over the SRAMs with four rows of cuts (no DRC run on it)
     - -43.0
     - --
     - +7.5
     - 20
     - 0
     - --
     - Top power grid and clock balance, third pass
   * - top-43 to top-45
     - ``ring_top``
     - trials of the fourth grid pass on top-39's flow: VDD_ME bumps at every tile and an SRAM macro grid (top-43), the north band's M8 straps drawn again (top-44), four-by-four stacks (top-45); IR of top-45 by sign-off VDD 5.20%, VDD_ME 4.26%, VSS 2.93% (run signoff-top-14)
     - --
     - --
     - --
     - 28 (top-45)
     - 0
     - --
     - Top power grid, fourth pass
   * - top-46
     - ``ring_top``
     - fourth grid pass, last form: core M5 pairs of 0.312 um every 2.7 um over logic and SRAMs, VDD M7 straps over the tiles' edge columns; before the ECO stage
     - -29.3
     - --
     - -13.9
     - 90
     - 0
     - --
     - Top power grid, fourth pass
   * - top-47
     - ``ring_top``
     - routed and extracted; the west region's VDD_ME M9 straps made VDD; sign-off run signoff-top-16 (DRC fails in the strips' stacks)
     - -29.3
     - --
     - -13.9
     - 90
     - 0
     - --
     - Top power grid, fourth pass
   * - top-48
     - ``ring_top``
     - routed and extracted; the strips' stacks with two columns of cuts at most; sign-off run signoff-top-17
     - -23.1
     - --
     - -13.8
     - 121
     - 0
     - --
     - Top power grid, fourth pass
   * - top-50
     - ``ring_top``
     - top-39 after the ECO stage: 2,116 hold buffers off setup paths, one corner a session; the layout of sign-off run signoff-top-20
     - -18.6
     - --
     - -6.6
     - 48
     - 0
     - --
     - Top ECO stage: hold buffers off setup paths
   * - top-51
     - ``ring_top``
     - top-39's flow with the grid of top-45 and the first form of the ECO stage (40 hold buffers removed); the layout of sign-off run signoff-top-23
     - -40.8
     - --
     - -1.1
     - 28
     - 0
     - --
     - Top ECO stage: hold buffers off setup paths
   * - top-52, top-53
     - ``ring_top``
     - the ECO stage with threshold swaps on the routes of top-50 (16 swaps) and top-51 (37 swaps)
     - -18.6, -40.8
     - --
     - -6.6, -1.1
     - 48, 28
     - 0, 0
     - --
     - Top ECO stage: hold buffers off setup paths
   * - top-54
     - ``ring_top``
     - the grid of top-46 and the ECO stage with threshold swaps (1,851 hold buffers removed, 91 swaps)
     - -33.6
     - --
     - +1.6
     - 92
     - 0
     - --
     - Top ECO stage: hold buffers off setup paths
   * - top-55
     - ``ring_top``
     - the grid of top-48 (west region's M9 on VDD, strips' stacks two cut columns wide) and the ECO stage keeping hold in ``shift`` and ``me_off`` too (1,936 hold buffers removed, 77 swaps); the landed layout
     - -17.1
     - --
     - +0.8 (-3.1 at SS)
     - 123
     - 0
     - --
     - Top ECO stage: hold buffers off setup paths
   * - tile-33
     - ``ring_tile``
     - chain output budget 375 ps, built anew from synthesis (28,574 cells), 143.32 x 66.42 um; ECO stage
     - +7.8
     - 0
     - +5.7
     - 0
     - 0
     - --
     - Tile chain budgets and the layouts after them
   * - tile-34
     - ``ring_tile``
     - tile-33 through the ECO stage with its slew step: the ``w_test_mode`` net's driver to SLVT
     - +7.8
     - 0
     - +5.7
     - 0
     - 0
     - --
     - Tile chain budgets and the layouts after them
   * - top-63
     - ``ring_top``
     - views of tile-33, 1,472.69 x 92.34 um, feed points written again; ECO stage (77 hold buffers removed, 73 swaps)
     - -32.4
     - --
     - -1.7
     - 11
     - 0
     - --
     - Tile chain budgets and the layouts after them
   * - top-64
     - ``ring_top``
     - top-63 through the ECO stage with its size step: 11 cells sized at 13 ends, five through-bus repeaters to BUFx12f
     - -32.4
     - --
     - -1.7
     - 11
     - 0
     - --
     - Tile chain budgets and the layouts after them
   * - top-65
     - ``ring_top``
     - views of tile-34, built anew from synthesis; ECO stage (56 hold buffers removed, 7 swaps, 8 cells sized at 2 ends)
     - -15.3
     - --
     - -2.9 (-2.5 at SS)
     - 24
     - 0
     - --
     - Tile chain budgets and the layouts after them

2 Function runs
===============

The table gives the runs of the testbench and of the mutant check.

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
     - Result
     - Record
   * - bench-1
     - 11 testbench runs against the first complete RTL
     - 6 pass, 5 fail on expectations that the specification does not
       support; corrected
     - RING testbench runs
   * - bench-2
     - 11 runs, two-state and four-state
     - all pass; hop rate 97.41%, 11.94 flits delivered a cycle
     - RING testbench runs
   * - mutants-1
     - 30 mutants over all modules, 20 in control logic
     - 22 of 30 and 12 of 20 caught, below the bars of 85% and 70%
     - survivors listed in RING testbench runs
   * - mutants-2
     - the same draw, after better tests for the survivors
     - 28 of 30 and 17 of 20 caught; passes
     - RING testbench runs, section 6
   * - mutants-3
     - the same draw, again with the bench of mutants-2
     - 28 of 30 and 17 of 20 caught; survivors 2, 5, 94, 95 and 100
     - RING testbench runs, section 6
   * - bench-3
     - 12 runs with the agent run, the east-turn case, the lending case
       and the flow bound of the interface specification, two-state and
       four-state
     - all pass
     - RING testbench runs
   * - mutants-4
     - the same draw with the bench of bench-3
     - 28 of 30 and 19 of 20 caught; survivors 2, 5 and 94
     - RING testbench runs, section 6
   * - function-top-1
     - sign-off's lock, design, bench and mutant checks of the top with
       the bench of bench-3
     - design, bench (12 runs) and mutants (28 of 30, 19 of 20) pass;
       lock fails, because both limit files differ from their locked
       copies (the top's in its SRAM power and both in the outline goal)
     - RING testbench runs, section 6
   * - coverage-top-1
     - sign-off's coverage check of the top with the bench of bench-3
     - 99.4% of lines (684 of 688) and 98.1% of branches (311 of 317)
     - RING testbench runs
   * - signoff-tile-1
     - full sign-off run of the ECO'd tile
     - slack, routing, DRC, LVS, equivalence and more pass; structure,
       electrical, IR and gate-level simulation fail; clocks not reported
     - First full sign-off run of the tile
   * - ir-1
     - IR, slack and electrical checks of a tile with the second M5 pair
     - VDD 0.39%, VSS 0.502% (fails), VDD_ME 0.46%
     - Tile power grid and port buffers
   * - ir-2
     - the same, with the band's VSS straps on its edge rails
     - VDD 0.34%, VSS 0.56% (fails), VDD_ME 0.49%; slack and electrical
       pass
     - Tile power grid and port buffers
   * - ir-3
     - the same, with the VSS rails joined at the grid stage
     - IR passes (VSS 0.44%); setup misses by 0.04 ps, slew over at 12
       through-bus registers
     - Tile power grid and port buffers
   * - ir-4
     - ``--only ir`` on tile-28
     - fails: VDD_ME 0.775% and VSS 0.770% (5.42 and 5.39 mV) at a clock
       leaf buffer by the north region's top edge; VDD 0.42% passes
     - Tile power grid and port buffers, section 7
   * - ir-5
     - ``--only ir,slack,routing,grid`` on tile-30
     - all pass: VDD 0.36%, VDD_ME 0.30%, VSS 0.37% (8 VDD_ME pin shapes);
       setup +9.4 ps, hold +5.9 ps
     - Tile power grid and port buffers, section 7
   * - signoff-tile-2
     - full sign-off run of tile-12
     - 26 checks pass, IR and port buffers among them; record fails for
       want of a recorded run; clocks pass after 57 minutes
     - Tile power grid and port buffers
   * - signoff-tile-2
     - full sign-off run of tile-12
     - every check passes but record, which no run had written yet
     - Sign-off runs of both levels
   * - signoff-tile-3
     - the same run with --record
     - all 26 checks pass; record fails only on its own stale pending row
     - Sign-off runs of both levels
   * - signoff-top-1
     - full sign-off run of top-16
     - slack, electrical, IR and LVS wells fail; 16 checks pass
     - Sign-off runs of both levels
   * - signoff-tile-4
     - full sign-off run of tile-12 with views from constraints without the
       driving cell, ``--record``
     - SIGNOFF PASS, 26 checks pass
     - Sign-off runs of both levels, section 3
   * - signoff-top-2
     - full sign-off run of top-22, ``--record``
     - every check reports; 22 pass; crossings, routing, LVS, electrical
       and levels fail; slack and IR open
     - Sign-off runs of both levels, section 3
   * - cross-top-1
     - ``--only crossings`` with the scan inputs listed as static
     - passes, 7 of 7
     - Sign-off runs of both levels, section 3
   * - lvs-top-1
     - ``--only lvs`` on top-22 with the top's taps renamed to the tile's
       master
     - wells pass; the M2 short remains
     - Sign-off runs of both levels, section 3
   * - taps-top-1
     - ``--only lvs,drc`` on top-23
     - wells and DRC pass; the M2 short remains
     - Sign-off runs of both levels, section 3
   * - levels-top-1
     - ``--only levels`` with the tile's run in ``build/signoff/ring_tile``
     - passes
     - Sign-off runs of both levels, section 3
   * - gatesim-2
     - gate-level check of the tile with the fixed testbench
     - 22 of 22 pass
     - First full sign-off run of the tile
   * - power-1
     - power-down run in Icarus, seed 1
     - passes in 8,529 cycles; found the divider's unknown power-on state,
       fixed in the RTL
     - RING power-down run
   * - inputs-1
     - with the engine input registers (section 3): 11 runs four-state
       (``make four-state``), ``make power-down``, model self-test, the
       tile's always-on unit test, ``--only lock,design,bench,mutants`` at
       the top, ``lock,design,bench`` at the tile, ``coverage`` at the top
     - all pass; hop rate 97.90%, 12.15 flits a cycle; power-down 8,577
       cycles; mutants 28 of 30 and 17 of 20 on a new draw (survivors 0,
       2, 94, 95, 101); coverage 99.4% of lines, 98.1% of branches
     - RING testbench runs, section 6
   * - bench-4
     - the merged RTL with the engine input registers and the SRAM input
       registers: 12 runs two-state and four-state (``make four-state``),
       ``make power-down``, model self-test, the tile's always-on unit
       test, ``--only lock,design,bench`` at the top, ``lock,design,bench``
       at the tile and ``coverage`` at the top; then the same with the
       clear sweep of the scoreboard run and the power run's queues
       emptied off the clk edge
     - all pass, no test mended for a latency; hop rate 97.59%, 12.05
       flits a cycle; power-down 8,577 cycles; coverage 99.4% of lines
       (718 of 722) and 98.1% of branches (315 of 321), with and without
       the sweep; the power run failed in the simulator's two-state build,
       on a race of the bench, mended
     - RING testbench runs, sections 2 to 4
   * - mutants-5
     - new draw on the merged RTL, with the merged bench, then with the
       clear sweep of the scoreboard run, then with the power run's queues
       emptied off the clk edge
     - 27 of 30 and 19 of 20 caught (survivors 0, 2, 5, 96), then 28 of 30
       and 19 of 20 (survivors 2, 5, 96) twice; passes
     - RING testbench runs, section 6
   * - signoff-tile-5
     - full sign-off run of tile-26, stopped after IR
     - IR fails (VDD_ME 0.65%, VSS 0.69%); the checks run before pass
     - Sign-off runs of both levels, section 4
   * - signoff-tile-6
     - full sign-off run of tile-31, stopped after slack
     - hold -2.4 ps at the fast corner in me_off on 33 engine inputs
     - Sign-off runs of both levels, section 4
   * - signoff-tile-7
     - full sign-off run of tile-32, ``--record``
     - 26 checks pass, the goal on the outline fails (9,511.9 um2 against 9,200)
     - Sign-off runs of both levels, section 4
   * - signoff-top-3
     - ``--only`` slack, electrical, LVS and more on top-33
     - setup -1.2 ps at the slow corner on 2 ends; LVS and electrical pass
     - Sign-off runs of both levels, section 4
   * - signoff-top-5
     - ``--only`` slack, electrical, LVS, routing, IR and clocks on top-35
     - slack in every mode and corner, LVS and electrical pass; routing, IR and clocks not reported at landing
     - Sign-off runs of both levels, section 4
   * - signoff-top-6
     - ``--only`` placement, macros, grid, routing, power, IR and clocks on top-35, with the tiles' own power counted (sign-off 1.6d)
     - IR VDD 15.68%, VDD_ME 72.76%, VSS 7.10%; placement, macros, grid and power pass; stopped in the clock check after an hour
     - Top power grid and clock balance, third pass
   * - signoff-top-7
     - ``--only`` power, IR and clocks on top-36
     - IR VDD 6.49%; stopped in the clock check, VDD_ME and VSS not reported
     - Top power grid and clock balance, third pass
   * - signoff-top-8
     - ``--only`` power, IR, slack and electrical on top-37
     - setup -11.6 ps from tile 0's status chain into ``ERR_SELF``; IR VDD 5.86%, VDD_ME 25.93%, VSS 6.56%; electrical passes
     - Top power grid and clock balance, third pass
   * - signoff-top-9
     - whole run of top-38, ``--record``
     - see "Sign-off runs of both levels", section 5
     - Sign-off runs of both levels, section 5
   * - signoff-top-10
     - ``--only`` slack, electrical, LVS, power and IR on top-39, in a build without the tile's sign-off run
     - setup -2.2 ps on the mailbox's read into the AXI read data (1 end); LVS, electrical pass; IR counted the tiles at 0 mW, since the tile's own run was not in that build, and is not taken
     - Sign-off runs of both levels, section 5
   * - signoff-top-11
     - ``--only`` power and IR on top-42, in a build without the tile's sign-off run
     - VDD 4.00%, VSS 3.79% at header SRAM 0, against 5.81% and 6.47% on top-39 in the same kind of build (run signoff-top-10; the tiles at 0 mW in both)
     - Top power grid and clock balance, third pass
   * - signoff-top-12
     - ``--only`` placement, grid, routing, power, IR, LVS, DRC, slack and electrical on top-42
     - placement and grid pass; ended by the machine's memory beside a flow and flat timing
     - Top power grid and clock balance, third pass
   * - signoff-top-13
     - ``--only`` DRC, routing, power and IR on top-39, the tile's own run in the build
     - routing, power and DRC pass; IR VDD 5.81%, VDD_ME 25.09%, VSS 6.47%
     - Sign-off runs of both levels, section 5
   * - signoff-top-20
     - ``--only`` slack, electrical and routing on top-50
     - setup and hold met in every mode and corner (setup +1.1 ps at SS, hold +7.7 ps at FF); the two pending setup rows fail as empty and were removed; electrical and routing pass
     - Top ECO stage: hold buffers off setup paths
   * - signoff-top-21
     - ``--only`` power and IR on top-39, sign-off 1.6d again, the tile's own run in the build; the ECO stage wrote top-50 into the same build while the IR step ran
     - the same figures as signoff-top-13 (VDD 5.81%, VDD_ME 25.09%, VSS 6.47%); each tile still counts with its whole 30.3 mW on VDD and VDD_ME, so both ``tool:`` rows stand
     - Top ECO stage: hold buffers off setup paths
   * - signoff-tile-8, signoff-top-22
     - ``make signoff`` from a clean checkout of commit ``a3e1b85`` (tile-32, top-50), ``--record``
     - both SIGNOFF OPEN; tile 26 checks pass, open on its outline goal; top 26 checks pass, slack, LVS, DRC, routing and clocks among them, open on IR, levels and its outline goal
     - Sign-off runs of both levels, section 6
   * - signoff-top-23
     - ``--only`` slack on top-51
     - setup -1.3 ps on one end, the mailbox's read into ``s_axi_rdata[18]``; hold +8.5 ps
     - Top ECO stage: hold buffers off setup paths
   * - signoff-top-24
     - ``--only`` slack, electrical, routing, LVS, power and IR on top-54
     - setup +7.9 ps and hold +9.4 ps in every mode and corner; LVS, electrical and power pass; IR counted the tiles at 0 mW, since the tile's run in that build was made on another stream of the same GDS, and is not taken
     - Top ECO stage: hold buffers off setup paths
   * - signoff-top-25
     - ``--only`` DRC on top-54
     - M7.W.3 markers at the strips' M5-to-M8 stacks (248 in the first 173 of 294 windows), the fault that run signoff-top-16 found on top-47 (582 markers); the run had not ended at landing
     - Top power grid, fourth pass
   * - signoff-top-26
     - ``--only`` slack and LVS on top-55
     - setup +0.5 ps (``u_spill_agent.u_hdr_port_2.addr_n_q[3]``, SS) and hold +0.6 ps (header SRAM 3's ``we_in``, FF) in every mode and corner; LVS passes
     - Top ECO stage: hold buffers off setup paths
   * - signoff-tile-9, signoff-top-27
     - ``make signoff`` from a clean checkout of commit ``9e83958`` (tile-32, top-55)
     - tile SIGNOFF OPEN on its outline goal alone (setup +14.6 ps, hold +3.0 ps); the top's run was ended by a restart of the machine before it reported, so neither it nor the own checks gave a result
     - Release 1.0
   * - signoff-tile-10, signoff-top-28
     - ``make signoff`` from a clean checkout of commit ``bfe584a`` (tile-32, top-55), ``--record``; the release run
     - tile SIGNOFF FAIL: the exception audit of ``func`` at SS ran past the one-hour time-out, so clocks, sdc, constrained and exceptions failed as not run, 22 checks pass; top not ended at the release: 21 checks pass (setup +0.5 ps, hold +0.6 ps, LVS, DRC, electrical, mutants 28 of 30 and 19 of 20), IR open on VDD 3.17% and VDD_ME 4.28% (``tool:``), VSS 1.59%; the exception audit of ``shift`` at SS still running after two hours
     - Release 1.0
   * - signoff-tile-11
     - the tile's sign-off run again on the release build with ``patience = 3`` (commit ``a7fce6a``), into a folder of its own, ``--record``
     - SIGNOFF OPEN on the outline goal alone, 26 checks pass: setup +14.6 ps, hold +3.0 ps, IR 0.35%, 0.31% and 0.36%; the audit took 79 minutes
     - Release 1.0
   * - own-release, ir-split-7
     - the own checks of ``make signoff`` on the release build, run beside signoff-top-28; the own IR check once more alone
     - all pass but the two listed misses: flat timing +0.5 ps setup and +0.6 ps hold in every mode; clock balance tiles 22.2 to 29.3 ps early at SS; SLVT 20.0%; IR split VDD 2.30%, VDD_ME 2.14%, VSS 2.14%; flow's routed view -17.1 ps
     - Release 1.0
   * - signoff-tile-12
     - the items of ``make signoff`` from a clean checkout of ``7da8221`` on a machine set up anew (tile-32), ``--record``; the release run
     - SIGNOFF OPEN on the outline goal alone, 26 checks pass: setup +14.6 ps, hold +3.0 ps, IR 0.36% at worst; the audit took 82 minutes
     - Release 1.0
   * - signoff-top-29
     - the top's sign-off started beside signoff-tile-12
     - stopped after 50 minutes, before its power check, since the tile's run had not written the report that the top's power, IR and levels checks read; not counted
     - Release 1.0
   * - signoff-top-30
     - the top's sign-off of the same run (top-55), started once signoff-tile-12 had ended, ``--record``
     - SIGNOFF OPEN, 26 checks pass (setup +0.5 ps, hold +0.6 ps, routing, DRC, LVS, clocks, exceptions, mutants 28 of 30 and 19 of 20); open: IR (VDD 3.17%, VDD_ME 4.28%, ``tool:``), levels, goals; 3 h 18 min
     - Release 1.0
   * - own-release-2, ir-split-8
     - the own checks of that run on the release build, with ``make signoff``'s commands, the IR split on the power of signoff-top-30
     - all pass but the two listed misses: flat timing +0.5 ps setup and +0.6 ps hold in every mode; clock balance tiles 22.2 to 29.3 ps early at SS; SLVT 20.0%; IR split VDD 2.30%, VDD_ME 2.14%, VSS 2.14%; flow's routed view -17.1 ps
     - Release 1.0
   * - handoff-2
     - ``make -k handoff`` on the release build
     - the tile's views all read back; the top's GDS 22 nm past the die at N and S, and its models 6 misses a corner, traced to one delay table an arc (the AXI outputs' two path lengths) and ``me_power_good``'s maximum delay
     - Release 1.0
   * - top-56 to top-58
     - the top's fifth grid pass, first trials (``TOP_GRID_PASS=5`` and its forerunners): M9 at 1.96 um, M8 fill straps, the west region's VDD_ME M8 parts on VDD and VSS
     - router clean on each; flow's view after the ECO stage: top-56 (fills over the whole width, strips too) setup -57.9 ps on the through bus into tile 0; top-57 (fills from the west region's edge) -31.6 ps, hold -16.6 ps at SS; top-58 (fills over the tile row only) -38.4 ps at engine outputs, hold +23.6 and +4.8 ps
     - Top power grid, fifth pass (trial)
   * - top-59, top-60
     - fifth pass with the west parts joined to M9 alone (top-59) and by two-row stacks to M5 (top-60)
     - own IR check, power of signoff-top-30 filled by cell medians: top-59 VDD 2.06%, VDD_ME 1.73%, VSS 1.91%; top-60 VDD 1.71%, VDD_ME 1.73%, VSS 1.38%; top-60 overflow 100 edges, router clean
     - Top power grid, fifth pass (trial)
   * - signoff-top-31
     - ``--only`` slack, electrical and routing on top-60
     - setup +3.3 ps in every mode and corner; hold misses at one end, ``rst_n`` into its entry register, by 6.8 ps (``func``) and 7.9 ps (``me_off``) at FF; electrical and routing pass
     - Top power grid, fifth pass (trial)
   * - top-61
     - the whole top flow with ``TOP_GRID_PASS`` at its default, 4, on the release build's tile, before and after the ECO stage's hold step
     - the final DEF of top-55 again, the same file, both times; the hold step adds no buffer
     - Top power grid, fifth pass (trial)
   * - top-62
     - top-60's routes through the ECO stage with its new hold step (``TOP_GRID_PASS=5``)
     - one BUFx2 in front of ``rst$_DFF_P_/D`` (flow's hold -8.0 to +4.2 ps), router clean
     - Top power grid, fifth pass (trial)
   * - signoff-top-32
     - ``--only`` slack, electrical and routing on top-62
     - setup +3.3 ps and hold +4.7 ps in every mode and corner; electrical passes
     - Top power grid, fifth pass (trial)
   * - signoff-top-33
     - ``--only`` LVS, power, IR and DRC on top-62, with the fifth pass's feed points
     - LVS and power pass; IR VDD 2.18%, VDD_ME 3.73% (the tiles at 30.3 mW on each), VSS 1.56% passes; DRC passes (294 of 1,470 windows)
     - Top power grid, fifth pass (trial)
   * - ir-split-9
     - own IR check on top-62 with the power of signoff-top-33
     - VDD 1.71% (tile 6), VDD_ME 1.73% (tile 0), VSS 1.37% (header SRAM 0): passes
     - Top power grid, fifth pass (trial)
   * - signoff-tile-13
     - the tile's sign-off run on tile-33, chain output budget 375 ps, ``--record``
     - slack passes in every mode and corner; electrical fails at SS in every mode, 8 pins of the ``w_test_mode`` net over 320 ps (322.7 ps); stopped during its exception audits once tile-34 was made
     - Tile chain budgets and the layouts after them
   * - signoff-top-34
     - ``--only`` slack, electrical and routing on top-63
     - setup -8.1 ps at SS on ``u_tile_0/w_tbus_data_in[302]`` and -0.6 ps on ``u_spill_agent.u_pay_port_0.addr_n_q[5]`` (``func``); hold +8.8 ps at FF
     - Tile chain budgets and the layouts after them
   * - signoff-top-35
     - ``--only`` slack, electrical and routing on top-64, in a scratch build
     - setup +3.1 ps (``func``) and +5.9 ps (``me_off``) at SS, hold +8.8 ps at FF
     - Tile chain budgets and the layouts after them
   * - signoff-top-36
     - ``--only`` slack, electrical and routing on top-65
     - setup +8.5 ps at SS, hold +10.7 ps at FF in every mode
     - Tile chain budgets and the layouts after them
   * - signoff-tile-14
     - the tile's sign-off run on tile-34, ``--record``
     - SIGNOFF OPEN on the outline goal alone (9,519 um2), 26 checks pass: setup +21.1 ps, hold +5.2 ps, electrical, IR 0.36% at worst, mutants 90% (control 100%); chain outputs 53.0 ps or more at 375 ps
     - Tile chain budgets and the layouts after them
   * - signoff-top-37
     - the top's whole sign-off run on top-65, started beside signoff-tile-14, ``--record``
     - not ended at landing, in its exception audits; 22 checks ended as passes: setup +8.5 ps and hold +10.7 ps in every mode and corner, LVS, DRC (296 of 1,480 windows), electrical, mutants 28 of 30 and 19 of 20; its IR pass counted every tile at 0 mW and is not taken
     - Tile chain budgets and the layouts after them
   * - signoff-top-38
     - ``--only`` power and IR on top-65, once signoff-tile-14 had ended
     - IR VDD 3.09% (tile 4), VDD_ME 4.15% (tile 2), each tile at 29.87 mW on both (``tool:`` rows); VSS 1.52% passes
     - Tile chain budgets and the layouts after them
   * - handoff-3
     - ``make -k handoff`` on tile-34 and top-65
     - the tile's views all read back, models within 1 ps at SS, TT and FF; the top's GDS 22 nm past the die at N and S (92.384 against 92.340 um), its models 6 misses a corner (``me_power_good`` and ``s_axi_aresetn`` setup, hold of four AXI handshake outputs)
     - Tile chain budgets and the layouts after them
   * - own-chain-1
     - the own checks of ``make signoff`` on tile-34 and top-65, flat timing and the clock checks on signoff-top-37's extraction, the IR split on its power
     - all pass but three: routed_slack_ring_top and ir_split_ring_top (VDD 2.30%, VDD_ME 2.10%, VSS 2.15%) as listed misses, and flat timing, which meets setup +8.5 ps and hold +5.7 ps but fails its guard on one dangling tile cell (11 unannotated drivers a tile); clock balance tiles 16.9 to 25.7 ps early at SS
     - Tile chain budgets and the layouts after them
   * - ir-split-1, ir-split-2
     - own IR check with each tile at its own run's power of each net, on top-35 and top-39
     - top-35: VDD 14.36%, VDD_ME 14.89%, VSS 13.29%; top-39: VDD 12.98%, VDD_ME 11.78%, VSS 12.61%
     - Own sign-off checks and first runs, section 11
   * - signoff-top-14
     - ``--only`` routing, power and IR on top-45
     - routing and power pass; IR VDD 5.20%, VDD_ME 4.26%, VSS 2.93% (a clock buffer in an SRAM channel)
     - Top power grid, fourth pass
   * - signoff-top-15
     - ``--only`` routing, power and IR on top-46
     - routing and power pass; IR VDD 3.18%, VDD_ME 4.26% (the tiles at 30.3 mW on each), VSS 1.59%, passes
     - Top power grid, fourth pass
   * - signoff-top-16
     - ``--only`` routing, power, IR and DRC on top-47
     - routing and power pass; IR VDD 3.17%, VDD_ME 4.28%, VSS 1.59%, passes; DRC fails on M7.W.3, 582 markers in the strips' stacks
     - Top power grid, fourth pass
   * - signoff-top-17
     - ``--only`` routing, power, IR and DRC on top-48
     - routing and power pass; IR VDD 3.17%, VDD_ME 4.28% (the tiles at 30.3 mW on each), VSS 1.59%, passes; DRC passes (294 of the die's 1,470 windows)
     - Top power grid, fourth pass
   * - ir-split-3 to ir-split-6
     - own IR check with each tile at its own run's power of each net, on top-45 to top-48, with the power of the sign-off run of the same layout
     - top-45: VDD 4.22%, VDD_ME 2.14%, VSS 3.37%; top-46: VDD 2.81%, VDD_ME 2.14%, VSS 2.14%; top-47 and top-48: VDD 2.30%, VDD_ME 2.14%, VSS 2.14%
     - Top power grid, fourth pass

3 RTL freeze
============

The RTL is frozen at the commit "Payload read select beside each SRAM
pair", the last commit that changed ``rtl/``. The first pass of the top
to GDS called for that one change: the spill agent's 4:1 select of the
payload SRAMs' read ports took the outputs of both macros of a pair out
of their logic channel, and the router stopped at 791 violations on M6
over the payload columns (record "First pass of the top to GDS"). With a
2:1 select beside each pair, optimized apart in synthesis, it ends at 7.
The top's scan flops, chains and the scan-enable gates in front of
``scan_out[5:4]`` are inserted by the flow, and the constant reservation
bits of the engine ports are listed under ``[[allow]]`` in the sign-off
configurations. From the freeze on, CI runs the coverage check of the top
(``signoff run --only coverage``), and an RTL change needs a reason from
a report, a review or a failing test, named in its commit message.

Changes after the freeze
------------------------

* Engine input registers (run signoff-top-2, record "Sign-off runs of
  both levels"). The top's sign-off missed hold by 11.8 ps at the fast
  corner on the tiles' engine inputs, which kept only 4.6 ps of setup at
  the slow corner, because many of them met logic before their first
  register. Each engine input now goes straight into a plain register in
  ``engine_port``, and all logic works from it; every engine-side latency
  grows by one cycle, the NN write-to-read latency becomes 4 cycles and
  ``nn_full`` asserts at a count of 11 (interface specification, sections
  5, 9 and 10). Tile synthesis: 28,630 cells with 10,063 registers, area
  4,771.5 um2, against 27,747 cells with 9,583 registers and 4,605.3 um2.
  No port of either level changes. The layouts and sign-off runs named
  above are of the RTL before this change.

* SRAM input registers (run top-22). The placed top of run top-22 misses
  setup by 47.5 ps (TNS -2,808 ps), worst at the payload SRAMs' address pins, whose address,
  enables and write data the spill agent decoded in the cycle of the access
  from registers across the west region (``signoff/pending``, row
  ``placed_slack_ring_top``). Every SRAM input now comes straight from a
  register of its own macro (``rtl/sram_port_reg.sv``), every SRAM access
  takes one cycle more, and the agent's return buffer holds two flits so
  that returns keep their rate. The top gains 885 registers and synthesizes
  to 25,664 cells (25,054 before). The testbench's 11 runs, the power-down
  run, and the top's design, bench, mutant and coverage checks pass, with no
  new surviving mutant.

* Event registers of the counters (run signoff-top-9). The whole top
  sign-off run of run top-38 missed setup by 1.3 ps at the slow corner
  from tile 0's status chain output ``w_sts_out[6]`` into the ``SPILLS``
  counter, and run signoff-top-8 by 11.6 ps into ``ERR_SELF``: the chain
  leaves tile 0 some 530 ps into the cycle and met a 32-bit saturating
  adder across 88 um of the west region. ``event_counters`` now registers
  its events before the adders, so a status event is counted one cycle
  after it reaches the west end; the interface specification states no
  latency from an event to its count.
  The top gains 11 registers and synthesizes to 25,699 cells (26,615
  before). The top's design and bench checks pass.
