.. ==========================================================================
.. tile_domain_assignment.rst    Always-on cells in the VDD_ME regions
.. ==========================================================================

=========================================
Always-on cells in the VDD_ME regions
=========================================

The floorplan check (``scripts/check_floorplan.py``) on the first placed
tile reported 726 always-on cells inside the VDD_ME regions, for example:

.. code-block:: text

   floorplan: MISS always-on cell _13633_ (XNOR2x2_ASAP7_75t_SL) in a VDD_ME region at (84.89, 42.66)
   floorplan: MISS always-on cell _13070_ (OA21x2_ASAP7_75t_SL) in a VDD_ME region at (81.22, 42.39)
   floorplan: ring_tile FAIL (726 faults)

The flow's own supply check had passed, because it compared each cell's
group with its region, and these cells had been put into the VDD_ME
groups. Tracing ``_13633_`` in the netlist showed it driven by the clamp
``u_clamp_ring.g_bit[7].u_and``. After placement the flow moved every
cell without a group into the group of its driver, to keep repair buffers
on the supply of the logic before them. Always-on cells have no group by
design, so the clamps, which are driven from VDD_ME, were pulled into the
VDD_ME groups, and their always-on fan-out followed.

Every synthesized cell is now marked at the floorplan, and only cells
that the flow adds later follow their driver. The check then passed:

=========================================  ======  =====
Figure                                     Before  After
=========================================  ======  =====
always-on cells in VDD_ME regions          726     0
west pins without a mirrored east pin      0       0
utilization of the die (%)                 62.7    62.5
placed worst setup slack (ps)              +27.5   +31.2
=========================================  ======  =====

The isolation audit of the routed tile, which would also catch a VDD_ME
net buffered in the always-on band, has not been run yet.
