.. ==========================================================================
.. top_second_pass.rst           Shared rails, scan inputs, hold into tiles
.. ==========================================================================

=================================================
Top shared rails, scan inputs and hold into tiles
=================================================

Runs top-18 to top-22 took up three items of the first full sign-off run
of the top (run signoff-top-1): the VSS drop on the south strip, the
mission-mode setup miss at the scan inputs and the hold misses at the
tiles' engine inputs. Figures are from the flow's own reports, setup at
the slow corner and hold at the fast corner.

1 Shared VSS rails
==================

The drop of 2.47 V on VSS lay along the whole rail at y = 2.16 um from
x = 140 um to the east edge, and the rail at y = 90.18 um read 1.34 V.
Each is the VSS rail between a strip's last VDD_ME row and the first
always-on row. The supply regions end 50 nm short of it, so it belongs to
the always-on grid, but that grid's M5 straps started at the next VSS rail
inward (2.677 um), and the strip's own VSS straps ended at 1.643 um:

.. code-block:: text

   VSS M5 302832 517 302952 1643       (strip grid)
   VSS M5 302832 2677 302952 7616      (always-on grid)
   VSS M2 141804 2151 1442448 2169     (shared rail, no via up)

A region edge 50 nm past the rail instead left four tap cells of the
strip unconnected (PSM-0069). The grid stage now draws each always-on VSS
strap that ends next to a shared rail on to it and copies the strap's via
stack from the next VSS rail, two rows in: 249 straps on each side. The
stage fails if one is left out. The drop itself is measured by the next
sign-off run.

2 Scan inputs in the mission modes
==================================

In mode ``func`` sign-off timed ``scan_in[2]`` into tile 0's
``w_scan_in[2]`` at -168.1 ps, and ``scan_in[4]`` into an AXI register's
``SI`` pin at -72.4 ps, with the misc ports' budget of 354 ps. The scan
inputs carry no data while ``scan_en`` is low, so the top's SDC now cuts
the setup side of paths from ``scan_in`` in ``func`` and ``me_off``, and
keeps hold. The new scan-input check traces the claim in the routed
netlists: every scan input reaches only ``SI`` pins or a tile's
``w_scan_in``, and every ``SE`` pin and every tile's ``w_scan_en`` hangs
on the scan enable through buffers, or through inverter pairs where the
tile's repair put them:

.. code-block:: text

   scan inputs: ring_tile 4 scan inputs end on 4 pins, 9584 scan enable pins traced
   scan inputs: ring_top 6 scan inputs end on 6 pins, 12384 scan enable pins traced

It failed as it should on a copy of the tile's netlist with a gate input
on a scan input's buffer, on one with a single inverter in the enable
tree, and on one with a statement that it cannot read.

3 Hold into the tiles
=====================

The tree stage repairs hold on the top's own paths only and cuts the
checks into the tiles. With the routed tile's views the old reason for
the cut was void, so it was lifted:

==========  ==================================  =========  =========  ======  =====
Run         Hold repair into the tiles          Setup      Hold       Over-   DRC
                                                (ps)       (ps)       flow
==========  ==================================  =========  =========  ======  =====
top-17      none (cut)                          -165.3     -15.4      58      5
top-18      all paths, margin 5 ps              --         -37.4 [1]  --      --
top-19      own paths first, tiles at 0 ps      -159.3     -15.6      45      9
top-20      as top-19, with delay cells         -208.4     +0.1       82      5
top-21      none (cut), rails and scan inputs   -203.9     -24.0      61      6
top-22      as top-21                           -203.9     -24.0      61      6
==========  ==================================  =========  =========  ======  =====

[1] after the tree; the route of run top-18 was not read.

Run top-18 stopped at the repair's buffer limit (10,897 buffers, 5,960
ends). Run top-19 repaired the top's own paths with margin first and the
tile inputs at zero margin next, freeing the engine nets for that step
and fencing their new buffers into the strips (7,817 of them), and again
stopped at the limit (12,016 buffers). With the delay cells freed, run
top-20 closed hold with 6,194 of them, but setup then failed on the
engine inputs:

.. code-block:: text

   284.0 1188.0 ^ input external delay
    36.5 1233.0 ^ input1313/Y (BUFx2_ASAP7_75t_L)
    89.3 1322.2 ^ hold49180/Y (HB3xp67_ASAP7_75t_L)
   110.4 1432.6 ^ hold49181/Y (HB2xp67_ASAP7_75t_L)
                1228.4   data required time
                -208.4   slack (VIOLATED)

Without the two delay cells this engine input arrives at 1,233.0 ps
against 1,228.4 ps, so it misses setup by 4.6 ps at the slow corner while
it needs about 25 ps more delay at the fast corner. The tile closes its
engine inputs against its own clock with a minimum budget of 0, and at
the top the 5% derate also acts on the top's tree, 904 ps to the
reference register and 500 ps to the tile's clock pin at the slow corner,
so the engine inputs have no window left at the top. The cut stays, with this reason, and the engine inputs' hold and
setup are an open item of the budget split between tile and top.

4 Results and what is open
==========================

Run top-22 is the build of commit ``2cef55d`` (top-21 with a comment
changed), and the one signed off in run signoff-top-2. Placed setup is
-53.7 ps (TNS -3,594 ps). After routing, setup misses by 203.9 ps at the
slow corner, the worst on the ring master's lane registers into tile 0,
whose path holds five BUFx2 repeaters with up to 150 ps of slew, and on
the top's own paths by 160.2 ps. The router left 6 violations, two of
them shorts, so the flow's extraction kept no parasitics and these
figures are from estimates (top-17 was extracted). Runs top-19 to top-22
spread from -159 to -208 ps on small changes away from the failing
paths, so the top's routed setup is not yet a stable figure.
