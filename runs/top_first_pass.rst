.. ==========================================================================
.. top_first_pass.rst            Top through scan, tree, routing and GDS
.. ==========================================================================

=======================================
First pass of the top to GDS
=======================================

The top was taken from synthesis through scan insertion, placement, its
clock trees, repair, routing, fill and GDS on the views of the routed and
ECO'd tile (runs top-11 to top-17, ``make top top-final``). Figures are
from the flow's own reports at the slow corner for setup and the fast
corner for hold.

1 Scan and placement
====================

The top's 12,376 flops are swapped for scan flops after the floorplan and
stitched into chains 4 and 5 (6,188 flops each) after global placement.
The first placement with scan missed setup by 571 ps. The worst paths ran
from two constant flops of the ring master and the spill agent to tile
0's ``w_ce_field_in`` pins through 25 buffers:

.. code-block:: text

   u_spill_agent.ce_field[4]$_DFF_P_ 1412532 8640     (placed at the east end)
   -565.7 u_tile_0/w_ce_field_in[140]

Global placement spreads cells over the strips and the tiles, which it
takes for free area, and legalization then moves the loosely tied ones
to the nearest free rows, in this case hundreds of microns away. Three
changes followed: a tie cell for each load in place of one tie with 397
loads across the die, hard blockages over the strips and channels during
global placement, and a pass that moves any cell left between the west
and east regions, and meeting no pin there, back to the west region's
east edge. Placed setup went from -571.2 ps (TNS -69,358 ps) to -27.3 ps
(TNS -105 ps), with 932 cells moved back.

2 Hold on the shift paths
=========================

With scan enable left free in the flow, hold repair after the tree
stopped at its buffer limit with 11,033 buffers and 8,196 failing ends,
mostly ``SI`` pins whose neighbour in the chain hangs on another clock
leaf. The chains are now stitched again leaf by leaf after the tree (as in
the tile): 1,198 links between leaves remain, and hold repair took 4,525
buffers on the same placement (6,330 in run top-14, with the wider west
region).

3 Routing
=========

The route stage stopped the router at 1,149 violations (run top-13),
almost all on M6 over the double payload column (x 42.6 to 76.1 um):

.. code-block:: text

   [WARNING DRT-9910] 1149 violations are left after 7 rounds; this call does not close the route.
   [INFO DRT-9984] Why: the count falls too slowly to reach 0 (1537 to 1616 in 16 passes).
   Cure: fewer wires over blocks (most over u_spill_agent.u_sram_pay_1.u_macro) ...

Over the upright SRAM columns M6 is the only horizontal signal layer, with
some 1,250 free tracks over the 84 um macros. Counting the nets whose pins
lie on both sides of the double column, traced back through buffers to
their source, gave the demand below.

==============================================  ==========  ==========
Nets across x = 42 to 76 um                     top-13      top-14
==============================================  ==========  ==========
through bus from the west ports                 576         576
SRAM write data (``u_west_end.cap_flit``)       139         129
lane registers of the west end                  127         24
logic gates, not traced further                 515         259
payload SRAM outputs                            0           62
AXI ports and registers, ring registers         30          132
others                                          107         38
total                                           1,494       1,220
==============================================  ==========  ==========

The floorplan had sized the west region from the synthesized area before
the scan swap, which adds 902 um2. Sized with the scan flops, at the same
50% density, the region widens from 221.6 to 247.1 um, more of the logic
stands east of the SRAMs, and fewer nets cross.

=============================================  ==========  ==========
Figure                                         top-13      top-14
=============================================  ==========  ==========
west region width (um)                         221.6       247.1
placed setup, slow (ps)                        -39.1       -36.8
global route overflow, tree stage (edges)      263         194
router violations                              1,149       791
routed setup, slow: worst, own paths (ps)      -199.8,     -171.5,
                                               -162.4      -149.1
routed setup, fast (ps)                        -21.1       -10.1
routed hold, fast (ps)                         -10.8       -4.5
wiring faults                                  31          47
hold buffers                                   4,525       6,330
SLVT share of the top's own cells              25.9%       21.5%
=============================================  ==========  ==========

The routed figures rest on parasitics estimated from the global routes:
extraction refuses a layout with shorts (``RCX-0577``, 536 faults in
top-13), so the route stage writes its results without a SPEF. Run top-14
also gives spare setup slack back to leakage after hold repair, which
took the SLVT share of the top's own cells under the specification's
25%.

4 Payload read select
=====================

The spill agent selected the read word of the four payload SRAMs in one
4:1 select, so that both macros' outputs of each pair left their channel
and crossed the neighbouring column. The RTL now selects within each
pair first (``pair_select``, which synthesis optimizes apart, 128 AO32
cells a pair) and then between the pairs. This was the last RTL change
before the freeze.

=============================================  ==========  ==========
Figure                                         top-14      top-15
=============================================  ==========  ==========
placed setup, slow (ps)                        -36.8       -47.1
global route overflow, route stage (edges)     194         71
router violations                              791         7
wiring faults                                  47          0
parasitics                                     estimated   extracted
routed setup, slow: worst, own paths (ps)      -171.5,     -178.7,
                                               -149.1      -169.6
routed setup, fast (ps)                        -10.1       -30.3
routed hold, slow and fast (ps)                +17.0,      +1.2,
                                               -4.5        -19.7
hold buffers                                   6,330       5,343
SLVT share of the top's own cells              21.5%       21.8%
=============================================  ==========  ==========

The seven violations left (three metal spacing, two end of line, one
corner spacing and one short) lie where the router found no way through
fixed shapes:

.. code-block:: text

   [WARNING DRT-9910] 7 violations are left after 8 rounds; this layout does not close.
   [INFO DRT-9984] Why: new starts and the exact solver did not open the last knots.

On the views of the tile with its new grid and port buffers (run
tile-12), the top's run top-16 gives placed setup -53.7 ps, routed setup
-169.6 ps at the slow corner (-126.8 ps on its own paths) and +24.7 ps at
the fast one, hold -12.9 ps at the fast corner, 5 router violations, 1
wiring fault and 64 overflowed global-route edges, with 5,032 hold
buffers and 17.6% of the top's own cells in SLVT. The first full sign-off
run of the top (record "Sign-off runs of both levels") found the wires
from the two scan-output gates to the east edge unbuffered: the flow had
held the gates closed by case analysis, and repair took the wires for
constant. The flow now cuts those paths by a false path in its own
session. Run top-17, with 22 and 26 buffers on those wires, gives placed
setup -61.6 ps, routed setup -165.3 ps at the slow corner (-125.5 ps on
its own paths), hold -15.4 ps at the fast corner, 5 router violations and
58 overflowed global-route edges.

5 Open
======

The routed top (top-17) misses setup by 165.3 ps at the slow corner, on
the SRAM address paths of the spill agent (-125.5 ps) and on the through
bus and the ports into tile 0, and hold by 15.4 ps at the fast corner at
tile pins. The through bus has about 186 ps of buffered wire across the west
region on top of the tile's input path, against the 369 ps that the
budget at the block ends leaves, and the port budgets count from a
reference register some 1.1 ns down the clock tree, where 5% OCV alone
takes about 110 ps. Five router violations and 58 overflowed
global-route edges remain. The AXI wires from the west edge still cross
the SRAM columns on M6.
