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
follows the top's grid through runs top-43 to top-48; the grid of top-48
is the one in the flow since the merge of this pass's last two changes.
Layout top-54 carries top-46's grid under the ECO stage (record "Top ECO
stage: hold buffers off setup paths"). The tile is the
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
176 mV to 21 mV. On run top-43, before the straps were restored, the M9
VDD_ME strap under tile 0's north bump had vias onto M8 only at 0.3,
10.6, 21.4 and 90.5 um.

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
top-45; in a trial with the core pairs of top-46 it read 29.4 mV there,
and 11.8 mV at the worst tile with M7 at no resistance.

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
- Over the west region, which draws no VDD_ME current but the strips'
  fill, each group's VDD_ME M9 strap is a second VDD strap, joined to the
  VDD M8 straps it crosses; its feed points are written with it.

4 Results
=========

The table gives sign-off's drop, the own check's (each tile at its
net's share, with the top's power of the sign-off run of the same
layout; runs ir-split-2 to ir-split-6) and the global route's
overflowed edges. The detailed router left no violation on any of these
runs.

=======  =====================  =====================  ========  ============================
Run      Sign-off VDD, VDD_ME,  Own check VDD,         Overflow  Sign-off run
         VSS (%)                VDD_ME, VSS (%)
=======  =====================  =====================  ========  ============================
top-39   5.81, 25.09, 6.47      12.98, 11.78, 12.61    48        signoff-top-13
top-45   5.20, 4.26, 2.93       4.22, 2.14, 3.37       28        signoff-top-14
top-46   3.18, 4.26, 1.59       2.81, 2.14, 2.14       90        signoff-top-15
top-47   3.17, 4.28, 1.59       2.30, 2.14, 2.14       90        signoff-top-16
top-48   3.17, 4.28, 1.59       2.30, 2.14, 2.14       121       signoff-top-17
top-54   not taken              2.81, 2.14, 2.14       92        signoff-top-24
=======  =====================  =====================  ========  ============================

Run top-43 had the bump map and a macro grid of M5 straps over each SRAM,
top-44 the M8 straps too, and top-45 the core stacks; top-46 replaced
the SRAMs' macro grid by the core's M5 pairs and added the tiles' edge
straps, top-47 the west region's M9, and top-48 two columns of cuts at
most in the strips' stacks (section 5). Run top-54 has top-46's grid
under the ECO stage; sign-off's IR run on it (signoff-top-24) counted
the tiles at 0 mW, since the tile's own run had been made on another
stream of the same GDS, so only the own check is taken there. The macro
grid of top-45 cut
the core grid around each SRAM, which left the rows between the SRAMs
and the north strip with no VSS strap: with 0.216 um core pairs, the
shared VSS rail above the payload SRAMs read 28 mV in a trial.

.. code-block:: text

   signoff-top-13  fail drop/VDD: 5.8143 %, 40.7 mV at u_spill_agent.u_sram_hdr_2.u_macro
                   fail drop/VDD_ME: 25.089 %, 176 mV at u_tile_4 (937.008, 41.449)
                   fail drop/VSS: 6.4696 %, 45.3 mV at u_spill_agent.u_sram_hdr_2.u_macro
   signoff-top-14  fail drop/VSS: 2.9287 %, 20.5 mV at clkbuf_leaf_13_clk_register_tap_out (78.948, 60.48)
   signoff-top-16  FAIL  drc  3 of 4 items passed, 3919 s
                   fail rule/M7.W.3: 582 of 'M7 horizontal width may not be an even integer multiple
                   of its minimum width' at (124.82, 1.44) in ring_top, (124.82, 1.15) in ring_top, ...
   signoff-top-17  OPEN  ir  1 of 3 items passed, 1624 s
                   fail drop/VDD: 3.1743 % (at most 1.9), 22.2 mV at u_tile_4 (934.61, 40.317) [open: tool: ...]
                   fail drop/VDD_ME: 4.2763 % (at most 1.9), 29.9 mV at u_tile_2 (634.608, 41.449) [open: tool: ...]
                   note: static, with ideal supplies: VDD at the 256 points of power.sources;
                         VDD_ME at the 144 points of power.sources; VSS at the 672 points of power.sources
                   VSS.log: Worstcase IR drop: 1.12e-02 V, Percentage drop : 1.59 %
                   PASS  routing  6 of 6 items passed, 1673 s
                   PASS  drc  3 of 3 items passed, 3660 s
                   note: the deck ran on 294 of the die's 1470 windows; --seed draws others
                   note: 488583 markers lie in 16 rules that stock blocks break too, and are not judged
   ir-split-6      VDD 2.30% u_spill_agent.u_sram_hdr_0.u_macro, VDD_ME 2.14% u_tile_0,
                   VSS 2.14% u_spill_agent.u_sram_hdr_2.u_macro; worst tile pins VDD 15.7 mV (u_tile_6),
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
10 mV there on top-48). The rest of the drop lies in M8 and M9 between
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

Global routing overflowed on 90 edges on top-46 and top-47 and on 121 on
top-48, against 48 on top-39 (top-48: M2 36, M3 23, M4 50, M5 3, M7 11;
all with free tracks), and the detailed router left none. The overflow
was not worked down, and its cause was not traced. The flow's routed timing on top-48 read
setup -23.1 ps at the slow corner and hold -13.8 ps at the fast one and
-2.8 ps at the slow one (23 ends), against -23.9 and -12.3 ps on top-39
and +0.9 ps of slow-corner hold on top-46 and top-47; sign-off's slack,
LVS, the electrical checks and the flat timing were not run on the new
layouts.

DRC of run signoff-top-16 on top-47 failed on one rule, M7.W.3 (an M7
width may not be an even multiple of the minimum width): 582 markers,
all 0.192 um wide and all in the strips, whose 0.216 um M5 pairs had
stacks of three columns of cuts, and so M7 landings six times the
minimum width. Since top-48 the strips' stacks take two columns at most
(0.112 um). DRC of run signoff-top-17 on top-48 passes: no marker in a
judged rule. The deck ran on 294 of the die's 1,470 windows, which
sign-off draws; the others were not checked. The markers in the rules
that stock blocks break too rose from 179,867 on top-39 to 488,583,
nearly all of them the via rules V2.M3.AUX.2, V4.M5.AUX.2, V5.M6.AUX.2
and V7.M8.AUX.2 at the new straps and stacks.
