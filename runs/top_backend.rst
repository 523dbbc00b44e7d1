.. ==========================================================================
.. top_backend.rst               Top clock tree, repair and routing
.. ==========================================================================

==============================
Top clock tree and routing
==============================

The top was taken from its placed database through the clock tree, timing
repair at the slow and fast corners, global and detailed routing, fill and
extraction (``make top-cts top-route``). The tile views are still those of
the placed tile, whose clock is ideal, and most of what is left open
follows from that.

1 Clock tree
============

The balanced tree to the tiles is built by hand: a trunk from the west
edge to the middle of the row, then two, four and eight nodes on the north
strip's always-on rows, one over the channel west of each tile, with no
two buffers more than 100 um apart. Each buffer goes to the nearest free site
that a search of the rows finds. The rows right over the tiles are cut by
the tile halo, so most trunk buffers stand one or two rows higher than
the planned trunk height.

The first trial drove each tile pin from its node over the channel, 36 um
away, and the wire alone took 520 ps at the slow corner. The placed
tile's clock pin carries the whole unbuffered clock net of the tile:

.. code-block:: text

   Net clk_tree_3_7_out
    Pin capacitance: 558.21-762.70
        1743.6  520.9 1873.6 ^ u_tile_7/clk (ring_tile)

Each node now drops down the channel to a small foot buffer and a
BUFx24 leaf right beside the pin. The slew at the pin is still 577 ps at
the slow corner, against the pin's limit of 320 ps, and no single cell
does better on 760 fF.

The top's registers and clock gates hang on two taps beside tile 0's
node. The tree builder, given both tap nets and the output of each of the
71 clock gates, builds a tree for each but balances none of them against
another: the 939 registers without a gate came 130 ps before the gated
ones, and the gated trees, two to four levels deep, spread over 58 ps.
Delay stages of about 20 ps now go ahead of the early gates (11 stages)
and of the registers' tap (7 stages). The SRAMs first hung on leaves of
the registers' tree, whose wires to the clock pins at the far end of each
macro made them 50 to 80 ps late; hold into the SRAMs (50 ps of hold
time) then took most of 10,800 hold buffers. Each SRAM now has a buffer
beside its clock pin, fed through two delay stages from the gates' tree.
The forwarded ``s_axi_aclk`` leaves from the port buffer, which moved to
the AXI leaf nearest to it.

The arrivals after the tree stage and after routing are given below, as
the mean of early and late arrival.

==================================  ===============  ==============  ==============  ==============
Arrival (ps)                        Tree, slow       Tree, fast      Routed, slow    Routed, fast
==================================  ===============  ==============  ==============  ==============
clk registers, mean                 980.9            717.0           715.1           478.5
clk registers, range                964.2 to 1020.7  703.1 to 742.0  697.0 to 742.8  463.8 to 499.4
registers without a gate, mean      985.0            720.3           --              --
gated registers, mean               980.6            716.7           --              --
SRAM clock pins                     948.9 to 977.7   690.3 to 709.8  681.3 to 703.1  450.8 to 466.9
aclk registers, mean                1017.0           742.9           747.2           501.6
``s_axi_aclk`` port                 1052.5           760.6           782.8           519.3
tile clock pins, mean               962.1            732.9           691.3           492.0
tile clock pins, spread             12.3             11.4            9.3             7.0
tile 0 against the registers' mean  -10.1            +24.1           -17.7           +18.1
tile 7 against the registers' mean  -22.4            +12.7           -27.0           +11.1
==================================  ===============  ==============  ==============  ==============

The routed insertion delay is some 265 ps below the placed estimate; the
cause was not traced. After routing, tile 7 ends 3 ps inside the 30 ps
window at the slow corner.

2 Repair
========

Repair after the tree (``repair_design``, setup, then hold with a margin
of 5 ps) runs with the slow and fast libraries and the tile's fast view.
Hold is repaired on the top's own paths only. Into the tiles, the clock
pin's slew makes the tile's setup time at an engine pin 332 ps, and the
window at 702 of the 4,711 failing tile inputs is closed (setup and hold
slack add up below zero), so no buffer can mend them; the rest would
have taken well over the 10,800 buffers at which the repair stopped. The
engine nets also stay held from repair. The hold checks into tile inputs
are cut for the hold repair alone, and every later report times them.

A setup repair on the global routes was tried: ``repair_design`` added
10,309 buffers, rebuffered the clock trunk in place of its repeaters, and
the worst slack went from -129 to -229 ps. With the clock cells held and
no buffer removal, the repair sized cells and read +5 ps on the top's own
paths at global route, but -45 ps after extraction against -49 without
it, and the tile interface lost 49 ps. The route stage repairs nothing.

``me_power_good``, an asynchronous input bounded by a ``set_max_delay
-ignore_clock_latency``, had its input delay on the registers' mean
reference pin, which put the tree's latency into the launch: its first
synchronizer stage missed by 394 ps. Its delay is now on the clock.

3 Congestion in the west region
===============================

The early route of the west region overflowed on 115 edges, worst at the
foot of the header SRAM columns. Counting the global-route guides that
cross the middle of the header column 2/3 at x = 135.5 um showed where
the horizontal demand goes:

.. code-block:: text

   crossing x=135.5 y 0.0-3.78: nets 177 layers M4 56 M2 68 M6 63 M7 11
   crossing x=135.5 y 3.78-87.78: nets 1127 layers M6 1225 M7 110 M2 6 M4 5

Over the 84 um of SRAM, M6 is the only horizontal signal layer up to M7,
and it was full; the rest took the 14 rows under the columns on M2 and
M4. The table gives the overflowed edges for the settings that were
tried, on the early route of the placed west region and on the global
route of the whole top after the tree.

======================================================  =============  ==========
Setting                                                 Early, west    Whole top
======================================================  =============  ==========
reserve 25% on M2 to M7, 10% on M6 (before)             115            318
VDD_ME rails and straps taken off the west region       93             --
reserve 15% on M2 to M7, 10% on M6                      28             125
reserve 25%, none on M6                                 65             --
reserve 20%, none on M6                                 0              66
M8 for signals in the west region, 25% and 10%          1              --
M8 in the west region, 20%, none on M6 and M8 (now)     0              0
======================================================  =============  ==========

Signals may now use M8 in the west region, between the power straps;
an obstruction keeps M8 for power over the tile row. M6 and M8 keep no
reserve there, as they carry long straight wires with no pins to reach.
Two floorplan changes were tried and dropped: 18 rows under the SRAMs
gave 192 edges on a new placement, and VDD_ME rows taken out of the west
region left the taps of its outer rows without a path to the grid
(PSM-0069).

4 Routed results
================

The table gives the routed top, timed on the router's own extraction.
"Own" is the worst setup slack between the top's registers and SRAMs.

==========================================  ===========================
Figure                                      Value
==========================================  ===========================
global route overflow                       0
router violations left                      9 (3 spacing, 2 end of line,
                                            1 corner, 1 short on M4;
                                            2 min step on M8)
violations among cells and supplies         26, not counted by the router
wire length                                 724,883 um
standard cells (no fill or taps)            49,637, 7,300.7 um2
clock cells, hold buffers                   1,259, 5,512
setup, slow: worst, own, TNS                -89.2, -49.2, -28,899 ps
setup ends failing, slow: top, tile         817 (to -49.2), 712
setup, fast: worst, own                     +111.1, +229.4 ps
hold, slow: worst, top ends failing         -85.2 ps, 0
hold, fast: worst, top ends failing         -94.9 ps, 0
hold ends failing at tile pins, slow, fast  3,738, 3,969
AXI: aclk setup, output setup, output hold  +6.9, +216.5, +36.0 ps
AXI inputs, hold, slow and fast             +52.7, +23.5 ps
``s_axi_aclk`` against aclk, hold           +95.5, +43.5 ps (slow, fast)
isolation audit (4_cts.def, 5_route.def)    0 faults
run time: tree stage, route stage           35 s, 32 s (detailed route
                                            12 s on 8 threads)
==========================================  ===========================

The top ends that fail setup are the SRAM address inputs from the spill
agent's credit and count registers (own paths) and the engine output
ports, which the tiles drive. Five of the nine router violations lie at
the pins next to the junction of the stacked header SRAMs (y = 45.79 um),
two beside the ``s_axi_wdata[4]`` port and a VDD strap at the west edge,
and two min steps on a clock leaf net that the router took up to M8.

5 Open
======

The tile's built views (a buffered clock pin with a clock tree path) are
needed before the tile interface can be judged: its setup and hold misses,
the clock pin slew, and the tile branches of the tree, whose foot and
node buffers were sized to meet the registers' mean with these views.
The SRAM address paths miss setup by 49 ps, and the pins at the junction
of the stacked header SRAMs may want a gap between the two macros. Not
run: sign-off, the equivalence of the routed netlist, antenna checks,
metal fill beyond filler cells, and the routed IR analysis.

6 On the routed tile's views
============================

With the tile's views written from the routed tile, its clock pin is a
light tree input, and the tree as tuned brings the tiles' pins 170 to
183 ps ahead of the top's registers at the slow corner and 116 to 129 ps
at the fast one. The stage stops on its own check:

.. code-block:: text

   u_tile_0/clk, to both means          812.6    +9.2  -170.1
   u_tile_7/clk, to both means          799.7    -3.6  -183.0
   Error: cts.tcl, 470 cts: over 30.0 ps from the registers' mean

The check compares the tile's pin with the top registers' mean, while the
tile's registers are clocked later by the tile's own insertion delay
(286 ps slow, 175 ps fast), so the tiles' registers actually come 106 and
49 ps late. The check and the delay in front of the top's sinks are to be
set again from these views; until then the landing runs the top to
placement only.

Letting west-region signals use M8 broke the layer plan, which keeps M8
and M9 for power and signals up to M7 (the floorplan check's routing-layer
rule). The top's routing is back on M2 to M7, and the west-region early
route overflows again where M6 is the only horizontal layer over the SRAM
columns; that shortage is open.

The check now compares the tiles' registers, at the pin arrival plus the
tile's own insertion delay, with the top registers' mean, and a common
delay of five stages in front of the top's sinks, sized from the measured
offsets, balances them:

====================================  ========  ========
Offset from the registers' mean (ps)  Slow      Fast
====================================  ========  ========
tile 0, before the delay              +87       +43
tile 7, before the delay              +80       +36
tile 0, after                         -2.7      -7.2
tile 7, after                         -10.0     -13.8
====================================  ========  ========

After repair the tree stage misses setup by 208 ps at the slow corner
(129 ps on the top's own paths, the rest on ports into tile 0) and hold
by 25 ps at the fast one, with 7,153 hold buffers. The route stage stops
at its own gate on 4 overflowed global-route edges in the west region.
The through-bus path from the ports into tile 0 needs about 186 ps of
buffered wire across the west region and about 340 ps in the tile,
against the 369 ps that the specification's budget at the block ends
leaves; that budget between tile and top is open.
