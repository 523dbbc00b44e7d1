.. ==========================================================================
.. release.rst                   Release 1.0: make signoff from a clean checkout
.. ==========================================================================

=============
Release 1.0
=============

1 The run
=========

The release's figures come from a clean clone of commit ``7da8221`` built
into an empty folder (``build/`` a link to an empty folder) on a machine
set up anew, with nothing left from earlier builds. The items of ``make
signoff`` were run with its own commands, at its 8 place-and-route threads
and 8 sign-off jobs, in its order: the flows of both levels, the sign-off
command on the tile (run signoff-tile-12) and on the top (run
signoff-top-30), and every own check (run own-release-2). They ran as
separate calls of the ``signoff`` target, each with its list of items, so
that the independent own checks could run beside the sign-off runs; the
top's run started once the tile's had ended, since its power, IR and
levels checks read the tile's run. The whole took from 05:03 to
09:51 UTC, the top's run 3 hours 18 minutes of it.

A first top run, started beside the tile's at 05:19, was stopped after 50
minutes, before its power check, because the tile's run had not yet
written the report that those checks read; it is not counted (run
signoff-top-29). ``make -k handoff`` ran on the same build once both
layouts were final.

The flows gave the layouts of runs tile-32 and top-55 again: the tile's
flow took 5 minutes and the top's 11, the tile has 42,071 cells after its
ECO stage, with TNS 0 and no router violation, and the top's ECO stage
removed 1,936 hold buffers and swapped 77 cells to SLVT, with the flow's
own view at setup -17.1 ps at the slow corner and hold -3.1 ps at the slow
corner and +0.8 ps at the fast one, as in run top-55.

2 The tile
==========

Run signoff-tile-12 ends in SIGNOFF OPEN on the outline goal alone, with
26 checks passing, the same figures as runs signoff-tile-11 and
signoff-tile-4: setup +14.6 ps (``func``, SS) and hold +3.0 ps
(``me_off``, FF) in every mode and corner, IR drop 0.36% at worst against
0.5%, LVS, DRC, routing, equivalence, crossings, 100% of lines and
branches, mutants 90% (control 100%) and the gate-level simulation. The
exception audit of ``func`` at the slow corner took 82 minutes, within
the three hours of ``patience = 3``, beside the top's first run and the
own checks.

.. code-block:: text

   signoff-tile-12  PASS  slack        45 of 45 items passed, 840 s
                    PASS  ir           3 of 3 items passed, 1477 s
                    PASS  mutants      2 of 2 items passed, 1518 s
                    PASS  exceptions   3 of 3 items passed, 4955 s
                    PASS  clocks       15 of 15 items passed, 4956 s
                    OPEN  goals        0 of 1 items passed, 0 s
                    fail die_area_um2: 9511.9 (at most 9200) [open: ...]
                    SIGNOFF OPEN ring_tile (not signed off): 26 passed; open: goals; not
                    applicable: frozen, macros, antenna, rebuilt, levels, faults, record

3 The top
=========

Run signoff-top-30 started at 06:33 on the views of the tile's run
signoff-tile-12 and ended at 09:51 in SIGNOFF OPEN: 26 checks pass and
three are open, each on a row of ``signoff/pending``. It is the first
whole sign-off run of the top on top-55 that reached a verdict.

.. code-block:: text

   signoff-top-30  PASS  lock, size, structure, design, equiv, rtl, bench (15 of 15),
                         coverage, placement, gatesim (24 of 24), lvs, grid, crossings,
                         mutants, macros (15 of 15), parasitics, electrical (19 of 19),
                         corners, slack (54 of 54), power, drc
                   OPEN  ir           1 of 3 items passed, 7610 s
                         fail drop/VDD: 3.1741 % (at most 1.9), 22.2 mV at u_tile_4 [open: tool: ...]
                         fail drop/VDD_ME: 4.2763 % (at most 1.9), 29.9 mV at u_tile_2 [open: tool: ...]
                   PASS  exceptions   3 of 3 items passed, 11180 s
                   PASS  clocks       24 of 24 items passed, 11181 s
                   PASS  constrained  26 of 26 items passed, 11187 s
                   PASS  sdc          29 of 29 items passed, 11198 s
                   PASS  routing      6 of 6 items passed, 11661 s
                   OPEN  levels       0 of 1 items passed, 0 s
                         fail ring_tile: build/signoff/ring_tile/report.json says OPEN [open: ...]
                   OPEN  goals        1 of 2 items passed, 0 s
                         fail die_area_um2: 1.3567e+05 (at most 1.332e+05) [open: ...]
                   N/A   record       17 figures were written to runs/signoff.csv, not compared
                   SIGNOFF OPEN ring_top (not signed off): 26 passed; open: ir, levels, goals;
                   not applicable: frozen, antenna, rebuilt, faults, record

Setup +0.5 ps (``func`` and ``me_off`` at SS) and hold +0.6 ps (FF) in
every mode and corner, as on run signoff-top-26 of the same layout. The
exception audits of ``func`` and ``me_off`` at the slow corner ran side
by side from 07:08 and 07:12 and took 86 and 67 minutes, and that of
``shift``, started as ``me_off``'s ended, took 80 minutes, each within
the four hours that the configuration's patience of 4 gives. DRC passes
on 294 of the die's 1,470 windows, which sign-off draws. Routing passes,
which no run of top-55 had reported before. VSS drops 1.59%; VDD and
VDD_ME stay open on the ``tool:`` rows, since sign-off still counts each
tile's whole 30.3 mW on each of them (version 1.6d). The levels check is
open because the tile's run is, on its outline goal, and the top's
outline goal is open (listed). The mutant check caught 28 of 30 (93%)
and 19 of 20 in the control draw (95%); the survivors are again mutants 2
and 5 of the full draw and 96 of the control draw. The exception check
names the multicycle paths of ``constraints/ring_top.sdc`` as in need of
the project's proof or assertion; each has its reason and testbench check
in the SDC's comments. The run wrote its figures to ``runs/signoff.csv``
(``--record``): against run signoff-top-22 on top-50, setup 0.468 ps for
1.087, hold 0.551 ps for 7.666, power 296.5 mW for 296.1 and wire length
822,650 um for 811,321.

4 Own checks
============

The own checks ran on the release build with the commands of ``make
signoff``, the fifteen that need no sign-off output from 05:45, beside the
sign-off runs, and flat timing, the clock checks and the own IR check from
08:09, once the top's run had written its extraction and its power. Each
passes but the two listed misses, with the same figures as the release
build of the first run:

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
   signoff: isolation_ring_tile      pass
   signoff: isolation_ring_top       pass
   signoff: slvt_share               pass
   signoff: floorplan_ring_tile      pass
   signoff: floorplan_ring_top       pass
   signoff: flat_timing              pass
   signoff: clock_skew               pass
   signoff: clock_slew               not applicable, nothing to measure
   signoff: ir_split_ring_top        miss, listed in signoff/pending

The figures:

- Four-state runs: all 12 testbench runs end in BENCH PASS.
- Power-down run in Icarus: 8,577 cycles without a mismatch or an
  unknown past a clamp (77 s).
- Isolation audit: routed tile 411 clamped inputs, 0 unclamped
  VDD_ME-to-VDD loads, 0 cells on wrong rows, 0 outside their domain;
  routed top 0 of each.
- Scan: every flop a scan flop (tile 10,063 on 4 chains, top 13,272 on
  2 chains of its own); the shift simulations pass every chain with no
  wrong bit; the scan inputs end on scan pins only (tile 4 on 4 pins and
  10,064 enable pins traced, top 6 on 6 and 13,280).
- Flat timing, both levels' parasitics: setup +0.5 ps (SS) and hold
  +0.6 ps (FF) in ``func`` and ``me_off``, setup +639.9 ps and hold
  +0.6 ps in ``shift``; 0 partially unannotated drivers in every session.
- Clock balance, ``func``: the top's registers 394.1 ps mean at the fast
  corner; the tiles' means 22.2 to 29.3 ps early at SS and 6.4 to
  12.5 ps at FF, spread of the tiles' means 7.1 ps, worst neighbours
  4.7 ps, against 30 and 25 ps.
- SLVT share: tile 20.3%, top's own cells 18.3%, with its tiles 20.0%
  (75,658 of 378,764).
- Floorplan: tile and top, no fault.
- The flow's routed views: tile setup +6.1 ps and hold +7.2 ps; top setup
  -17.1 ps and hold -3.1 ps at the slow corner (listed).
- Own IR check on the routed top with the power of signoff-top-30:
  VDD 2.30% at header SRAM 0 (the tiles 2.23%), VDD_ME 2.14% at tile 0,
  VSS 2.14% at header SRAM 2, against 1.9% (listed).

5 Hand-off views
================

``make -k handoff`` on the release build took two minutes and wrote every
view of both levels. The tile's views all read back: its GDS outline
equals its LEF's SIZE, its signal pins match the netlist's ports, its SDC
of each mode finds every object, its UPF's domains, supplies and elements
are found in the layout, and its Liberty models match the routed tile
within the 10 ps tolerance at SS, TT and FF. The top's views read back
but for the same two checks as before:

.. code-block:: text

   gds check ring_top: outline 1469.232 x 92.384 um, LEF SIZE 1469.232 x 92.340 um, 1 faults
   model check ring_top FF: 916 slacks, worst difference +376.70 ps (me_power_good setup clk),
                       tolerance 10 ps, 6 misses

The top's layout stands 22 nm past the die at its south and north edges,
where the vias from the edge rows' cell rails up to the M4 and M5 straps
are centred on the die's edge; the cell rails themselves stand 9 nm past
it. The core fills the die, so the fix is a core set in from both edges
with the rows, regions and pins that follow; it changes the whole
placement and was not made for this release.

The top's model misses at the same six ports at every corner, and the
cause was traced on this build. A model arc carries one delay table,
which the model writer takes from the longest path between its pins and
which serves hold as well. Each of the AXI outputs ``s_axi_awready``,
``s_axi_wready``, ``s_axi_bvalid``, ``s_axi_arready`` and
``s_axi_rvalid`` has a short path from its own register through the
output's reset gate and a long one from the ``aclk`` sample of
``s_axi_aresetn`` through its fan-out buffers to the same gate: at FF in
the check's context 443.6 and 681.9 ps at ``s_axi_awready``, 444.0 and
682.3 ps at ``s_axi_wready``, 448.0 and 677.3 ps at ``s_axi_bvalid``,
538.1 and 667.0 ps at ``s_axi_arready``, 523.5 and 652.8 ps at
``s_axi_rvalid``. The model's hold there follows the long path, 115 to
237 ps optimistic on the first three and 18 to 39 ps on the last two. The
model of ``me_power_good`` is a setup check with the clock tree's latency
to the first synchronizer stage as credit (1,052.4 ps of slack at FF),
where the SDC bounds only its wire by a maximum delay that leaves the
latency out (675.7 ps). The integration notes (section 11.3) tell chip
integration to time hold at the AXI outputs with the routed netlist and
SPEF. A reset gate fed by a register of its own would leave one path at
each AXI output; that is an RTL change, not made.

6 The first release run
=======================

The first ``make signoff`` of the release ran from a clean checkout of
commit ``bfe584a`` (runs signoff-tile-10 and signoff-top-28). Its tile
run failed four checks as not run, because the exception audit of
``func`` at the slow corner ran past the one-hour time-out while the
landing checks and the hand-off ran beside it; commit ``a7fce6a`` set the
tile's ``patience = 3``, and the tile's run again on that build
(signoff-tile-11) ended SIGNOFF OPEN on its outline goal alone. The top's
run had not ended when that session ended: 21 checks had passed and IR
was open, as here, while the exception audit of ``shift`` was still
running after two hours; it never reported ``clocks``, ``sdc``,
``constrained``, ``exceptions``, ``routing``, ``levels``, ``goals`` or
``record``.

7 What later commits change
===========================

``runs/signoff.csv`` holds the figures of runs signoff-tile-12 and
signoff-top-30. The commits after ``7da8221`` add two flow options and
change documents, run records and the pending list's reasons:

- the top grid's fifth pass (``TOP_GRID_PASS=5``, default 4) and a last
  hold step of the top's ECO stage that puts buffers in front of the
  registers that still miss hold; with the defaults the flow gives
  top-55's final DEF again, the same file (run top-61), so the release's
  layouts and figures stand (record "Top power grid, fifth pass
  (trial)");
- the cause of the top model's differences in the integration notes
  (section 11.3) and this record;
- the README, the integration notes' open items and the pending list's
  reasons brought to runs signoff-tile-12 and signoff-top-30.

Not done at release 1.0: ``signoff run --release`` at either level,
since checks stay open; a whole sign-off run on the fifth pass.
