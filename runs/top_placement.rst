.. ==========================================================================
.. top_placement.rst             Top floorplan and placement
.. ==========================================================================

=============================
Top floorplan and placement
=============================

The SRAMs may not be turned by 90 degrees in this FinFET kit, so the
256x128 macros stand upright at 84 um and set the top's height. The first
floorplan gave 8 rows under the SRAMs and 10 over them, and the
west-region early route overflowed on about 230 global-route edges: over
the SRAMs only M6 runs horizontally, and the through bus, the AXI wires
and the bank wires all cross there. With 14 rows under and 16 over, the
die became 92.34 um high, and the early route reached every SRAM pin.

The second problem came with the real tile abstract in place of the
planned outline. The tile's M6 supply straps come in close pairs (VSS
0.384 um below VDD or VDD_ME), which the first strap plan read as two
straps too close for M8:

.. code-block:: text

   M8 straps at 21.033 and 21.417 um are too close

The strap plan now reads each net's M6 shapes from the tile LEF and gives
each pair position one M8 strap of the net with the fewest so far, 11
over the tile row. A check of every tile supply pin against the built
grid reports 24 pins, none unfed, and no M8 strap that lies on no tile
strap of its net; it stopped the stage once on a grid in which the
generator had added a strap of its own.

The isolation audit (``scripts/check_isolation.py``) then found 15
always-on repair buffers on VDD_ME nets, where the nets from the engine
port buffers in the strips' VDD_ME rows cross the always-on rows to the
tiles' engine pins:

.. code-block:: text

   isolation: ring_top cells 55175, clamped inputs 0, unclamped VDD_ME-to-VDD loads 15, cells on wrong rows 0
   isolation: MISS net net173 from VDD_ME reaches VDD rebuffer13146/A without a clamp

Those 7,808 nets are now held from repair, and the audit finds nothing.
Worst setup slack went from +38.6 to +27.8 ps.

The table gives the placed top at the slow corner with ideal clocks.

===========================================  ===================
Figure                                       Value
===========================================  ===================
isolation faults                             0
die                                          1340.50 x 92.34 um
channel between tiles                        8.26 um
top's own cells after synthesis              24,914
placed standard cells (with port buffers)    43,641
utilization of the west region               44.6%
worst setup slack                            +27.8 ps
worst hold slack (forwarded clock, no tree)  -8.0 ps
global route overflow                        0
west-region early route, SRAM pins reached   1,364 of 1,364
===========================================  ===================

The west-region early route still overflows on 151 edges (M2 46, M4 46,
M6 59), worst at 123% near (134, 7) um, at the foot of the header SRAM
column; detailed routing of the top has not been tried. The clock tree,
the top's scan chains and the IR analysis with the bump map were not run.
