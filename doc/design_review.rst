.. ==========================================================================
.. design_review.rst             Review findings of the RING plan
.. ==========================================================================

===================
RING design review
===================

1 Scope
=======

The plan was reviewed against the requirements alone, by working concrete
cases through it: ordinary operation, limits and mode changes, and
budgets. A second review added six cases. Every finding below held for
the plan as first written, and the fix stands in the RING design
specification or the RING interface specification. The last column names
the test or run that covers the case; the status of each run is kept in
the run records and in the README.

2 Ordinary operation
====================

The findings on normal message traffic are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - O1
     - A returned flit overtakes an earlier flit of the same source: it returns on the other lane into another queue, or a later lane-1 flit leaves after spill mode ends early
     - serious
     - one ejection queue per engine, written by both stops in arrival order; spill mode ends only when the last returned flit leaves; local flits obey spill mode
     - bench ``test=order``; message model order invariant
   * - O2
     - Passing priority starves downstream stops: engines 2 and 13 stream to tile 7 and tiles 3 to 6 never insert
     - serious
     - bounded wait, then a slot reservation sent upstream on the credit lane
     - bench ``test=fairness``; pipeline model wait bound
   * - O3
     - Spill mode never ends under steady load: the agent returns one flit per reserved-slot loop
     - serious
     - while in spill mode freed slots are lent to the agent and sources' credits are held back
     - bench ``test=spill_pause``; workload ``delivered_per_cycle``
   * - O4
     - 17 sources x 4 credits exceed the agent's 64 rows when an engine addresses itself
     - serious
     - an engine's sources are the other 15 engines and the ring master; self-addressed flits are discarded at egress and counted
     - message model capacity bound; bench ``test=errors``
   * - O5
     - One insertion queue couples destinations: a flit without credit blocks flits that hold one
     - minor
     - the credit is taken before a flit enters the insertion queue
     - bench ``test=errors``

3 Limits, errors and mode changes
=================================

The findings on resets, power and test modes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - L1
     - Power-up never applies the VDD_ME reset, since the synchronous reset is released before the clock restarts; a quick power-up restarts on a decaying rail
     - serious
     - the VDD_ME clock starts with the reset held for 32 cycles; power-up waits for ``me_power_good`` to fall
     - power-down run; bench ``test=power``
   * - L2
     - Spill FIFO overflow at 68 credits
     - serious
     - as O4
     - as O4
   * - L3
     - Scan shift drops VDD_ME or clamps every chain when ``me_power_en`` and isolation are shifted
     - serious
     - in ``test_mode`` gates after the registers hold the supply on, isolation off and the VDD_ME reset inactive
     - scan shift simulation with random data
   * - L4
     - ``aclk`` is unclocked in shift, its phase is unknown at the ports, and a divider reset on one domain's reset stops ``aclk``
     - serious
     - ``aclk`` from a clock gate with test enable, forwarded on ``s_axi_aclk``; divider reset only while both resets are asserted
     - shift-mode sign-off timing; bench ``test=resets``; AXI port budgets
   * - L5
     - Always-on engine state outlives a power cycle, so a fresh engine gets stale messages or the spill count wraps
     - serious
     - engine-bound flits are discarded while isolated; the VDD_ME reset clears credits, spill state and the agent's FIFOs together
     - power-down run; message model flush; bench ``test=power``

4 Budgets
=========

The findings on timing, power and floorplan budgets are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - B1
     - A linear clock trunk staggers the tiles by 55 to 70 ps each, against about 30 ps allowed at each end of the through bus
     - serious
     - balanced binary tree from the middle of the row with equal wire to each tile
     - flat timing script; skew and insertion delay measurement at both corners
   * - B2
     - The top's IR share can't be met with the bumps available, and the power estimate was low
     - serious
     - queue-entry clock gating; bumps split by current; tile/top split set again from the first tile drop
     - sign-off ``ir`` at both levels with the bump map as sources; first power run
   * - B3
     - The always-on band can't hold the through wiring (930 wires for 850 tracks)
     - serious
     - the through bus runs on M6 over the engine regions to registers in the east column; track budget per layer
     - tile's first global-route congestion report; isolation audit
   * - B4
     - The west-region SRAM placement fails: pins face the die edge, M6 lacks tracks for the bus
     - serious
     - superseded by R1 below
     - west-region early route; floorplan check of macro orientation
   * - B5
     - The AXI budget holds in only one divider phase
     - serious
     - as L4
     - as L4

5 Second review
===============

The six cases of the second review are listed below, each with its
settlement in the design.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - Return credits are lost: a spilled flit still travelling finds none, or slots given back late stay with the agent
     - serious
     - the agent gives back every credit it holds while its FIFO is empty, late ones too; the tile lends a given-back slot again while spills are outstanding
     - message model; bench ``test=spill_return``
   * - R2
     - Engine links have no reset indication, so flits and credits are lost at every reset
     - serious
     - registered ``link_ready`` per engine port, low while in reset or isolated; the engine reloads its credits while it is low
     - bench ``test=resets``
   * - R3
     - Power-up releases the VDD_ME reset before isolation, so accepted flits vanish at the clamps and credits are lost
     - serious
     - isolation is released with the clock running and the reset held, then the reset; engine-bound flits are discarded until the reset is released
     - power-down run; bench ``test=power``; message model flush
   * - R4
     - A joint reset stops ``aclk`` or doubles it, so the AXI registers are never reset
     - serious
     - phase register reset to 0; after a joint reset the AXI logic is held in reset for 8 ``aclk`` edges from the ``clk`` side
     - bench ``test=resets``
   * - R5
     - SRAMs rotated by 90 degrees can't be built in a FinFET process
     - serious
     - macros only R0, R180, MX or MY, upright in pairs facing vertical channels; the top's height and the west region are set again
     - floorplan check of macro orientation; west-region early route
   * - R6
     - A reservation stops at a stop with no slot to give and starves an engine
     - serious
     - a stop forwards a reservation upstream, through the east turn, unless it has an unmarked empty slot; the west-end injector marks its next slot
     - pipeline model wait bound; bench ``test=fairness``

6 Review of revision 3
======================

Revision 3 of the plan followed the first full pass of both levels to
GDS and sign-off. It moved the through-bus registers behind the tiles'
west pins, the clock pin to the middle of the north edge, every engine
input to a register right behind its pin, and the SRAM and west-end
registers beside their loads. One review of the revision found the four
cases below, each fixed in the plan before the layouts were rebuilt.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - V1
     - Hold from the west end's registers into tile 0 can't be repaired when the two clock branches part at the root and the top repairs no hold into tiles: about -19 ps at the fast corner on some 170 lane inputs
     - serious
     - the west region's clock branch leaves at tile 0's node, and the top repairs hold on every path it launches into a tile, on its own side of the pin
     - sign-off hold at the fast corner in every mode; flat timing; no hold cut in the flow's tree stage
   * - V2
     - Tile 7's through-bus end, about 300 ps of path and 55 ps of OCV against 369 ps, fails by about 16 ps at a 30 ps clock offset
     - serious
     - the east end budgets its OCV; the crossing's driver and the register are sized so that tile 7's output keeps at least 20 ps of slack with its clock offset
     - sign-off setup at the slow corner on ``tbus_out_*``; flat timing
   * - V3
     - An 8 um west column that holds the through-bus registers fills to 81 to 86%
     - moderate
     - the west column is widened and the east one narrowed; a through-bus input's minimum budget is the neighbour's measured shortest crossing
     - utilization of each tile region in the floorplan check; tile sign-off hold
   * - V4
     - Registers beside the SRAMs miss the macros' 50 ps hold by about 40 ps at the fast corner on 1,360 inputs
     - moderate
     - each SRAM's clock pin leads its input registers by about 50 ps at the fast corner
     - sign-off hold at the fast corner at the SRAM pins; hold-cell count of the top's tree stage in the run record

The cases were run on layouts tile-32 and top-55, with the results below
(runs signoff-tile-9 and signoff-top-26, flat timing with the parasitics
of signoff-top-26, and the tile's floorplan check).

.. list-table::
   :header-rows: 1
   :widths: 5 80 15

   * - ID
     - Result
     - Status
   * - V1
     - hold from ``u_west_end`` into tile 0 at FF +79.6 ps in ``func`` and ``shift`` (``w_l0_flit_in[73]``); hold +0.6 ps at worst in every mode and corner, flat timing included; the tree stage cuts no hold
     - met
   * - V2
     - ``tbus_out_*`` setup at SS +150.0 ps at the top (``tbus_out_data[405]``), ``tbus_in_*`` into tile 0 +14.0 ps; flat timing meets setup in every mode (+0.5 ps)
     - met
   * - V3
     - tile west column 82.6% placed and east column 73.7%, against 83% a region; tile sign-off hold +3.0 ps at FF
     - met
   * - V4
     - hold at the SRAM pins at FF +0.6 ps (header SRAM 3's ``we_in``); 2,612 hold cells after the top's tree stage, 4,289 in the final layout
     - met

Every result holds at sign-off, but the hold margin at the SRAM pins is
thin: header SRAM 3's ``we_in`` is an input that the flow's own view
reads with more margin than sign-off does.
