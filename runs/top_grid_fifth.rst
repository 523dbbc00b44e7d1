.. ==========================================================================
.. top_grid_fifth.rst            Top power grid, fifth pass (trial)
.. ==========================================================================

====================================
Top power grid, fifth pass (trial)
====================================

1 Starting point
================

Release 1.0 carries the grid of the fourth pass (record "Top power grid,
fourth pass") in layout top-55. On the release build the own IR check,
which gives each tile its own run's power of each net, read VDD 2.30% at
header SRAM 0 (the tiles 2.23%), VDD_ME 2.14% at tile 0 and VSS 2.14% at
header SRAM 2 against 1.9% (run own-release-2, with the power of run
signoff-top-30). This record follows a fifth pass through runs top-56 to
top-62 and their sign-off runs signoff-top-31 and signoff-top-32. The pass is in the flow as an
option, ``make TOP_GRID_PASS=5``; the default stays the fourth pass, so
that the layout of the release is the one that the flow builds (run
top-61 rebuilt top-55 exactly with the option in place, section 6).

2 Where the drop lies
=====================

The own check was run on top-55's routed database with one layer's
sheet resistance scaled to 1% at a time (a scratch copy of the check's
solver script, outside the repository):

=================  =======  =======  =======
Layer at 1%        VDD      VDD_ME   VSS
=================  =======  =======  =======
none               2.30%    2.14%    2.14%
M7                 2.29%    1.62%    2.12%
M8                 1.37%    0.39%    1.14%
M9                 1.53%    1.45%    1.46%
M8 and M9          1.25%    0.27%    1.07%
=================  =======  =======  =======

M8 carries most of the drop on every net, M9 the next share. The planned
M8 straps cover 30% of the die's height (20 straps, 27.8 um of 92.34 um),
while the deck allows 2.0 um of width and asks 1.0 um between any two
long M8 wires (rules M9.W.5 and M9.S.8 and their M8 twins), and the grid
builder keeps the sum of both straps' spacings between straps of other
nets (1.0 um a side for a strap of 1.0 um or wider, 0.5 um from 0.5 um,
0.04 um below). M9 runs at 1.8 um with 1.4 um between straps, where
1.0 um is enough.

3 Changes of the fifth pass
===========================

- M9: 1.96 um straps at 1.24 um, the same 12.8 um group pitch, so every
  strap keeps its centre and every bump its feed points' lines; the
  feed-point file changes, since more of each pad's straps lie under it.
- M8 fill straps: in each gap between the planned straps over the tile
  row, the widest strap that the grid builder's rule and the deck's
  1.0 um allow on both sides (0.496 to 0.996 um; nine fills). They go to
  VDD and VDD_ME, widest first, each to the rail with the least M8 width
  over the tile row for the tile's power on it (16.8 and 13.5 mW, run
  signoff-tile-12): six to VDD, three to VDD_ME. VSS takes none, since
  half the bumps are VSS. The grid check of the tile supplies accepts
  them over the tiles by their place and width.
- The fills start at the west region's edge, where their stacks down to
  M5 would close M6 and M7 tracks of the through bus and the SRAM
  interfaces (runs top-56 and top-57 below).
- West region: the part of each VDD_ME M8 strap over it goes to the rail,
  VDD or VSS, unlike the strap below it there, with the supply pin at its
  west end; a second pass of the grid builder over the shapes as they
  stand joins those parts to the M9 straps of their net and, by stacks of
  two rows of cuts, to the M5 pairs. Two rows close half the M6 tracks of
  the core's four-row stacks.

4 Runs
======

The estimates of the first trials edited top-55's routed database in a
scratch session (M9 widened, straps added and parts moved to other nets,
vias by the grid builder's pass over existing shapes) and ran the own IR
check on it with the power of run signoff-top-30. The flow runs are the
whole top flow from the floorplan on, with the tile of run tile-32. The
own IR check of a flow run used the same power table, with each
instance that the release build lacks at the median power of its cell
there (about 180,000 of 1.24 million, nearly all fill, taps and hold
buffers), so its figures are estimates.

.. list-table::
   :header-rows: 1
   :widths: 10 40 30 20

   * - Run
     - Grid
     - Flow's view after the ECO stage (setup at SS; hold at SS, FF; ps)
     - Own IR check (VDD, VDD_ME, VSS; %)
   * - top-55
     - fourth pass (release)
     - -17.1; -3.1, +0.8
     - 2.30, 2.14, 2.14
   * - top-56
     - M9 wider, 12 fills over the whole width (strips too), west parts
       with four-row stacks
     - -57.9 (through bus into tile 0); -0.1, -0.3
     - not taken
   * - top-57
     - as top-56, fills from the west region's edge on
     - -31.6 (through bus, engine inputs); -16.6, -5.5
     - not taken
   * - top-58
     - fills over the tile row only (nine), by each rail's power
     - -38.4 (engine outputs); +23.6, +4.8
     - not taken
   * - top-59
     - fills as top-58; west parts each unlike the strap below them (before:
       to the rail with less M8 width there), joined to M9 alone
     - -31.0; +13.5, -6.4
     - 2.06, 1.73, 1.91
   * - top-60
     - as top-59, west parts joined to the M5 pairs too, by two-row stacks
     - -29.0; +6.3, -8.0
     - 1.71, 1.73, 1.38

The scratch estimates on top-55 agreed: with the nine fills, M9 widened
and the west parts alternating, VDD 1.76% (tile 6), VDD_ME 1.75% (tile 0)
and VSS 1.38% (header SRAM 0); giving each west part to the rail with
less M8 width there instead read VDD 2.21% at header SRAM 0. The router
left no violation on any flow run; global routing overflowed on 100
edges on top-60, against 123 on top-55.

The flow's view of port paths counts from one reference register's clock
pin (``signoff/pending``, row ``routed_slack_ring_top``), whose latency
moves with each layout, so its port figures are not comparable between
runs. Sign-off judged top-60 (run signoff-top-31, ``--only
slack,electrical,routing``):

.. code-block:: text

   signoff-top-31  PASS  electrical   19 of 19 items passed, 1259 s
                   FAIL  slack        48 of 54 items passed, 1261 s
                   fail hold/func/FF: -0.006785 ns (at least 0), rst_n to rst$_DFF_P_/D;
                        1 of 41393 endpoints miss, by 0.006785 ns in all
                   fail hold/me_off/FF: -0.007937 ns (at least 0), rst_n to rst$_DFF_P_/D;
                        1 of 38743 endpoints miss
                   (the same end fails hold at TT in every mode, -1.6 to -2.9 ps)
                   PASS  routing      6 of 6 items passed, 1670 s
                   figures: setup_slack_ns=0.003342 hold_slack_ns=-0.007937

Setup passes in every mode and corner, +3.3 ps at the slow corner in
``func`` against +0.5 ps on top-55. Hold misses at one end, the reset
input's path into its entry register, by 6.8 ps in ``func`` and 7.9 ps in
``me_off`` at the fast corner. The route stage repairs hold with both
corners in one session and did not see it; the ECO stage removes hold
buffers and adds none, and read it at -8.0 ps.

Hold repair in the ECO stage was tried three ways. The timer's own
repair (``repair_timing -hold``) in the fast-corner session that takes the
hold buffers off, before the changed nets are routed again, added 682
buffers with the route stage's 5 ps margin and 586 with none, on
parasitics that no longer fitted the nets (setup -103.3 and -86.9 ps at
SS in the flow's view). The same repair in a new last fast-corner session
on the extracted ECO database found the three ends that miss there
(``rst$_DFF_P_/D`` and two engine outputs) and still added 586 buffers and
resized 476 cells (-86.9 ps). The step kept is the third: in that last
session, each register end that misses hold gets a BUFx2 in front of its
pin, one at a time until it meets hold (four at most, else the stage
stops), port ends being left to sign-off since the flow counts their
budgets from one register's clock pin. On top-60's routes (run top-62) it
put one buffer in front of ``rst$_DFF_P_/D`` (hold -8.0 to +4.2 ps in the
flow), routed it with no violation and extracted the layout again. The
stage was seen to stop when allowed no buffer (the end still at
-8.0 ps), and with the default grid it adds none, so run top-61, made with
it, gave top-55's final DEF again. Sign-off on top-62 (run signoff-top-32,
``--only slack,electrical,routing``):

.. code-block:: text

   signoff-top-32  PASS  electrical   19 of 19 items passed, 1122 s
                   PASS  slack        54 of 54 items passed, 1123 s

Setup +3.3 ps (``func``, SS) and hold +4.7 ps (``me_off``, FF) in every
mode and corner, against +0.5 and +0.6 ps on top-55.

5 What failed or went unchecked
===============================

- The fifth pass is not the default: release 1.0 is top-55, and the
  whole top sign-off was not run on top-62. DRC, LVS, power and IR at
  sign-off on top-62 are in section 7; DRC passes on the 294 windows that
  sign-off drew, so the other windows, with more of the new fills and
  two-row stacks, were not checked.
- The own IR figures of the flow runs rest on a power table filled by
  cell medians for the instances that differ from the release build.
- The sign-off IR check still counts each tile's whole 30.3 mW on VDD
  and VDD_ME (the ``tool:`` rows); it was not run on the trial.

6 The option in the flow
========================

``TOP_GRID_PASS`` (default 4) is passed to ``flow/top/floorplan.py`` as
``--grid-pass`` and counts in the floorplan stage's stamp. With 4 the
floorplan gives the fourth pass's M9 and no fill or west part, and the
grid stage's new steps have nothing to do. Run top-61, the whole top flow
with the default on the release build's tile, gave top-55's final DEF
again: the same file, once before the ECO stage's hold step and once
with it. With 5 the floorplan stage stops until its
feed-point file is copied over ``signoff/ring_top.power.toml``, as for
any change of the bump map, so a sign-off run on the trial needs that
copy.

7 Sign-off checks and the own IR check on top-62
================================================

Run signoff-top-33 took LVS, power, IR and DRC on top-62 (``--only``,
with the fifth pass's feed points copied over
``signoff/ring_top.power.toml`` in the trial's checkout and the tile's
run signoff-tile-12 beside it). The own IR check then ran with that run's
power of top-62 itself (run ir-split-9), so its figures need no filled
table:

.. code-block:: text

   signoff-top-33  PASS  power        3 of 3 items passed, 598 s
                   PASS  lvs          7 of 7 items passed, 854 s
                   OPEN  ir           1 of 3 items passed, 1272 s
                   fail drop/VDD: 2.1796 % (at most 1.9), 15.3 mV at u_tile_4 [open: tool: ...]
                   fail drop/VDD_ME: 3.7349 % (at most 1.9), 26.1 mV at u_tile_2 [open: tool: ...]
                   (VSS 1.56%)
                   PASS  drc          3 of 3 items passed, 4538 s
                   note: the deck ran on 294 of the die's 1470 windows; --seed draws others
                   note: 503774 markers lie in 15 rules that stock blocks break too, and are not judged
   ir-split-9      VDD 1.71% at u_tile_6, VDD_ME 1.73% at u_tile_0, VSS 1.37% at header SRAM 0,
                   against 1.9%: passes

