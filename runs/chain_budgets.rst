.. ==========================================================================
.. chain_budgets.rst             Tile chain budgets and the layouts after them
.. ==========================================================================

=================================================
Tile chain budgets and the layouts after them
=================================================

1 The budgets
=============

A port between tiles is a register in one tile and a register in the
next, one ``clk`` cycle apart. Each tile's sign-off leaves a sending path
709 - 21 - O ps and a receiving path 709 - 21 - I ps, where O and I are
the output and input delays of the tile constraints, and the hop must fit
both paths, 10 ps of channel wire, 25 ps of skew between neighbouring
tiles and 21 ps of uncertainty into 709 ps. Each pair of output and input
delays must therefore add up to at least 2 x 688 - 653 = 723 ps. The
chain budgets of release 1.0 added up to 720 ps, since the 351 ps input
share was rounded down and the 372 ps output share down as well:

=========================================  =====  ======  ===  ======
Interface                                  Input  Output  Sum  Needed
=========================================  =====  ======  ===  ======
lanes and credit lanes                     205    520     725  723
through bus                                535    425     960  723
NN, control and status chains, scan, test  350    370     720  723
the same, from commit ``f68aa4b``          350    375     725  723
=========================================  =====  ======  ===  ======

The output delay of the chains rises to 375 ps in the tile constraints
and the tile's sign-off configuration, and the design specification,
section 9.2, derives it with the rounding rule; the tile keeps 338 ps in
and 313 ps out for its own paths.

2 The tile
==========

The new budget enters synthesis, so the tile was built anew (run
tile-33): 28,574 cells after synthesis (28,475 on tile-32), a die of
143.32 x 66.42 um from the same 62% rule (143.21 um before), 63.4% placed,
and after the ECO stage setup +7.8 ps at the slow corner and hold +5.7 ps
at the fast one by the flow's extraction, router clean.

Its sign-off run (signoff-tile-13) passed slack in every mode and corner
and failed the electrical check at the slow corner in every mode:

.. code-block:: text

   FAIL  electrical   16 of 19 items passed, 1455 s
         fail slew/func/SS: 8 pins over; worst load_slew16128/A 0.3227 ns (at most 0.32),
              g_me_gate[3].u_gate_ingress_n.u_icg/SE 0.3227 ns (at most 0.32)

The net is ``w_test_mode``'s inside the tile: the input buffer that the
place stage gives back to a bare input (``input_kept_3619``, a BUFx4)
drives the test enables of 23 clock gates across 85 um, and the route
stage's repair had downsized it to a BUFx2. The router's timer reads the
net's far end at 162 to 171 ps, on its own extraction and on sign-off's
alike, so it never sees the miss; OpenSTA reads 322.7 ps on sign-off's
extraction, as sign-off does. With the driver in OpenSTA:

==================  ================
Driver              Far-end slew, SS
==================  ================
BUFx2, LVT          322.7 ps
BUFx2, SLVT         293.2 ps
BUFx4, LVT          232.5 ps
BUFx4f, SLVT        218.8 ps
==================  ================

A step before the tile's ECO stage now times the final stage's netlist and
extraction in OpenSTA (``flow/tile/slew.tcl``) and lists the drivers of
nets with a pin over the limit less 5%; the ECO stage swaps each to SLVT,
which keeps the cell's shape and wires. On tile-33 it found 23 pins over
304 ps, all on this net, and swapped its one driver (run tile-34, setup
and hold as tile-33). Run signoff-tile-13 was stopped once the fix was
made, during its exception audits.

3 The top on tile-33
====================

The tile is 0.11 um wider, so the top was built anew on it (run top-63):
1,472.69 x 92.34 um, channels of 8.32 um, and the feed points of the IR
analysis written again by the floorplan stage (VDD on 33 bump columns for
32, VSS on 83 for 84, VDD_ME on 16 for 18). A sign-off run of slack,
electrical and routing (signoff-top-34) missed setup at the slow corner on
two ends, each on a path of SLVT cells only, which the ECO stage's
threshold swaps can't speed up:

=============================================  ========  ===========
End                                            func, SS  flow's view
=============================================  ========  ===========
``u_tile_0/w_tbus_data_in[302]``, through bus  -8.1 ps   -14.3 ps
``u_spill_agent.u_pay_port_0.addr_n_q[5]``     -0.6 ps   -7.8 ps
=============================================  ========  ===========

The through-bus bit crosses the west region through its port buffer and
four BUFx6f repeaters in 233 ps, where the design specification, section
9.3, counts 206 ps for the port buffer and the wire; tile 0's own run kept
61.7 ps on that input against its 535 ps budget. The SRAM address register
is clocked 88 ps ahead of its launching register in the flow's view. A new slow-corner step of the top's ECO stage gives the cells
on such paths, the top's own register paths and the through bus's west
crossing, the stronger cell of the same function that gains most, one at
a time, until each end meets 0 ps in the flow's view; the hold step then
legalizes the sized cells and routes their nets with its own. Every
stronger cell is tried, since a BUFx8 is slower than a BUFx6f. On top-63
it sized 11 cells at 13 ends, five repeaters to BUFx12f among them, and
the router left no violation (run top-64); sign-off then met setup with
+3.1 ps in ``func`` and +5.9 ps in ``me_off`` at the slow corner and hold
with +8.8 ps at the fast one (run signoff-top-35, in a scratch build).

4 The top on tile-34
====================

The tile's timing views change with the swap, and the top's flow stamps
each stage by its inputs' content, so the top was built anew from
synthesis (run top-65). Its size step sized 8 cells at 2 ends, all on two
through-bus bits, and added no hold buffer; the router left no violation.
A sign-off run of slack, electrical and routing (signoff-top-36) met setup
with +8.5 ps at the slow corner (``u_axi_slave.s_axi_rdata[7]``) and hold
with +10.7 ps at the fast one before the whole run started.

5 Sign-off runs
===============

The tile's run on tile-34 (signoff-tile-14, 19:36 to 21:57 UTC, beside
the top's runs) ends in SIGNOFF OPEN on the outline goal alone, with 26
checks passing:

.. code-block:: text

   signoff-tile-14  PASS  slack        45 of 45 items passed, 670 s
                    PASS  electrical   19 of 19 items passed, 668 s
                    PASS  ir           3 of 3 items passed, 2034 s
                    PASS  mutants      2 of 2 items passed, 2312 s
                    PASS  exceptions   3 of 3 items passed, 8330 s
                    OPEN  goals        0 of 1 items passed, 0 s
                    fail die_area_um2: 9519 (at most 9200) [open: ...]
                    SIGNOFF OPEN ring_tile (not signed off): 26 passed; open: goals

Setup is +21.1 ps (``func``, SS, ``u_bank_s.cnt[2][2]``) and hold +5.2 ps
(FF, ``u_spill_n.pend[10][1]``) in every mode and corner. The chain
outputs keep 53.0 ps (``w_nn_s_wr_data_out[1]``) to 78.0 ps
(``e_ctl_out[7]``) at their new 375 ps budget, and the lane outputs
34.8 ps at 520 ps. IR drops 0.35%, 0.29% and 0.36% on VDD, VDD_ME and VSS
against 0.5%; mutants 27 of 30 (90%, survivors 4, 10 and 23 as before)
and 20 of 20 in the control draw; lines and branches 100%. The exception
check ended 139 minutes into the run, beside the top's run, within the
three hours of the configuration's patience.

The top's whole run on top-65 (signoff-top-37) started at 20:02 UTC,
beside the tile's, and had not ended when this record was written, at
23:00 UTC, with the exception audits of ``func`` and ``me_off`` at the
slow corner running and that of ``shift`` not yet started, and was
then ended, since the ``shift`` audit alone had taken 80 minutes on the
release's run. The checks it had ended:

.. code-block:: text

   signoff-top-37  PASS  lock, size, structure, design, equiv (6 of 6), bench (15 of 15),
                         rtl, crossings, coverage, placement, gatesim (24 of 24), mutants,
                         grid, lvs, power, macros (15 of 15), parasitics, electrical (19 of 19),
                         corners, slack (54 of 54), ir, drc
                   not ended: exceptions, clocks, constrained, sdc, routing, levels, goals

Setup is +8.5 ps at the slow corner (``u_axi_slave.s_axi_rdata[7]``) and
hold +10.7 ps at the fast one (``u_ring_regs.tx_word_q[3][8]``) in every
mode; DRC passes on 296 of the die's 1,480 windows; mutants 28 of 30 and
19 of 20 in the control draw, with survivors 2, 5 and 96 as before.
Routing passes on the same layout in run signoff-top-36.

The run's IR check passed, but with every tile at 0 mW: the top counts
each tile with its own run's power, and the tile's run had not yet
written its report when the top's power check ran. The power and IR
checks were therefore run again once the tile's run had ended (run
signoff-top-38):

.. code-block:: text

   signoff-top-38  PASS  power        3 of 3 items passed, 865 s
                         note: each ring_tile counts with the 29.87 mW of its own run
                   OPEN  ir           1 of 3 items passed, 1714 s
                         fail drop/VDD: 3.0941 % (at most 1.9), 21.7 mV at u_tile_4 [open: tool: ...]
                         fail drop/VDD_ME: 4.1471 % (at most 1.9), 29 mV at u_tile_2 [open: tool: ...]

VSS drops 1.52%. Each tile still counts with its whole 29.87 mW on VDD and
on VDD_ME, where its own run draws 16.7 and 13.2 mW, so both rows stay
``tool:`` rows; the own IR check gives each net its share and misses too
(section 6).

6 Own checks
============

The own checks ran with the commands of ``make signoff`` on the same
build (own-chain-1): the tile's and the top's layout checks once top-65
was built, flat timing and the clock checks on the top run's extraction,
and the own IR check on its power with each tile's share from the tile's
run.

.. code-block:: text

   signoff: four_state               pass
   signoff: power_down               pass
   signoff: scan_shift_ring_tile     pass
   signoff: scan_shift_ring_top      pass
   signoff: scan_ring_tile           pass
   signoff: scan_ring_top            pass
   signoff: scan_inputs_ring_tile    pass
   signoff: scan_inputs_ring_top     pass
   signoff: routed_slack_ring_tile   pass
   signoff: routed_slack_ring_top    miss, listed in signoff/pending
   signoff: flat_timing              fail (exit 2)
   signoff: clock_skew               pass
   signoff: clock_slew               not applicable, nothing to measure
   signoff: isolation_ring_tile      pass
   signoff: isolation_ring_top       pass
   signoff: slvt_share               pass
   signoff: floorplan_ring_tile      pass
   signoff: floorplan_ring_top       pass
   signoff: ir_split_ring_top        miss, listed in signoff/pending

Flat timing meets setup (+8.5 ps at SS) and hold (+5.7 ps at FF, on a
scan path inside each tile, ``u_spill_n.pend[10][1]``) in ``func``,
``me_off`` and ``shift``, but fails on its
own guard, which takes more than the tile's 10 clamp outputs without
parasitics as a sign that a tile's SPEF was not read whole:

.. code-block:: text

   flat: FAIL func slow: u_tile_0 has 11 unannotated drivers

The eleventh is ``remap7320``, an XOR2 that the route stage's repair left
in tile-34 with an output that drives nothing, so the tile's SPEF has no
net for it. The cell serves no function; it is not yet taken out of the
tile's flow, and the guard is left as it is. The clock balance passes:
the tiles' registers are 16.9 to 25.7 ps early at SS and 7.7 to 14.1 ps
at FF against the top's mean. The own IR check reads VDD 2.30% (header
SRAM 0), VDD_ME 2.10% (tile 0) and VSS 2.15% (header SRAM 2) against
1.9%. SLVT is 16.6% of the tile, 18.1% of the top's own cells and 16.8%
with the tiles; 369,589 standard cells in all.

7 Not run or not ended
======================

- The top's whole sign-off run had not ended (section 5); its exception,
  clock, constraint and SDC checks of top-65 are unknown.
- ``runs/signoff.csv`` holds the tile's figures of run signoff-tile-14
  and still the top's of run signoff-top-30, since run signoff-top-37 did
  not end and write its own.
- ``make signoff`` was not run from a clean checkout; its items ran on
  one build, each with its own commands, partly side by side.
- ``make -k handoff`` ran on tile-34 and top-65 once the top's run was
  in its audits (run handoff-3): the tile's views all read back, with
  its models within 1 ps of the routed tile at every corner; the top's
  GDS again stands 22 nm past the die at N and S, and its models differ
  at six ports a corner (``me_power_good`` and ``s_axi_aresetn`` setup,
  the hold of four AXI handshake outputs), the findings of release 1.0.
- The new steps were seen to stop on a bad input: the tile's ECO stage on
  a driver list naming an absent cell, the top's hold step on a sized
  cell that is not in the database, and the slew step on a tile folder
  without a netlist. The size step chooses through-bus ends by the
  flow's port figures, which count from one register's clock pin and
  move between sessions of one layout (bit 280 of run top-65 read
  -31.8 ps in the size step and +36.6 ps on the final layout).
