.. ==========================================================================
.. closure_rev3.rst              Closure of revision 3, class by class
.. ==========================================================================

=========================
Closure of revision 3
=========================

1 Starting point
================

The first full pass of both levels (runs tile-12, top-22 and sign-off runs
signoff-tile-4 and signoff-top-2) left the top 159.2 ps short of setup at
the slow corner and 11.8 ps short of hold at the fast one, with six router
violations, an LVS short, slew over the limit at 12 pins and a static IR
drop of up to 12.57% against 1.9%. Revision 3 of the design specification
moved the through-bus registers, the clock pin, the engine inputs and the
registers of the SRAMs and the west end. This record follows each class of
miss through the runs of that revision (tile-13 to tile-26, top-24 to
top-31). Every figure below is the flow's own, after extraction for routed
runs, unless a sign-off run is named.

2 Through bus
=============

In revision 2 the through-bus registers stood in the tile's east column,
so the block's west end carried the west region's wire and the whole
tile crossing. The registers now stand in the west column right behind
their input buffers, and the crossing lies between a tile's register and
its east pin. The budgets were derived again (design specification,
section 9.3): 535 ps outside the west pins, 425 ps outside the east pins,
and a minimum of 80 ps at the west pins, the neighbour's shortest
crossing.

With a minimum of 0, hold repair put five delay cells on each of the 576
inputs, and an 11 um west column then overflowed global routing on 435
edges at its pins (run tile-13). With the minimum of 80 ps and a 13 um
column the bus kept +68 ps at its inputs, but missed the east end by
16.7 ps: the register's clock to Q is 93 ps at the slow corner, against
45 ps in the plan's hop estimate. An SLVT register and an SLVT INVx8 as
the crossing's driver gave +10.9 ps in a probe of run tile-14, and the
flow now places them so. A west column of 11 um with the registers in it
missed setup by 67 ps at global routing (run tile-18), so it stays at
13 um, where it fills to 82%.

At the top, the west region's wire first ran on BUFx2 repeaters that
repair and power recovery left, 310 ps over 256 um (run top-25). Each
through-bus input now has its port buffer at the port and four SLVT
BUFx6f repeaters at stations in the first two logic channels and the
open rows, at most 70 um apart, on nets held from repair; the wire takes
about 210 ps.

.. code-block:: text

   top-25  tbus_in_data[67] -> u_tile_0/w_tbus_data_in[67]   -101.1 ps
           rebuffer10652 BUFx2 26.9, rebuffer14251 BUFx2 45.5, load_slew24598 BUFx2 57.5, ...
   top-27  tbus_in_data[222]: port buffer 45.3, repeaters 39.3 39.6 44.3 44.4   -72.1 ps
   top-30  worst through-bus input no longer among the failing ends

======================  ===========  ===========  ===========
Through bus             top-22       top-25       top-30
======================  ===========  ===========  ===========
into tile 0 (ps)        -159.2 (1)   -101.1       met
tile's inputs (ps)      --           +34.6 (2)    +35.2 (3)
tile's outputs (ps)     --           -6.8 (2)     +13.2 (3)
======================  ===========  ===========  ===========

(1) sign-off run signoff-top-2. (2) run tile-19. (3) run tile-23.

3 Clock insertion and balance
=============================

The clock pin moved from the west edge to the north edge over the root of
the balanced tree, which stands over the middle of tile 3 at the mean of
the eight tile clock pins; the pin takes the free M5 track nearest to it,
since engine pins stand over the root too. The 720 um trunk is gone. After
routing the top's registers sit at 599 ps at the slow corner against
855 ps in run top-22 (30% less, where the plan aimed at half), and the
tiles' registers within 2 ps of them (run top-30).

The tree stage balances the tiles against the top's registers on
placement estimates. A second balance on global routes was tried (run
top-28): global routes put the tiles' registers 15 to 23 ps before the
top's, the stage took one delay stage away, and after extraction the
tiles were 18 ps after the top's registers instead. The tree stage's own
balance would have left them within 1 ps, so the route stage leaves the
tree alone (run top-29) and holds the clock nets from its repair, which
had put slew buffers on the root net.

4 Engine port window
====================

Every engine input now goes straight into a register (RTL change after
the freeze, run records "RING runs", section 3), and the tile's
constraints give engine inputs a minimum of -35 ps, so that the tile puts
the hold delay beside its pins. The top no longer cuts hold into the
tiles and repairs hold on every path it times. Hold at the top's fast
corner went from -11.8 ps (signoff-top-2) to +3.9 ps (run top-30).

Setup at the engine inputs then missed by 15.8 ps at the top (run top-30):
the top times these ports from its own registers' mean arrival, with no
common clock path credited, so its 5% derate takes about 60 ps at the
slow corner, where the tile's own check counts about 30 ps. The engine
inputs' budget in the tile rose from 310 to 340 ps (run tile-26).

The tile's hold repair padded the engine inputs beyond their need: ten
hold cells and +49 ps of hold at the fast corner where +5 ps was asked
(run tile-26). Repaired at the tree stage the padding followed the
placement's estimate of the clock, and on global routes it still
overshot by 33 to 38 ps (runs tile-27 and tile-28). The route stage now
leaves the engine inputs' hold to the repair on extracted wires: five
cells and +10.1 ps (run tile-29). That repair aims 8 ps above the hold
margin, since sign-off read hold 2.4 ps short in ``me_off`` on run
tile-31 where the final stage read +0.4 ps.

.. code-block:: text

   tile-26  n_nn_wr_data[5]: 10 hold cells, hold +49.3 ps (fast), setup +4.7 ps (slow)
   tile-29  n_nn_wr_data[5]:  5 hold cells, hold +10.1 ps (fast), setup +95.6 ps (slow)

At the top the flow, which times both corners in one session, still
reads hold misses of 5 to 18 ps at the engine outputs (runs top-33 and
top-34), which sign-off, one corner a session, does not: on the layout
of run top-33 sign-off found every hold check met in every mode.

5 The top's own paths
=====================

The registers that feed tile 0 are pulled against its west pins, with the
inverters and buffers behind them: pulled alone, a register kept its
output inverter in the west region and the wire went there and back,
340 ps (run top-26). Every SRAM input comes from a register of its own
macro (RTL change after the freeze), and those registers stand in the
channel beside the pin. The SRAMs' clocks lead their input registers by
39 to 46 ps at the fast corner (run top-26), from delay stages that the
tree stage sets for a lead of 50 ps. Power recovery now leaves every
buffer and inverter, and cells at ports, tiles, SRAMs and on wires over
40 um, alone.

The top's own paths went from -160 ps (run top-22, estimated parasitics)
to -10.9 ps (run top-30). The worst is a path from the mailbox head to the
AXI read data register, from ``clk`` into ``aclk``, through the mailbox
read select, whose select net fans out across the west region; it also
carries a hold cell that the flow's two-corner session asks for.

6 Routing, LVS and electrical
=============================

The header SRAMs stood abutted in their columns, and the pins at their
shared edge left three M4 spacing faults and a short (run top-25). With
four rows between them the faults are gone (run top-26). The router then
leaves two violations at one west-edge M4 pin, ``s_axi_araddr[7]``,
beside a via of the grid's M5 strap at the die edge; the grid's edge
straps belong to the power grid's work (section 7).

7 Power grids
=============

The tile's drop rose to 0.65% on VDD_ME and 0.69% on VSS when the
columns moved (run tile-26): the north VDD_ME region took the die's M6
offset, which fitted only three strap pairs in it, and the VDD_ME grids
had one M5 pair in 5.4 um. Its M6 pairs are now centred in the region
(four pairs) and both VDD_ME grids have a second M5 pair, which brought
every rail under 0.4% (record "Tile power grid and port buffers",
section 7, run tile-30).

The top's grid was reworked in the record "Top power grid". Of that
work the strips' outer rails, joined to every strap by M3 stubs, are in
the flow (VDD_ME 58.8 mV to 4.0 mV in run ir-top-1). The denser M8 and
the SRAMs' own straps brought VDD and VSS from 9.7% and 7.0% to 2.6% and
2.3%, but overflowed global routing on 591 edges over the SRAM columns
and failed the grid stage on the layout of this revision (run grid-1 and
a build of it on run top-33's flow), so they are not in the flow.

8 Scan shift hold
=================

Flat timing had missed hold by 48.1 ps in ``shift`` on 17,344 ends. Those
ends are the same engine inputs that missed hold in ``func``: in
``shift`` the top's port budgets have a minimum of 0 at every port, and
the engine inputs met logic before their first register. No lockup latch
was added in this revision; flat timing on the rebuilt levels decides
whether the chain joins between tiles need one.

9 What failed or went unchecked
===============================

Withdrawn: a setup margin of 15 ps at the tile's tree stage (run tile-17,
-27.4 ps against -21.2 ps), the clock wire values of M5 in the tile (run
tile-20, latency unchanged, -27.1 ps routed) and the clock balance on
global routes at the top (run top-28). The tile's final stage reads some
5 ps less slack than the route stage's repair, which extracts otherwise;
the repair aims 20 ps past its target for it.
