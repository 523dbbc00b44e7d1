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

The eleventh is ``remap7320``, an XOR2 that the tree stage's repair left
in tile-34 with an output that drives nothing (section 8), so the tile's
SPEF has no net for it. The cell serves no function; it is not yet taken out of the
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

8 The dead cell and the stream dates
====================================

Read at each stage of tile-34, the XOR2 ``remap7320`` drove a NOR2 after
placement and nothing after the tree stage, whose timing repair had
reconnected the NOR2's input and left the gate in place. The 10 other
cells without a load are the kept clamp cells of flit bits that the ring
stop doesn't read. The place, tree and route stages now remove
combinational cells whose every output is without a load, and then the
cells that drove only them; kept wrapper cells, registers and physical
cells stay. The ECO stage touches no wire, so it fails on such a cell and
reports ``dead_cells``. On the new tile (run tile-35) the tree stage
removed ``remap7320`` and no stage found another.

The tile rebuilt for the hand-off of section 7 had streamed to a GDS of
another hash than the one that run signoff-tile-14 judged, so that the
top's levels check would not have found the tile's report to be of its
GDS. Two streams of tile-34 built apart differed in the dates of their
176 BGNLIB and BGNSTR records and in nothing else. ``scripts/gds_dates.py``
now sets those dates to 1 January 2000 after each stream-out of the tile
and the top, and fails on a stream that doesn't parse to its ENDLIB
record (seen on a truncated copy and on a file of text); the two streams
were then the same byte for byte.

9 The tile
==========

``common.tcl`` is an input of every tile stage, so the tile was built
anew from its floorplan at 8 threads (run tile-35); placement is that of
tile-34. After the ECO stage setup is +6.1 ps at the slow corner and hold
+7.7 ps at the fast one by the flow's extraction, TNS 0, the router
clean; the slew step swapped the same ``w_test_mode`` driver to SLVT.

Its sign-off run (signoff-tile-15, 23:54 to 02:06 UTC, beside the top's
flows and screens) ends in SIGNOFF OPEN on the outline goal alone:

.. code-block:: text

   signoff-tile-15  PASS  lock, placement, size, structure, design, equiv, lvs, parasitics,
                          electrical (19 of 19), corners, slack (45 of 45), grid, crossings,
                          rtl, coverage, bench (13 of 13), drc, routing, power, ir, gatesim,
                          mutants, exceptions, clocks, constrained, sdc
                    OPEN  goals        0 of 1 items passed, 0 s
                          fail die_area_um2: 9519 (at most 9200) [open: ...]
                    SIGNOFF OPEN ring_tile (not signed off): 26 passed; open: goals

Setup is +12.6 ps (``func``, SS, ``w_ce_field_in[1]`` to
``u_bank_s.cnt[0][2]``) and hold +7.2 ps (FF, a scan path in
``u_stop0``) in every mode and corner; the chain outputs keep 37.9 ps or
more at their 375 ps budget (``w_nn_s_wr_data_out[1]``) and the lane
outputs 29.2 ps at 520 ps. IR drops 0.35%, 0.29% and 0.36% on VDD,
VDD_ME and VSS; the tile draws 30.03 mW; mutants 27 of 30 with survivors
4, 10 and 23 as before. The exception audit of ``func`` at the slow
corner ended 131 minutes into the run.

10 The top on tile-35
=====================

The tile's views changed, so the top was built anew from synthesis (run
top-66). Its sign-off screen of slack, electrical and routing
(signoff-top-39) missed setup at the slow corner on 191 ends, all engine
inputs into the tiles, and at ``rst_n``'s entry register:

.. code-block:: text

   signoff-top-39  fail setup/func/SS: -0.00982 ns, eng14_tx_flit[73] to u_tile_1/s_tx_flit[73];
                   191 of 41388 endpoints miss, by 0.5456 ns in all

An engine input crosses only its port buffer (25 ps) to the tile, and
its budget counts from a register at the mean arrival of the top's
registers; the routed tiles' registers came 36 to 38 ps before that mean
(flow's extraction), since the tree stage had them lead by one delay
stage of 18 ps. The lead was set for tile 0's status chain into the
event counters, which have had registers of their own since; on top-66
the paths from a tile into the top's registers kept 54 ps or more. With
no lead (``TOP_TILE_LEAD`` 0, run top-67) the tiles came 12 to 15 ps
early and the engine inputs met, and the screen (signoff-top-40) missed
on three ends instead:

.. code-block:: text

   signoff-top-40  fail setup/func/SS: -0.028496 ns, u_tile_0/w_sts_out[0] to
                   u_power_seq.clk_en_q$_DFF_P_/D; 3 of 41388 endpoints miss

The first is a path of 523 ps through the top's logic from tile 0's
status output, which the flow's own view read at -34.3 ps: the ECO
stage's swaps and sizes took only paths between the top's registers and
into tile 0's through-bus pins. Its figures for paths that start at a
register or a tile agree with sign-off's within some 6 ps, so the swaps
and sizes now take every path into the top's registers and the tiles'
inputs that starts there. The second, -27.2 ps at ``rst_n``'s entry
register (-8.9 ps on top-66), is a port path of half a period: the placer
had put the register among its loads, 63 um from the pin behind five
repeaters. The place stage now sets the port buffer, the inverter and
the register beside the pin before global placement (run top-68).

Top-68's flow report showed a lane path from a west-end register into
tile 0 at -23.1 ps, which its ECO stage did not yet take, so its whole
sign-off run (signoff-top-41) was stopped 20 seconds in, and the ECO
stage now also takes paths into the tiles' inputs (run top-69: that path
+1.2 ps after three swaps; the flow's view misses only at engine outputs,
-24.0 ps, and two AXI read-data ends, -5.1 ps).

11 The top's whole run on top-69
================================

The top's whole run on top-69 (signoff-top-42) started at 02:19 UTC, once
the tile's had ended, at 14 cores. Its slack check fails on one end:

.. code-block:: text

   signoff-top-42  FAIL  slack        53 of 54 items passed, 2479 s
                         fail setup/func/SS: -0.01648 ns (at least 0), u_power_seq.iso_q$_DFF_P_/QN to
                              u_spill_agent.g_bank[0].u_buffer_gate.u_icg/ENA; 1 of 41388 endpoints miss

The end is the enable of a spill-agent clock gate. The gate's clock pin
hangs on the clock gates' tap, some 230 ps before the registers' leaves,
and the enable comes from the power sequencer's isolation register across
the west region through twelve buffers and four gates, all SLVT. The
flow's own view read it at -18.1 ps, but the ECO stage's swaps and sizes
took no clock-gate enables. Setup is +1.4 ps in ``me_off`` at SS (a
through-bus input of tile 0) and hold +6.1 ps at FF in every mode
(``u_ring_master.g_entry[5].data_q[72]``, a scan input). The engine
outputs, which the flow reads at -24.0 ps, keep 55.4 ps.

12 The ECO stage's later layouts
================================

The ECO stage's swaps and sizes now also take the clock gates' enables.
Three layouts followed, each built from top-69's routes through the ECO
stage alone in a second checkout of the repository, with a build of its
own, so that the whole run above kept its files, and each screened by
sign-off's slack, electrical and routing checks:

====== ================================================  ===================================================
Run    Change                                            Screen
====== ================================================  ===================================================
top-70 clock-gate enables in the swaps and sizes          signoff-top-43: the gate's enable met (the size step
                                                          read +3.8 ps); setup -1.2 ps at SS on one
                                                          through-bus bit into tile 0 (``tbus_in_data[354]``)
top-71 8 ps of margin at tile 0's through-bus inputs      signoff-top-44: the through bus met; setup -0.3 ps
                                                          at SS on ``u_axi_slave.s_axi_rdata[18]``
top-72 the size step aims at +8 ps everywhere             signoff-top-45: setup +5.8 ps at SS (the gate's
                                                          enable) and hold +4.4 ps at FF in every mode and
                                                          corner; electrical passes
====== ================================================  ===================================================

The through-bus bit of top-70 read +24.3 ps in the flow's own view, where
sign-off read -1.2 ps: the flow's port figures count from one register's
clock pin, so a margin there narrows the gap without closing it. The AXI
read-data end of top-71 had read +2.6 ps in the size step and -5.1 ps on
the final layout of the flow, once the hold step had legalized the sized
cells and routed their nets; on top-72 the size step took it to +14.7 ps
and the final layout read -4.5 ps, with 189 cells sized at 96 ends.

13 Own checks
=============

The own checks ran with the commands of ``make signoff`` on tile-35 and
top-69 (own-chain-2): the layout, scan and simulation checks at once, flat
timing and the clock checks on the extraction of run signoff-top-42.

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
   signoff: flat_timing              miss
   signoff: clock_skew               pass
   signoff: clock_slew               not applicable, nothing to measure
   signoff: isolation_ring_tile      pass
   signoff: isolation_ring_top       pass
   signoff: slvt_share               pass
   signoff: floorplan_ring_tile      pass
   signoff: floorplan_ring_top       pass
   signoff: ir_split_ring_top        miss, listed in signoff/pending

Flat timing reads the miss that sign-off reads, -16.5 ps at the clock
gate's enable in ``func`` at SS, +4.3 ps in ``me_off``, and hold +6.1 ps
at FF in every mode. Its guard passes: each tile instance shows the 10
kept clamp outputs without parasitics and no more. The tiles' registers
are 13.0 to 19.7 ps early at SS against the top's mean of 596.4 ps and
within 3.3 ps at FF. SLVT is 16.7% of the tile, 18.1% of the top's own
cells and 16.9% with the tiles; 366,182 standard cells in all. The own
IR check, each tile at its own run's share of each net (16.6 mW on VDD,
13.5 mW on VDD_ME), reads VDD 2.30% (header SRAM 0), VDD_ME 2.16%
(tile 0) and VSS 2.15% (header SRAM 2) against 1.9%, as listed.

14 Top-72 in the repository's own checkout
==========================================

The flow was run again at commit ``0cf95c9`` in the repository's own
checkout (``make tile tile-final tile-eco tile-abstract top top-final``,
the top at 4 threads, 20 minutes). The tile's stages were up to date, and
the top's routed DEF, final DEF and final netlist came out byte for byte
those of top-72 from the second checkout at 8 threads. The route stage is
that of top-69, and the ECO stage reads as before:

.. code-block:: text

   setup_slow_ps      -24.1
   hold_slow_ps       13.6
   setup_fast_ps      123.7
   hold_fast_ps       5.9
   router_violations  0
   hold_buffers_removed 38
   slvt_swaps         200

15 The top's whole run on top-72
================================

The top's whole run on top-72 (signoff-top-46) started at 09:09 UTC at 14
cores. It was stopped after 4 h 52 min, once its SDC check had passed,
so its routing, levels and goals checks did not report and it wrote no
figures to ``runs/signoff.csv``. The 25 checks that ended pass, slack
among them, and IR is open on the ``tool:`` rows:

.. code-block:: text

   signoff-top-46  PASS  mutants      2 of 2 items passed, 1013 s
                   PASS  lvs          7 of 7 items passed, 2293 s
                   PASS  electrical   19 of 19 items passed, 2939 s
                   PASS  slack        54 of 54 items passed, 2942 s
                   OPEN  ir           1 of 3 items passed, 2962 s
                         fail drop/VDD: 3.139 % (at most 1.9), 22 mV at u_tile_4 [open: tool: ...]
                         fail drop/VDD_ME: 4.1587 % (at most 1.9), 29.1 mV at u_tile_2 [open: tool: ...]
                   PASS  drc          3 of 3 items passed, 3222 s
                   PASS  exceptions   3 of 3 items passed, 17489 s
                   PASS  clocks       24 of 24 items passed, 17491 s
                   PASS  constrained  26 of 26 items passed, 17501 s
                   PASS  sdc          29 of 29 items passed, 17519 s

The other checks that passed are lock, size, structure, design, equiv,
bench, rtl, coverage, gatesim (24 of 24), placement, power, crossings,
grid, macros, parasitics and corners. Mutants survive at 2, 5 and 96, as
in signoff-top-42. The IR rows were tried again with
sign-off 1.6d: it still counts each tile at its run's whole 30.03 mW on
VDD and on VDD_ME alike. A second whole run (signoff-top-47) started at
14:50 UTC with the same command, and beside it a run of routing, levels
and goals alone (signoff-top-48):

.. code-block:: text

   signoff-top-48  PASS  routing      6 of 6 items passed, 1139 s
                   OPEN  levels       0 of 1 items passed, 0 s
                   ERROR goals        0 of 2 items passed, 0 s
                         error bench_hop_rate_pct: this run measured no figure bench_hop_rate_pct
                         error die_area_um2: this run measured no figure die_area_um2

Routing passes. The goals need the figures of a whole run.

The whole run signoff-top-47 ended at 20:22 UTC, after 5 h 32 min, in
SIGNOFF OPEN, with the same results as signoff-top-46 where both ended:

.. code-block:: text

   signoff-top-47  PASS  slack        54 of 54 items passed, 2875 s
                   OPEN  ir           1 of 3 items passed, 12875 s
                   PASS  exceptions   3 of 3 items passed, 19003 s
                   PASS  routing      6 of 6 items passed, 19911 s
                   OPEN  levels       0 of 1 items passed, 0 s
                   OPEN  goals        1 of 2 items passed, 0 s
                         fail die_area_um2: 1.3603e+05 (at most 1.332e+05) [open: ...]
                   SIGNOFF OPEN ring_top (not signed off): 26 passed; open: ir, levels, goals

Setup is +5.8 ps at SS in ``func`` (+6.1 ps in ``me_off``) and hold
+4.4 ps at FF, VSS drops 1.51% (10.6 mV at tile 3), mutants reach 28 of
30 and 19 of 20 in the control draw, and coverage 99.5% of lines and
98.1% of branches. Its figures are recorded in ``runs/signoff.csv``.

16 Own checks on top-72
=======================

The own checks ran with the commands of ``make signoff`` on tile-35 and
top-72 (own-chain-3), flat timing and the IR split on the extraction and
power of signoff-top-46:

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
   signoff: flat_timing              pass
   signoff: clock_skew               pass
   signoff: clock_slew               not applicable, nothing to measure
   signoff: isolation_ring_tile      pass
   signoff: isolation_ring_top       pass
   signoff: slvt_share               pass
   signoff: floorplan_ring_tile      pass
   signoff: floorplan_ring_top       pass
   signoff: ir_split_ring_top        miss, listed in signoff/pending

Flat timing meets every mode at both corners:

.. code-block:: text

   flat: func    slow          5.8          0.0       0       20.5          0.0       0
   flat: func    fast        141.8          0.0       0        4.4          0.0       0
   flat: me_off  slow          6.1          0.0       0       20.5          0.0       0
   flat: me_off  fast        140.6          0.0       0        5.9          0.0       0
   flat: shift   slow        642.2          0.0       0       20.5          0.0       0
   flat: shift   fast        672.5          0.0       0        4.4          0.0       0

Its guard passes, each tile instance showing the 10 kept clamp outputs
without parasitics and no more. The tiles' registers are 13.0 to 19.7 ps
early at SS against the top's mean of 596.4 ps and within 3.3 ps at FF
(spread of the tiles' means 6.7 ps at SS and 5.7 ps at FF). SLVT is 16.7% of the tile, 18.1% of
the top's own cells and 16.9% with the tiles, 366,182 standard cells in
all. The IR split reads as on top-69, VDD 2.30% (header SRAM 0), VDD_ME
2.16% (tile 0) and VSS 2.15% (header SRAM 2) against 1.9%, as listed.

17 Hand-off on tile-35 and top-72
=================================

``make -k handoff`` (handoff-4) wrote every view of both levels. Every
view of the tile reads back, with models within 0.97 ps of the routed
tile at every corner. At the top the pins, the SDC of each mode, the
SPEF (256 of 74,366 nets with an unannotated driver, against a limit of
743) and the UPF read back. The GDS check finds the outline 22 nm past
the die at the north and south edges, as on every top since release 1.0,
and the model check misses at every corner:

.. code-block:: text

   model check ring_top SS: 916 slacks, worst difference +562.63 ps (me_power_good setup clk), 7 misses
   model check ring_top TT: 916 slacks, worst difference +436.36 ps (me_power_good setup clk), 12 misses
   model check ring_top FF: 916 slacks, worst difference +365.11 ps (me_power_good setup clk), 12 misses
     s_axi_aresetn setup clk: model -60.61 ps from the routed level (FF)
     s_axi_arready hold clk: model +128.01 ps from the routed level (FF)
     s_axi_arready setup clk: model -15.69 ps from the routed level (FF)

On top-65 (handoff-3) the misses were six a corner: the setup of
``me_power_good`` and ``s_axi_aresetn`` and the hold of four AXI handshake
outputs. On top-72 the hold of ``s_axi_arready`` misses too, for the same
cause as the other four, and at TT and FF the models read the setup of
the five handshake outputs 13.5 to 15.8 ps short of the routed top. The
latter has not been traced.

18 Not run or not ended
=======================

- The top's whole run signoff-top-46 was stopped after its SDC check;
  signoff-top-47 ran the whole check on the same layout.
- ``make signoff`` was not run from a clean checkout in one piece: the
  flows, sign-off runs and own checks above ran as separate commands of
  it on one build.
- A dry run of CI from a clean clone of commit ``9eb27bf``, with an empty
  HOME and a bare PATH: 27 passed, 0 failed, 1 listed miss
  (``routed_slack_ring_top``). It rebuilt tile-35's GDS byte for byte and
  top-72's DEF unchanged.
