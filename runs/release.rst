.. ==========================================================================
.. release.rst                   Release 1.0: make signoff from a clean checkout
.. ==========================================================================

=============
Release 1.0
=============

1 The run
=========

``make signoff`` ran from a clean clone of commit ``bfe584a`` into an
empty build folder (``build/`` a link to an empty folder), at 8
place-and-route threads and 8 sign-off jobs, from 22:50 UTC. It rebuilt
both levels from the RTL, ran the sign-off command on the tile (run
signoff-tile-10) and on the top (run signoff-top-28), after which it
runs every own check; it had not reached the own checks when this record
was written (section 4). ``make -k handoff`` ran on the same build once the top was
routed, beside the tile's sign-off run.

The flows gave the layouts of runs tile-32 and top-55 again: the tile
with 42,071 cells after its ECO stage, TNS 0 and no router violation; the
top's ECO stage removed 1,936 hold buffers and swapped 77 cells to SLVT,
and the flow's own view read setup -17.1 ps at the slow corner and hold
-3.1 ps at the slow corner and +0.8 ps at the fast one, with no router
violation, as in run top-55.

2 The tile
==========

Run signoff-tile-10 failed on four checks that did not run: the
exception audit of mode ``func`` at the slow corner had not ended after
the one-hour time-out, so ``clocks``, ``sdc``, ``constrained`` and
``exceptions`` failed as not run. The audit had taken about an hour
before (``clocks`` at 4,502 s in run signoff-tile-4), and here it ran
while the landing checks and the hand-off ran beside it, with a load of
about 17 on 15 cores for its first 35 minutes. Every other check passed
but the outline goal, which is open.

.. code-block:: text

   signoff-tile-10  ERROR clocks       0 of 1 items passed, 4487 s
                    error run: openroad had not finished after 60 minutes (patience = 3 triples
                    every time-out); see .../signoff/ring_tile/timing/func/SS/audit.log
                    SIGNOFF FAIL ring_tile (not signed off): 22 passed; failed: clocks, sdc,
                    constrained, exceptions; open: goals; not applicable: frozen, macros,
                    antenna, rebuilt, levels, faults, record

The tile's configuration now sets ``patience = 3`` (commit ``a7fce6a``,
which changes nothing else). The tile's sign-off was run again with it
on the same build, the same GDS file and netlist, into a folder of its
own (run signoff-tile-11), while the top's run went on.

Run signoff-tile-11 ends in SIGNOFF OPEN on the outline goal alone, with
every other check passing: setup +14.6 ps (``func``, SS) and hold
+3.0 ps (``me_off``, FF) in every mode and corner, IR drop 0.35% on VDD,
0.31% on VDD_ME and 0.36% on VSS against 0.5%, LVS, DRC, routing,
equivalence, crossings, 100% of lines and branches, mutants 90% (control
100%) and the gate-level simulation. The exception audit of ``func`` at
the slow corner took 79 minutes this time, beside the top's run.

.. code-block:: text

   signoff-tile-11  PASS  slack        45 of 45 items passed, 344 s
                    PASS  ir           3 of 3 items passed, 2270 s
                    PASS  exceptions   3 of 3 items passed, 4745 s
                    PASS  clocks       15 of 15 items passed, 4747 s
                    OPEN  goals        0 of 1 items passed, 0 s
                    fail die_area_um2: 9511.9 (at most 9200) [open: ...]
                    SIGNOFF OPEN ring_tile (not signed off): 26 passed; open: goals; not
                    applicable: frozen, macros, antenna, rebuilt, levels, faults, record

3 The top
=========

Run signoff-top-28 started at 00:19 on the views of the tile's run
signoff-tile-10 and had not ended when this record was written (04:40):
the exception audit of mode ``shift`` at the slow corner, which began at
02:36 once the audits of ``func`` (101 minutes) and ``me_off``
(80 minutes) had ended, was still running, and the checks that wait on
it (``clocks``, ``sdc``, ``constrained``, ``exceptions``) had not
reported, nor had ``routing``, ``levels``, ``goals`` and ``record``. The
configuration's patience of 4 gives each audit four hours. The levels
check will read the tile's run in the build, signoff-tile-10, which
failed; signoff-tile-11 lies in a folder of its own. Of the checks that
had reported, 21 passed and one was open:

.. code-block:: text

   signoff-top-28  PASS  lock, size, structure, design, equiv, rtl, bench (15 of 15),
                         coverage, gatesim (24 of 24), mutants, lvs, placement,
                         crossings, power, grid, parasitics, electrical (19 of 19),
                         corners, slack (54 of 54), drc, macros (15 of 15)
                   OPEN  ir           1 of 3 items passed, 3413 s
                         fail drop/VDD: 3.1741 % (at most 1.9), 22.2 mV at u_tile_4 [open: tool: ...]
                         fail drop/VDD_ME: 4.2763 % (at most 1.9), 29.9 mV at u_tile_2 [open: tool: ...]

Setup and hold are met in every mode and corner, as on run signoff-top-26
of the same layout: setup +0.5 ps at the slow corner in ``func`` and
``me_off``, hold +0.6 ps at the fast corner in every mode. DRC passes on
294 of the die's 1,470 windows, which sign-off draws. VSS drops 1.59%;
VDD and VDD_ME stay open on the ``tool:`` rows, since sign-off still
counts each tile's whole 30.3 mW on each of them (version 1.6d). The
mutant check caught 28 of 30 (93%) and 19 of 20 in the control draw
(95%); the survivors are mutants 2 and 5 of the full draw and 96 of the
control draw. Mutant 5, the constant compare in tile 7's ``east_mask``,
was proved equivalent and redrawn in runs mutants-6 and -7 and is
reported as a survivor here, so the check's time-limited proof decides
it one way in some runs and not in others.

4 Own checks
============

``make signoff`` runs its own checks after the top's sign-off run, which
had not ended, so the same items were run on the release build with the
commands of ``make signoff`` (its ``signoff`` target with its own output
folder and the list of own-check items, at 04:00 UTC), while the top's
run went on; the clock sessions of the tile and the clock checks were
run by hand into that folder, since the clock scripts read the default
folder unless told. The own IR check was run a second time on its own
(``make own-ir-split``), with the same result.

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
   signoff: isolation_ring_tile      pass
   signoff: isolation_ring_top       pass
   signoff: slvt_share               pass
   signoff: floorplan_ring_tile      pass
   signoff: floorplan_ring_top       pass
   signoff: ir_split_ring_top        miss, listed in signoff/pending
   clock_skew                        pass (exit 0)
   clock_slew                        not applicable (exit 4)

The figures:

- Four-state runs: all 12 testbench runs end in BENCH PASS.
- Power-down run in Icarus: 8,577 cycles without a mismatch or an
  unknown past a clamp, power-down at cycle 2,093 and the links up
  again at 3,765; 16 region corruptions and 16 restores, 8,533 cycles
  checked for unknowns, 18,287 flits delivered at the engines and 89 at
  the mailbox, no master-bound flit lost in the egress queues, 8,569
  through-bus cycles checked.
- Isolation audit: routed tile 411 clamped inputs, 0 unclamped
  VDD_ME-to-VDD loads, 0 cells on wrong rows, 0 outside their domain;
  routed top 0 of each.
- Scan: every flop a scan flop (tile 10,063 on 4 chains, top 13,272 on
  2 chains of its own); the shift simulations pass every chain (tile
  chains of 2,325 to 2,708 flops, top chains up to 21,632 flops through
  the tiles), with no wrong bit.
- Flat timing, both levels' parasitics: setup +0.5 ps (SS) and hold
  +0.6 ps (FF) in ``func`` and ``me_off``, setup +639.9 ps and hold
  +0.6 ps in ``shift``; 0 partially unannotated drivers in every session.
- Clock balance, ``func``: the top's registers 623.3 ps mean at the slow
  corner and 394.1 ps at the fast one; the tiles' means 22.2 to 29.3 ps
  early at SS and 6.4 to 12.5 ps at FF, spread of the tiles' means
  7.1 ps, worst neighbours 4.7 ps, against 30 and 25 ps.
- SLVT share: tile 20.3% (8,201 of 40,490), top's own cells 18.3%
  (10,050 of 54,844), with its tiles 20.0% (75,658 of 378,764).
- Floorplan: tile 63.8% placed, aspect 2.16, no fault; top 8 tiles in
  order and 8 SRAMs, no fault.
- Own IR check on the routed top with the power of signoff-top-28:
  VDD 2.30% at header SRAM 0, VDD_ME 2.14% at tile 0, VSS 2.14% at
  header SRAM 2, against 1.9% (listed).
- The flow's routed view of the top: setup -17.1 ps and hold -3.1 ps at
  the slow corner, +0.8 ps at the fast one (listed).

5 Hand-off views
================

``make -k handoff`` on the release build wrote every view of both
levels and read each back. The tile's views all read back: its GDS
outline equals its LEF's SIZE (143.208 x 66.420 um), its 3,619 signal
pins match the netlist's ports, its SDC of each mode finds every object,
10 of 42,317 nets lack parasitics at their driver (limit 1%), its UPF's
domains, supplies and elements are found in the layout, and its Liberty
models match the routed tile within 0.84 ps at SS, TT and FF (200 slacks
each). The top's views read back but for two checks, the same as on
run top-55 before:

.. code-block:: text

   gds check ring_top: outline 1469.232 x 92.384 um, LEF SIZE 1469.232 x 92.340 um, 236 cells
                       below the top, 2 empty by leave (fakeram7_256x32, fakeram_256x128), 1 faults
   model check ring_top SS: 916 slacks, worst difference +585.85 ps (me_power_good setup clk),
                       tolerance 10 ps, 6 misses
   model check ring_top TT: 916 slacks, worst difference +452.22 ps (me_power_good setup clk),
                       tolerance 10 ps, 6 misses
   model check ring_top FF: 916 slacks, worst difference +376.70 ps (me_power_good setup clk),
                       tolerance 10 ps, 6 misses

The top's layout stands 22 nm past the die at its south and north edges,
where the vias from the edge rows' cell rails up to the M4 and M5 straps
are centred on the die's edge (``VIA34`` and ``via4_5`` at y = 0 and
y = 92.340 um); the cell rails themselves stand 9 nm past it. The core
fills the die, so the fix is a core set in from both edges with the
rows, regions and pins that follow; it changes the whole placement and
was not made for this release.

The top's model misses at the same six ports at every corner: the setup
of ``me_power_good`` (model 376.7 to 585.9 ps more slack than the routed
top), which the SDC's maximum delay holds and no model can carry, and
the hold of the AXI outputs ``s_axi_awready``, ``s_axi_wready`` and
``s_axi_bvalid`` (115.2 to 237.4 ps more in the model) and
``s_axi_arready`` and ``s_axi_rvalid`` (18.2 to 39.4 ps more), all
launched by registers on the divided ``aclk``. The model is optimistic
there, by less than the routed top's own hold slack at those ports
(435.6 ps at the fast corner at least). Why the model's minimum delay on
those arcs differs from the routed top's was not traced. The other 910
slacks of each corner match within 10 ps.

6 What later commits change
===========================

``runs/signoff.csv`` holds the tile's figures as run signoff-tile-11
wrote them, equal to those before, and the top's of run signoff-top-22,
since run signoff-top-28 had not reached its record.

The commits after ``a7fce6a`` change the README, the integration notes,
the pending list's reasons and the run records only; none changes RTL,
constraints, scripts or configurations, so they rebuild the same
layouts. Not done at release 1.0: the top's whole sign-off run did not
end before the release was written, ``signoff run --release`` was not
run at either level since checks stay open, and the ``make signoff``
run's own printed table of own checks was not reached.
