.. ==========================================================================
.. tile_layout.rst               Tile layout from placement to GDS
.. ==========================================================================

==========================
RING tile layout runs
==========================

1 Flow
======

The tile ``ring_tile`` is taken from the floorplan to GDS in six stages.
Each stage reads the database of the last one and is redone only when
the content of its inputs changes. The stages after placement are listed
below.

=========  ===========================  ==========================================
Stage      Script                       Work
=========  ===========================  ==========================================
2_1        ``flow/tile/floorplan.tcl``  die, rows, regions, scan flops swapped in
3          ``flow/tile/place.tcl``      placement, four scan chains stitched
4_cts      ``flow/tile/cts.tcl``        clock tree, chains stitched again by
                                        clock leaf, repair at both corners
5_route    ``flow/tile/route.tcl``      global route, tree and timing repair,
                                        detailed route, repair on extracted
                                        wires
6_final    ``flow/tile/final.tcl``      fillers, extraction, reports, DEF with
                                        ``SCANCHAINS``, netlist, SPEF
GDS        ``flow/tile.mk``             stream-out with the kit's layer map
=========  ===========================  ==========================================

The whole run from the floorplan to GDS takes about 4 minutes at 8
threads and gives the same figures on a second run. ``make tile-final``
builds it, ``make tile-scan`` simulates scan shift on the routed netlist
and ``make tile-equiv-final`` proves that netlist equal to the RTL.

2 Scan
======

Every one of the 9,583 flops is swapped for the ``SDFH`` of the same
drive and threshold after the floorplan. The chains are stitched after
the first global placement, in columns from west to east, and never cross
a supply. After the clock tree each chain is stitched again leaf by leaf,
with its first and last flop kept, because neighbours on one leaf need no
hold buffer. The chains are given below.

=====  ===================  =====  =============  ===============================
Chain  Flops                Count  Output         Polarity at ``e_scan_out``
=====  ===================  =====  =============  ===============================
0      always-on, upper     2,325  always-on      inverted (odd count)
1      always-on, lower     2,326  always-on      true
2      VDD_ME north         2,468  no clamp yet   true
3      VDD_ME south         2,464  no clamp yet   true
=====  ===================  =====  =============  ===============================

Each ``SDFH`` inverts, so a chain's polarity follows the parity of its
flop count. ``scan_en`` reaches the flops through a buffer tree of 390
leaf nets. The flow times the enable free of case analysis, so hold repair
sees the shift paths, and takes its setup off, since it is constant in
the mission modes.

The shift simulation drives random data into all four chains with
``test_mode`` and ``scan_en`` at 1 and checks each output after the chain
length, inverted where the chain inverts. It passes on the routed netlist.
On a copy with the ``SI`` of one flop of chain 2 tied low it fails::

    scan: chain 2: 2468 flops, 201 bits checked, 103 wrong
    ERROR: tb/scan_tb.sv:69: scan: chain 2 fails

OpenROAD reads the four chains back from the routed DEF. Its reader stops
on a chain without ``PARTITION`` or on elements without their pins, so
the flow writes both.

3 Clock tree
============

The tree is built with a skew limit of 30 ps and balanced again on the
global routes, where its skew was read some 40 ps above the tree stage's
estimate. The repairs that follow reroute only the nets they touch, since
a full route after them moved the skew up again. A clock buffer whose
registers all stand in one VDD_ME region joins that region, and every
other one stays always-on. All 431 clock buffers of the routed tile keep
that rule. Latency is taken at each
register midway between early and late, as sign-off takes it.

=====================  =========  =========
Figure                 Slow       Fast
=====================  =========  =========
mean insertion delay   282.8 ps   173.0 ps
skew, all registers    32.7 ps    23.4 ps
=====================  =========  =========

4 Timing closure
================

Scan costs the placed tile 7 ps of setup, and the tree costs more,
because the VDD_ME registers sit behind two levels of clock gates and
launch late into always-on logic. The steps that closed the tile are
given below, each at the slow corner for setup and the fast corner for
hold.

=======================================================  =========  ========
Step                                                     Setup      Hold
=======================================================  =========  ========
placed, before scan                                      +31.2 ps   ideal
placed, with scan                                        +24.0 ps   ideal
tree and repair, hold margin 10 ps                       -12.0 ps   +6.8 ps
(6,829 hold buffers, buffer limit reached)
tree and repair, chains by location, hold margin 5 ps    -12.0 ps   +5.0 ps
(5,148 hold buffers)
chains stitched again by leaf (3,118 hold buffers)       -17.0 ps   +5.4 ps
global route, first run                                  -56.5 ps   +0.8 ps
global route, tree balanced again, high effort repair,   -17.4 ps   +3.9 ps
scan flop sizes free
routed, final extraction, before routed repair           -6.4 ps    -1.1 ps
routed, repair on extracted wires with 10 ps in hand     +0.6 ps    +5.2 ps
clamped outputs buffered before placement, global        -43.9 ps   +3.6 ps
route (detailed routing not started)
the same, incremental global route, routed               -14.6 ps   +5.6 ps
buffers placed after the first placement, routed         -0.7 ps    +5.1 ps
the same, routed repair with 20 ps in hand               +2.2 ps    +5.1 ps
=======================================================  =========  ========

The hold margin of 5 ps covers the 4 to 6 ps by which flat timing at the
top reads hold inside a block worse than the block alone. Most hold
buffers sit on paths from the engine-port inputs, whose minimum delay is
0 at the mean clock arrival, into egress entries that are clocked up to
30 ps later.

The final report reads the constraints again once the SPEF is loaded, so
the port budgets count from the mean arrival on extracted wires, as in
sign-off. Read before the SPEF, an earlier layout missed setup by 5 ps.
The worst paths left run from the lane 0 input ``w_l0_flit_in[0]`` into
the spill counters and the stop registers, and from the south engine's
``s_tx_flit`` into its egress head, with 2 to 5 ps to spare.

5 Routed tile
=============

The routed tile is summarised below (``reports/6_final.rpt``).

==========================  ============
Figure                      Value
==========================  ============
setup, slow / fast          +2.2 / +78.3 ps
hold, slow / fast           +14.3 / +5.1 ps
cells, with taps            38,117
cell area                   6,192.7 um2
utilization of the core     81.5%
SLVT share                  15.0%
global route overflow       0
router violations           0
wiring faults               0
signal wire length          377,327 um
==========================  ============

The placed netlist and the routed one prove equal to the RTL with
``w_scan_en`` held at 0 and ``e_scan_out`` left out.

Sign-off's placement, grid, electrical, slack and routing checks pass on
this layout, the slack in all three modes at both corners. Its figures
are given below. The clock, constraint, power, IR drop, DRC and LVS
checks were not run on it.

=======================  ==========  ==========
Mode                     Setup, SS   Hold, FF
=======================  ==========  ==========
``func``                 +2.5 ps     +4.6 ps
``me_off``               +5.9 ps     +4.6 ps
``shift``                +9.29 ns    +4.6 ps
=======================  ==========  ==========

6 Open items
============

The output of chains 2 and 3 leaves the VDD_ME region without a clamp,
because the RTL has none on ``e_scan_out``. A two-bit ``iso_clamp`` on
``e_scan_out[3:2]`` fed from ``me_domain`` is needed, and the stitch then
ends these chains on the clamp's input.

Scan takes the core from 65.8% to 75.9% at placement and 81.5% after the
tree, hold buffers and repair, against the 62% that the die was sized
for. The tile routes without violations, but the placed figures of the
specification, section 8.1, no longer hold, and the floorplan check
reads 72.0% of the die against 62% +-5.

The repair places 178 buffers of the scan enable tree in the VDD_ME
regions and groups them there by their loads, although their driver is
always-on. They are powered only while the flops they drive are, so
shift is not affected, but the rule that a new cell joins its driver's
domain does not hold for them. A run that regrouped every new cell by
its driver after each repair reached -36.0 ps at global route, against
-9.4 ps, and stopped after the routed repair, whose 15 cells grouped by
their loads could no longer be moved.

About 3,600 hold buffers stand in the routed tile, 3,173 of them from the
tree stage.
