.. ==========================================================================
.. signoff_runs.rst              Full sign-off runs of both levels
.. ==========================================================================

==============================
Sign-off runs of both levels
==============================

The sign-off command was run whole on both levels after the first pass
to GDS, and again after the second pass (section 3): on the tile of run tile-12 (grid and port buffers, runs
signoff-tile-2 and signoff-tile-3) and on the top of run top-16, built on
that tile's views (run signoff-top-1, commit ``4558ab7``). Each run took
about an hour at 5 to 8 jobs, most of it in the timing audit of mode
``func`` at the slow corner, which the clock, exception, constraint and
SDC checks wait for.

1 Tile
======

Run signoff-tile-2 passed all 26 checks that had something to judge,
among them slack in every mode and corner (45 of 45 items; +5.5 ps setup
in ``func`` at the slow corner and +2.9 ps hold), electrical (19 of 19,
so the lane inputs have their port buffers), IR (VDD 0.34%, VSS 0.44%,
VDD_ME 0.49% against 0.5%), DRC, LVS, routing, equivalence, clocks,
crossings, coverage, mutants and gate-level simulation. Its verdict was
FAIL on ``record`` alone:

.. code-block:: text

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for ring_tile: run once with --record, and commit it

Run signoff-tile-3 repeated it with ``--record``, which wrote the tile's
figures to ``runs/signoff.csv`` (committed as the command wrote it). All
26 checks passed again; its only failure was the pending row for
``record``, which the recorded figures made void:

.. code-block:: text

   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row ring_tile:record: remove the row

The row is removed. No whole run has been made since, so the tile is not
shown signed off.

2 Top
=====

The table gives the checks of run signoff-top-1 that failed, with their
first lines. Lock, size, structure, design, equivalence, RTL, bench,
coverage, mutants, gate-level simulation, crossings, placement, grid,
macros, parasitics, corners, power and DRC pass. When this record was
written the run had been going for 110 minutes, its timing audit of mode
``shift`` at the slow corner was still at work, and routing, clocks, SDC,
exceptions, constraints and record had not reported; their results are
not known.

==========  ================================================================
Check       Failing items
==========  ================================================================
slack       setup in ``func`` and ``me_off``: -168.1 ps at the slow corner
            (``scan_in[2]`` to tile 0's ``w_scan_in[2]``; 1,144 of 39,602
            ends), -36.5 ps at the typical one (through bus into tile 0);
            hold: -16.7 ps at the fast corner (engine NN index into tile 0;
            677 ends), also in ``shift``
electrical  capacitance in ``shift``: the scan-output gates drive 130.8 and
            123.5 fF against 92.16 fF; ``scan_out[4]`` and ``scan_out[5]``
            meet logic with no buffer
ir          VDD 12.5% (87.7 mV at header SRAM 3), VDD_ME 5.5% (38.5 mV at
            an engine output buffer in the north strip), VSS 353% (2.47 V at
            a cell on the south strip's VSS rail at 1,349.3, 2.16 um),
            against 1.9%
lvs         2,024 n-wells reach no tap, all inside the tiles' GDS (the
            first at 1,361.2, 48.3 um, a filler and an XOR2 in tile 7's
            band); the same GDS passes the tile's own ``wells`` item
==========  ================================================================

The electrical items are fixed in the flow (run top-17, record "First
pass of the top to GDS"), which was not signed off again. The setup miss
at ``scan_in[2]`` is a mission-mode path into tile 0's scan input, whose
Liberty view times it although scan enable is held low. The hold misses
are the engine inputs' minimum budget of 0 against a reference register
some 800 ps down the tree, with 5% OCV on either side. The VSS drop of
more than the supply points at a rail piece on the south strip that
reaches the grid through almost nothing; the top's grid, with the bump
map as sources, is the open power item. The n-well item was not
traced further.

3 Second runs
=============

Both levels were run whole again, side by side at 6 and 8 jobs: the tile
of run tile-12 with views written from constraints without the driving
cell (run signoff-tile-4, commit ``ae82851``), and the top of run top-22
(run signoff-top-2, commit ``2cef55d``, record "Top shared rails, scan
inputs and hold into tiles"). The tile's run took 75 minutes and the
top's 148, most of both in the exception audits of each mode at the slow
corner.

Run signoff-tile-4 passed every check that had something to judge:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 747 s
   PASS  ir           3 of 3 items passed, 1006 s
   PASS  clocks       15 of 15 items passed, 4502 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ring_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Run signoff-top-2 reported every check. 22 passed, among them DRC,
equivalence, bench, coverage, mutants, gate-level simulation, power,
grid, clocks, SDC, exceptions and constraints:

.. code-block:: text

   FAIL  crossings    4 of 6 items passed, 603 s
   FAIL  lvs          5 of 7 items passed, 1129 s
   FAIL  electrical   15 of 22 items passed, 1566 s
   OPEN  slack        44 of 54 items passed, 1568 s
   OPEN  ir           0 of 3 items passed, 5412 s
   FAIL  routing      4 of 8 items passed, 8843 s
   FAIL  levels       0 of 1 items passed, 0 s
   SIGNOFF FAIL ring_top (not signed off): 22 passed; failed: crossings, routing, lvs, electrical, levels; open: ir, slack

The table gives each failing check, what was done about it and how that
was checked.

===========  ===============================================  ==============================
Check        Items and cause                                  Since
===========  ===============================================  ==============================
crossings    ``scan_in[3:0]`` into tile 0's ``w_scan_in``,    listed as static in the
             asynchronous once the SDC cut their setup in     configuration; ``--only
             the mission modes                                crossings`` passes (run
                                                              cross-top-1)
lvs          wells: the 2,024 n-wells of the eight tiles,     the top places the tile's tap
             which the top did not count as tapped while its  master; ``--only lvs,drc`` on
             own taps were ``TAPCELL_ASAP7_75t_R`` and the    the rebuilt top passes wells
             tile's ``_L``                                    and DRC (run taps-top-1)
lvs          shorts: ``_06361_`` to ``net24215`` on M2        open, in ``signoff/pending``
routing      3 metal spacing and 1 short on M4 at header      open, in ``signoff/pending``
             SRAM pins, 1 short on M2 in the south strip
electrical   slew over 320 ps at 12 pins at the slow          open, in ``signoff/pending``
             corner; ``s_axi_araddr[7]`` without a port
             buffer; 3 stale pending rows
slack        setup -159.2 ps at the slow corner (through      open, in ``signoff/pending``
             bus into tile 0), hold -11.8 ps at the fast
             one (engine inputs)
ir           VDD 12.57%, VDD_ME 8.41%, VSS 9.14% against      open, in ``signoff/pending``
             1.9% (VSS was 353%)
levels       the tile's run had been written to another       ``--only levels`` passes with
             folder than ``build/signoff/ring_tile``, where   the run in that folder (run
             the check looks, and where ``make signoff``      levels-top-1)
             writes it
===========  ===============================================  ==============================

Taps carry no logic, and with the tile's tap master the flow rebuilt the
top of run top-22 exactly: its DEF differs only in the names of the tap
and filler masters, so every other result of run signoff-top-2 holds for
it. An n-well inside the tiles was first shown to pass with the top's
taps renamed alone (run lvs-top-1). While run signoff-top-2 was going, a
rebuild of the placed top's reports also rewrote the tile's files; their
content was unchanged (the tile's netlist, database and views by
checksum, its GDS by the checksum that run signoff-tile-4 recorded). The top's ``--record`` wrote its
figures to ``runs/signoff.csv`` (committed as the command wrote it).

4 Runs of revision 3
====================

Both levels were rebuilt on revision 3 of the design specification and
run through the sign-off command again: the tile whole (run
signoff-tile-7, on run tile-32, ``--record``), the top item by item on
its last layouts (runs signoff-top-3 on run top-33 and signoff-top-5 on
run top-35, each ``--only`` the checks that had failed or were open).
Three other runs were stopped: signoff-tile-5 (run tile-26) once its IR
drop had failed, signoff-tile-6 (run tile-31) once its hold had failed,
and signoff-top-4 (run top-34) for the next layout; a first start of
signoff-top-5 was ended by the machine's memory after two checks, while a
whole tile run and the landing's checks ran beside it, and was started
again.

The table gives what each run found.

==================  ===============================================  ====================
Run                 Result                                           Layout
==================  ===============================================  ====================
signoff-tile-5      IR fails: VDD_ME 0.65%, VSS 0.69% against 0.5%   tile-26
                    at a clock leaf buffer by the north VDD_ME
                    region's outer edge; slack, routing, DRC, LVS,
                    equivalence, bench, coverage, power, mutants
                    and gate-level simulation pass
signoff-tile-6      hold -2.4 ps at the fast corner in ``me_off``    tile-31
                    on 33 engine inputs; routing and the rest run
                    pass
signoff-top-3       setup -1.2 ps at the slow corner in ``func``     top-33
                    (ring master to the west end's lane register, 2
                    ends); every other slack item, LVS and
                    electrical pass, and their pending rows are
                    stale
signoff-top-5       slack, LVS and electrical pass: setup +3.4 ps    top-35
                    at the slow corner, hold +6.5 ps at the fast
                    one, in every mode
==================  ===============================================  ====================

.. code-block:: text

   signoff-top-3  fail setup/func/SS: -0.001165 ns (at least 0), u_ring_master.tx_flit[0]$_DFF_P_/QN
                  to u_west_end.l0_flit[23]$_DFF_P_/D; 2 of 41366 endpoints miss, by 0.001808 ns in all
   signoff-top-5  FAIL  slack  54 of 64 items passed: the ten that fail are pending rows with nothing
                  left under them
   signoff-tile-6 fail hold/me_off/FF: -0.002449 ns (at least 0), n_tx_flit[3] to
                  u_me.u_north.tx_flit_q[3]$_DFF_P_/D; 33 of 10889 endpoints miss

5 Whole run of the top
======================

The top was run whole with ``--record`` on the layout of run top-38
(run signoff-top-9, 2 h 41 min on 8 jobs, beside other work). The
verdict is SIGNOFF FAIL: 25 checks pass, slack and levels fail, and IR
and goals are open. The checks and their results are given below.

==========================================  =====================================================
Checks                                      Result
==========================================  =====================================================
lock, size, structure, design, equiv,       pass
rtl, bench, coverage, gatesim, crossings,
mutants
lvs, drc, routing, placement, macros,       pass (DRC 2,967 s, the clock check 9,357 s)
grid, parasitics, power
electrical, corners, clocks, constrained,   pass
sdc, exceptions
slack                                       fail: setup -1.3 ps on one end in ``func`` and
                                            ``me_off`` at SS, tile 0's ``w_sts_out[6]`` into
                                            the ``SPILLS`` counter; hold +9.3 ps
ir                                          open: VDD 5.86%, VDD_ME 25.91%, VSS 6.56%
goals                                       open: die area 135,788.6 um2 against 133,200
levels                                      fail: the tile's whole run (signoff-tile-7) ends in
                                            FAIL on its outline goal, and ``rtl/`` changed
                                            while this run went on (the event counters, which
                                            the tile does not hold)
frozen, rebuilt, antenna, faults, record    N/A; the run wrote 17 figures to
                                            ``runs/signoff.csv``
==========================================  =====================================================

The registers in front of the event counters took the setup miss away
(run signoff-top-10 on top-39, ``--only``), which then missed by 2.2 ps
on the mailbox's read into the AXI read data. Run signoff-top-13 ran
DRC, routing, power and IR on top-39 (below). A run of the same checks
and slack on the trial layout top-42 (run signoff-top-12) was ended by
the machine's memory while a flow and flat timing ran beside it (record
"Top power grid and clock balance, third pass").

.. code-block:: text

   signoff-top-9   SIGNOFF FAIL ring_top (not signed off): 25 passed; failed: slack, levels;
                   open: ir, goals; not applicable: frozen, antenna, rebuilt, faults, record
   signoff-top-9   fail ring_tile: build/signoff/ring_tile/report.json says FAIL, but changed
                   since: rtl/event_counters.sv

Run signoff-top-13 ran routing, power, IR and DRC on top-39, with the
tile's own run in the build. Routing and power pass; IR reads VDD 5.81%
(40.7 mV at header SRAM 2), VDD_ME 25.09% (176 mV at tile 4) and VSS
6.47% (45.3 mV at header SRAM 2). DRC passes (2,348 s).

6 Whole run from a clean checkout
=================================

``make signoff`` ran from a clean checkout of commit ``a3e1b85`` into an
empty build folder, on 8 sign-off jobs beside other work: synthesis and
both flows (layouts tile-32 and top-50, the latter equal to the layout
of run signoff-top-20 to the byte), the tile's whole sign-off run
(signoff-tile-8, 57 minutes), the top's (signoff-top-22, about 2 h 40 min)
and the own checks. Both levels end in SIGNOFF OPEN, with nothing
failing that the pending list does not hold. The tile is open on its
outline goal alone. The top is open on its static IR drop, on the
levels check, since the tile's run is open, and on its outline goal;
its setup and hold slack pass in every mode and corner (setup +1.1 ps
and hold +7.7 ps at worst), as do LVS, DRC, routing and the clock check.
Both runs wrote their figures to ``runs/signoff.csv``.

==========================================  ==================  ==================
Checks                                      signoff-tile-8      signoff-top-22
==========================================  ==================  ==================
lock, size, structure, design, equiv, rtl,  pass                pass
bench, coverage, gatesim, crossings,
mutants
lvs, drc, routing, placement, grid,         pass                pass
parasitics, power
macros                                      N/A                 pass
electrical, corners, slack, clocks,         pass                pass
constrained, sdc, exceptions
ir                                          pass (0.36%)        open: VDD 5.81%,
                                                                VDD_ME 25.09%,
                                                                VSS 6.47%
levels                                      N/A                 open (the tile's
                                                                run is open)
goals                                       open: 9,511.9 um2   open: 135,668.9 um2
frozen, rebuilt, antenna, faults, record    N/A                 N/A
==========================================  ==================  ==================

.. code-block:: text

   signoff-tile-8  SIGNOFF OPEN ring_tile (not signed off): 26 passed; open: goals; not applicable:
                   frozen, macros, antenna, rebuilt, levels, faults, record
   signoff-top-22  SIGNOFF OPEN ring_top (not signed off): 26 passed; open: ir, levels, goals; not
                   applicable: frozen, antenna, rebuilt, faults, record
   signoff-top-22  PASS  slack  54 of 54 items passed; PASS  clocks  24 of 24 items passed;
                   PASS  drc  3 of 3 items passed
