.. ==========================================================================
.. top_grid_fourth.rst           Top power grid, fourth pass
.. ==========================================================================

=============================
Top power grid, fourth pass
=============================

1 Starting point
================

The layout of run top-39 passed routing and DRC and read VDD 5.81%,
VDD_ME 25.09% and VSS 6.47% of static drop against 1.9% (run
signoff-top-13). Sign-off counts each tile with the 30.3 mW of its own
run on every supply net it has, where the tile draws 16.8 mW from VDD and
13.5 mW from VDD_ME; the own check ``ir_split_ring_top``, which gives
each net its share, read 12.98%, 11.78% and 12.61% (record "Top power
grid and clock balance, third pass", sections 3 and 4). This record
follows the top's grid through runs top-43 to top-47. The grid of run
top-46 is the one in the flow, and layout top-54 carries it with the
ECO stage (record "Top ECO stage: hold buffers off setup paths"). The tile is the
layout of run tile-32 throughout, and the top's synthesized netlist that of
top-39.

Each cause below was found in the drop analysis of the sign-off runs
(their ``ir/NET.voltage.csv`` and ``ir/NET.current.csv``) and in the same
analysis repeated with one layer's resistance set near zero at a time,
which tells how much of a point's drop each layer carries.

2 Causes
========

VDD_ME straps over the north engine bands. The floorplan plans six
VDD_ME M8 straps over the tile row, two over the south engine band and
four over the north one, and the grid of run top-39 held the two south
ones only. The grid builder keeps each strap's spacing clear of its
neighbour's spacing, so that two straps of different nets stand the sum
of their spacings apart (2.0 um between two straps of 1.0 um and more),
and it leaves a strap out without a word where it would stand closer to
one drawn before it. The north straps were 1.26 to 1.64 um wide with
1.005 um to their neighbours. The north bands' current therefore crossed
to the south band inside the tiles and ran along the two south straps to
bumps up to 150 um away: with M8 at no resistance, VDD_ME fell from
176 mV to 21 mV. The M9 VDD_ME strap under tile 0's north bump had vias
onto M8 only at 0.3, 10.6, 21.4 and 90.5 um.

VDD_ME bumps. Each bump row has a free place every 80 um, and the row
account of run top-39 left tile 4 with its nearest VDD_ME bump 82 um from
the middle of its VDD_ME straps in the south row, and tile 2 with one
100 um away in the north row. Sign-off draws a tile's current from the
middle of each of its pin shapes.

SRAM stacks and channels. The SRAMs' M4 pins reached M8 along one
0.12 um M5 strap and stacks with one V6 cut (the header SRAMs 40.7 mV on
VDD, 45.3 mV on VSS). With the stacks mended, VSS was worst at clock
buffers in the SRAM channel at x = 79 um (20.5 mV, run signoff-top-14),
where M5, the stacks, M8 and M9 each carried a quarter of it.

The tiles' VDD edge columns. A tile's VDD pins include short straps in
columns 13.2 and 5.2 um wide at its west and east edges. The M7 groups
crossed the west column with one VDD strap and the east one only at its
edge (a via of three cuts on 0.19 um of overlap), and the columns' rows in
the south engine band lie under M8 straps of other nets, so their current
climbed up to 22 um of one M7 strap. The own check spreads a tile's
current over its pin metal and read 29.5 mV on VDD at tile 1 of run
top-45; with M7 at no resistance, 11.8 mV.

3 Changes
=========

- Bump map: in each row, the free place nearest the middle of each
  tile's VDD_ME straps is a VDD_ME bump (at most 40 um away); the others
  are VDD. 16 VDD_ME, 21 VDD and 37 VSS bumps. The floorplan stops if a
  tile lacks, in a row, a bump of a supply within 80 um of the middle of
  its straps of that supply.
- M8 straps sized to the grid builder's rule (0.996 um among the close
  pairs over the north band, 1.8 um elsewhere), and the grid stage fails
  if a planned M8 strap is not drawn.
- M5 pairs of VDD and VSS, 0.312 um wide, every 2.7 um over the logic and
  the SRAMs, with stacks of four by four cuts at each layer change from
  M5 to M8 at an 80 nm cut pitch (V5 to V7 at 48 nm spacing, against the
  deck's 33, 45 and 45 nm). The strips' pairs are 0.216 um wide.
- Further VDD M7 straps over each tile's edge columns, in the gaps
  between the group straps (five at the west edge, three at the east).

Later trials, not in the flow, are given in section 4.

4 Results
=========

The table gives sign-off's drop, the own check's (each tile at its
net's share, with the top's power of the sign-off run of the same
layout; runs ir-split-2 to ir-split-5) and the global route's
overflowed edges. The detailed router left no violation on any run.

=======  =====================  =====================  ========  ============================
Run      Sign-off VDD, VDD_ME,  Own check VDD,         Overflow  Sign-off run
         VSS (%)                VDD_ME, VSS (%)
=======  =====================  =====================  ========  ============================
top-39   5.81, 25.09, 6.47      12.98, 11.78, 12.61    48        signoff-top-13
top-45   5.20, 4.26, 2.93       4.22, 2.14, 3.37       28        signoff-top-14
top-46   3.18, 4.26, 1.59       2.81, 2.14, 2.14       90        signoff-top-15
top-47   3.17, 4.28, 1.59       2.30, 2.14, 2.14       90        signoff-top-16
top-54   not taken              2.81, 2.14, 2.14       92        signoff-top-24
=======  =====================  =====================  ========  ============================

Run top-43 had the bump map and a macro grid of M5 straps over each SRAM,
top-44 the M8 straps too, and top-45 the core stacks; top-46 replaced
the SRAMs' macro grid by the core's M5 pairs and added the tiles' edge
straps. Top-47 was a trial beyond it, with each group's VDD_ME M9 strap
over the west region, which draws no VDD_ME current but the strips',
joined to the VDD M8 straps as a second VDD strap; it gained 0.5 points
of the own check on VDD and nothing at sign-off, and is not in the flow.
Further trials ran after this record was written and are not in it.
Run top-54 has top-46's grid under the routes and ECO stage of the
landed flow; sign-off's IR run on it found the tile's own run made on
another stream of the same GDS and counted the tiles at 0 mW, so only
the own check is taken there. The macro grid of top-45 cut
the core grid around each SRAM, which left the rows between the SRAMs
and the north strip with no VSS strap: with 0.216 um core pairs, the
shared VSS rail above the payload SRAMs read 28 mV in a trial.

.. code-block:: text

   signoff-top-13  fail drop/VDD: 5.8143 %, 40.7 mV at u_spill_agent.u_sram_hdr_2.u_macro
                   fail drop/VDD_ME: 25.089 %, 176 mV at u_tile_4 (937.008, 41.449)
                   fail drop/VSS: 6.4696 %, 45.3 mV at u_spill_agent.u_sram_hdr_2.u_macro
   signoff-top-14  fail drop/VSS: 2.9287 %, 20.5 mV at clkbuf_leaf_13_clk_register_tap_out (78.948, 60.48)
   signoff-top-16  OPEN  ir  1 of 3 items passed, 1690 s
                   fail drop/VDD: 3.1743 % (at most 1.9), 22.2 mV at u_tile_4 (934.61, 40.317) [open: tool: ...]
                   fail drop/VDD_ME: 4.2757 % (at most 1.9), 29.9 mV at u_tile_2 (634.608, 41.449) [open: tool: ...]
                   note: static, with ideal supplies: VDD at the 256 points of power.sources;
                         VDD_ME at the 144 points of power.sources; VSS at the 672 points of power.sources
                   PASS  routing  6 of 6 items passed, 1766 s
   ir-split-5      VDD 2.30% u_spill_agent.u_sram_hdr_0.u_macro, VDD_ME 2.14% u_tile_0,
                   VSS 2.14% u_spill_agent.u_sram_hdr_2.u_macro; worst tile pins VDD 15.6 mV (u_tile_6),
                   VSS 6.2 mV

5 What failed or went unchecked
===============================

Sign-off still reads VDD and VDD_ME over 1.9%, at the tiles, whose
whole 30.3 mW it counts on each of them; both rows stay in
``signoff/pending`` with reasons that start 'tool:'. VSS passes. The own
check, which counts the tiles' shares, misses on all three nets by
0.2 to 0.4 points: VDD at header SRAM 0 and the tiles, VDD_ME at tile 0,
which has no neighbour to share bumps with in the west, and VSS at
header SRAM 2. In the own check the SRAMs draw their current along the
whole of each M4 pin, where sign-off draws it at the pins' middles (8 to
10 mV there on top-47). The rest of the drop lies in M8 and M9 between
the bumps, 40 um apart, and the loads: the west region's seven VDD and
seven VSS bumps feed its 48 mW (69 mA each way, 31 mW of it in the
SRAMs), and six of its M8 rows are VDD_ME straps that go on to the tile
row.

A trial that cut those six rows at the west region's edge and gave
their west parts to VDD or VSS, with copies of
the neighbouring straps' stacks, stopped detailed routing at 912
violations: the copied stacks' M6 landings were not single rectangles
(RECTONLY on M6). A second M9 stripe with an offset and a strap count
of its own drew nothing over the west region, since the grid builder
takes the offset modulo the pitch; the west region's M9 is therefore
changed after the grid is built.

Global routing overflowed on 90 edges on top-46 and top-47, against 48
on top-39 (M2 31, M4 48, M7 12; all with free tracks), and the detailed
router left none. The flow's routed timing read setup -29.3 ps and hold
-13.9 ps against -23.9 and -12.3 ps on top-39; sign-off's slack, LVS and
the flat timing were not run on top-45 to top-47; on top-54 sign-off
passes setup, hold, LVS, routing and the electrical checks (run
signoff-top-24). DRC fails on top-54 (run signoff-top-25) with M7.W.3
markers at the strips' stacks: three cut columns on the strips' 0.216 um
M5 pairs leave M7 landings 0.192 um wide. Run signoff-top-16 found the
same on the trial top-47 (582 markers), and the trial top-48, with two
cut columns at most in the strips' stacks, passed DRC (run
signoff-top-17); that change is not yet in the flow.
