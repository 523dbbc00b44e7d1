.. ==========================================================================
.. top_grid_balance.rst          Top grid and clock balance, third pass
.. ==========================================================================

============================================
Top power grid and clock balance, third pass
============================================

1 Starting point
================

Run top-35 passed sign-off's timing, LVS and electrical checks (run
signoff-top-5). Its static IR drop, measured again by the sign-off
command of version 1.6d (run signoff-top-6), read VDD 15.68%, VDD_ME
72.76% and VSS 7.10% against 1.9%. That version counts each tile with
the 30.3 mW of its own sign-off run, which the earlier runs had left
out. Flat timing showed the tiles' registers 26 to 31 ps before the
top's, against a window of 30 ps, and missed hold by 4.0 to 11.7 ps at
the tiles' south NN write inputs. This record follows the clock balance,
the grid and the flat timing through runs top-36 to top-42. The tile is
the layout of run tile-32 throughout; only its views were written again.

2 Clock balance
===============

The top's tree stage balanced on the tile's insertion delay of its final
report, 327.1 ps at the slow corner and 200.1 ps at the fast one. That
report is read with the tile's constraints, whose BUFx4 driving cell on
``clk`` adds some 18 ps, while the timing views are written with a sharp
input edge and the top drives the pin from a BUFx24. The view sessions
now write the insertion themselves, 308.6 ps and 192.9 ps, and the top
balances on it (run top-36, one common delay stage fewer).

Balanced so, tile 0's status chain into the event counters missed setup
by 11.6 ps at the slow corner on 5 ends (run signoff-top-8, on top-37).
That path had kept 3.4 ps in run signoff-top-5, where the old figure
had left the tiles one stage early. The lead of one stage is now a
setting of the tree stage (``TOP_TILE_LEAD``), written in the design
specification, section 6.3.

.. code-block:: text

   signoff-top-8  fail setup/func/SS: -0.01156 ns, u_tile_0/w_sts_out[5] to
                  u_event_counters.err_self[29]$_DFF_P_/D; 5 of 41366 endpoints miss

The table gives the tiles' registers against the mean of the top's
registers in the routed top, by the flow's extraction (ps).

=======  ==============  ==============  ===================================
Run      Slow corner     Fast corner     Balance
=======  ==============  ==============  ===================================
top-35   -1.3 to +3.7    -1.5 to +1.8    on 327.1 / 200.1 ps, 6 stages
top-36   -2.5 to +2.5    +1.9 to +5.6    on 308.6 / 192.9 ps, 5 stages
top-38   -21.0 to -15.5  -9.0 to -5.2    on 308.6 / 192.9 ps, 5 + 1 stages
=======  ==============  ==============  ===================================

3 Top power grid
================

The current files of run signoff-top-6 showed where the drop came from:

- each bump fed its straps at one point in the middle of its pad, so a
  VDD bump's whole current, up to 24.5 mA, ran 6 um along one 1.6 um M9
  strap to the nearest VDD M8 strap;
- the M8 straps were 1.2 um wide;
- sign-off draws a block's current from the middle of each of its pin
  shapes, and the nearest M7 strap stood 3.7 to 5.3 um away, so up to
  6.5 mA ran along the tile's 0.288 um M6 pin;
- the bump map gave tiles 1 to 3 their VDD_ME bumps in the north row
  only, so their south engine band was fed through 45 um of M9.

The grid now has M8 straps as wide as their neighbours allow (1.26 to
1.8 um), M9 straps of 1.8 um at 1.4 um spacing, M7 groups over each tile
placed so that a VDD strap and a VDD_ME strap cross the middle of the
tile's VDD and VDD_ME pins, and a bump map that keeps each row's account
of the two supplies. The feed points of the analysis lie along every
strap under a pad, eight to a strap, since the pad joins the strap over
its whole length (design specification, section 8).

The table gives sign-off's static drop (%) on each run.

=======  ========  ========  ========  =====================================
Run      VDD       VDD_ME    VSS       Change
=======  ========  ========  ========  =====================================
top-35   15.68     72.76     7.10      run signoff-top-6
top-36   6.49      --        --        feed points along the pads, M8 and
                                       M9 wider (run signoff-top-7, VDD only)
top-37   5.86      25.93     6.56      M7 over the pins' middles, VDD_ME
                                       bumps in both rows (signoff-top-8)
top-38   5.86      25.91     6.56      the same grid (signoff-top-9)
=======  ========  ========  ========  =====================================

The worst VDD and VSS points of run top-37 are at header SRAM 2 (41.0
and 45.9 mV), whose supply climbs from its M4 pins along one M5 strap to
M5-to-M8 stacks with one V6 cut each; the tiles' worst VDD point is
33.0 mV. The worst VDD_ME point is at tile 4 (182 mV), which has no
VDD_ME bump between x = 895 and 1,055 um.

A trial on run top-39 gave the stacks over the SRAMs four rows of cuts at
the M5 straps' full width (run top-42). In a build that held no sign-off
run of the tile, so that both analyses left the tiles out, VDD fell from
5.81% to 4.00% and VSS from 6.47% to 3.79% at the header SRAMs (runs
signoff-top-10 and signoff-top-11), and global routing overflowed on 20
edges against 48, with no router violation. The stacks were made with
the grid generator's default cut spacing, which the kit's V6 and V7
rules may refuse above M6, and the run that was to check DRC on them
(signoff-top-12) was ended by the machine's memory, so the trial is not
in the flow of this commit.

4 A block with two supplies in the drop analysis
=================================================

Sign-off gives each tile instance the tile's whole 30.3 mW on every
supply net it has: its totals on run top-37 are 292 mW on VDD, 247 mW
on VDD_ME and 297 mW on VSS. The tile's own run draws 16.8 mW from VDD
and 13.5 mW from VDD_ME. The own check ``ir_split_ring_top`` gives each
tile the share of each net from its own run (record "Own sign-off checks
and first runs", section 11). It reads the drop with the router's own
solver, which spreads a block's current over its pin metal where
sign-off draws it from the middle of each pin shape.

5 Flat timing
=============

The flat sessions read the top's SPEF a second time after the
constraints, whose ``set_load`` on the outputs drops the parasitics of
the top's port nets, and that read left the tile side of every net
through a tile pin without parasitics (19,261 drivers). The tiles are
now read again after it, and the check fails on any driver that is
partly annotated (record "Own sign-off checks and first runs",
section 2). On run top-35 the hold misses and the clock skew miss were
both from that gap: hold +6.5 ps at the fast corner in every mode, and
the tiles 13.9 to 18.3 ps before the top's registers.

6 The tile-to-top and clk-to-aclk paths
=======================================

With the lead of one stage, the whole sign-off run of run top-38 (run
signoff-top-9) still missed setup by 1.3 ps from tile 0's status chain
into the ``SPILLS`` counter. The chain leaves tile 0 some 530 ps into the
cycle and crossed 88 um of the west region into a 32-bit saturating
adder. The event counters now register their events before the adders
(an RTL change, reason and figures in the table of runs, section 3), and
that path left the failing ends (run top-39, sign-off run
signoff-top-10). The top synthesized to 25,699 cells against 26,615, and
the west region the floorplan derives from it is 1.3 um narrower.

Run signoff-top-10 then missed setup by 2.2 ps on one end, the mailbox's
read from ``u_ring_master.head_q[2]`` into ``u_axi_slave.s_axi_rdata[11]``
(clk into aclk). The path carries two hold buffers, 45 ps at the slow
corner. A session with the fast corner alone reads 51.2 ps of hold slack
through them, so they were put in by the flow's session of both corners,
in which aclk, divided behind a clock gate, takes the slow corner's
latency up to its gate. Two trials were withdrawn: hold repair that
leaves 20 ps of setup (run top-40) and the clk-to-aclk paths left out of
the flow's hold repair (run top-41) each inserted some 2,500 hold buffers
at the tree stage, missed the top's own setup by 10 to 41 ps in the flow
and left two router violations.

.. code-block:: text

   signoff-top-9   fail setup/func/SS: -0.001324 ns, u_tile_0/w_sts_out[6] to
                   u_event_counters.spills[25]$_DFF_P_/D; 1 of 41366 endpoints miss
   signoff-top-10  fail setup/func/SS: -0.002246 ns, u_ring_master.head_q[2]$_DFFE_PP_/QN to
                   u_axi_slave.s_axi_rdata[11]$_DFFE_PP_/D; 1 of 41388 endpoints miss
   fast corner alone, top-39: hold33255, hold34158 on that path, hold slack 51.2 ps

7 What failed or went unchecked
===============================

The top's drop is still three to fourteen times the limit. The next
steps are the stacks of run top-42 over the SRAMs with a cut pitch that
the deck takes, checked by DRC; a bump map that keeps VDD_ME bumps at
most 80 um apart in each row; and the strips' VDD_ME rows. The AXI read path needs the flow's hold repair to
see aclk as a session of one corner does. Run signoff-top-10 ran in a
build that held no sign-off run of the tile, so it counted the tiles at
0 mW and its IR figures are not taken. Runs signoff-top-6 and
signoff-top-7 were stopped in the clock check after an hour, once their
layouts had been replaced; run signoff-top-7 reported VDD only.
