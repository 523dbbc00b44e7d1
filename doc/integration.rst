.. ==========================================================================
.. integration.rst               Notes for chip integration of RING
.. ==========================================================================

=============================
RING integration notes
=============================

1 Block
=======

``ring_top`` is delivered as a hard macro with its own power grid up to
M9, signal routing up to M7, and the eight ``ring_tile`` instances inside.
It sits on the spine between the two engine rows. Engine ports face the
engines: ``eng0_`` to ``eng7_`` on the north edge, each above the tile
that serves it, and ``eng8_`` to ``eng15_`` on the south edge, ``eng15_``
at the west end. The through bus enters on the west edge and leaves on
the east edge. AXI4-Lite, clock, reset, regulator and scan-in ports are on
the west edge, scan-out on the east edge.

2 Clocks
========

The table below lists what the chip must provide and what it receives.

==================  ========  ================================================
Clock               Period    Notes
==================  ========  ================================================
``clk``             0.709 ns  from the chip's clock tree; the block balances
                              its own tree to every tile
``s_axi_aclk``      1.418 ns  output: the AXI master runs on this pin, and
                              every ``s_axi_`` input and output is timed
                              against it (709 ps outside the block)
``scan_clk``        10 ns     on ``clk`` in shift mode
==================  ========  ================================================

The AXI master must not divide ``clk`` on its own: its phase would be
unknown to the block, and an input could arrive on the capture edge.

3 Resets
========

``rst_n`` must be held for at least 16 ``clk`` cycles and
``s_axi_aresetn`` for at least 4 ``s_axi_aclk`` cycles. Both are
synchronous. ``s_axi_aresetn`` must be driven from the ``s_axi_aclk``
domain. At power-on both may be asserted together; the block then holds
``s_axi_aclk`` low until ``rst_n`` or ``s_axi_aresetn`` is released, and
keeps the AXI slave in reset for 8 more ``s_axi_aclk`` edges after both
are released. The effect of each reset alone is given in the RING
interface specification, section 8.

4 Supplies and power sequence
=============================

VDD is always on, VDD_ME is switched by the board regulator, and VSS is
common. VDD_ME reaches the block from bumps only. The regulator's enable
is ``me_power_en`` (registered, high to power up), and its status
``me_power_good`` is read through a two-stage synchronizer, so it may
change at any time. The block waits for ``me_power_good`` to fall before
it powers up again. In ``test_mode`` the block holds ``me_power_en``
high.

The UPF of the hand-off describes two domains: the always-on domain on
VDD and the engine domain on VDD_ME, which holds every tile's
``me_domain`` instance and the top's engine port buffers. Isolation cells
are instantiated in the RTL (``iso_clamp``), enabled from the always-on
control chain, so no isolation strategy is added by the flow. Engine
ports are VDD_ME on both sides and need no isolation at the chip level
as long as the engines are on the same switched supply.

5 Engine links
==============

An engine must treat ``link_ready`` low as a reset of its link: it
reloads its transmit credits to the egress depth, drops any receive
credits it has granted, and sends nothing until ``link_ready`` is high
again. The egress depth is the block's ``MSG_DEPTH``.

6 Test
======

``scan_en`` and ``test_mode`` are static during shift. Six chains run
west to east: four through the tiles (two always-on, two VDD_ME) and two
through the top's own flops. Chains invert, because the kit's scan flop
has only an inverted output.

7 Hand-off views
================

7.1 Views
---------

``make handoff`` writes the views of both levels into ``build/handoff/``,
from the tile after its ECO stage and from the routed top, and reads each
view back with a tool that uses it. A view that does not read back fails
the target, and a check that cannot run fails too. The top's views count
each tile through the tile's own views. The top is timed, and its
Liberty model written, with the tile's Liberty model of the same corner
loaded, and the top's abstract, netlist and SDC name the tile as a
macro.

The views of each level are listed below, where ``LEVEL`` stands for
``ring_tile`` or ``ring_top``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Read back by
   * - GDS, merged with the kit's cells and the tile
     - ``LEVEL.gds``
     - KLayout. The level must be the only top cell, with its outline
       equal to the LEF's SIZE within one grid step, and no cell below it
       may be empty but the SRAMs, which have no layout in the kit.
   * - LEF abstract
     - ``LEVEL.lef``
     - The router, with the netlist. Every signal pin must be a port of
       the same direction and every port a pin, and the abstract must hold
       a power pin, a ground pin and obstructions.
   * - Liberty model at SS, TT and FF
     - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - The router, in a wrapper, against the routed level with its
       parasitics (section 7.3).
   * - Netlist, routed, with scan
     - ``LEVEL.v``
     - The router, with the abstract and with each SDC.
   * - Parasitics
     - ``LEVEL.spef``
     - The router, on the routed database. No more than 1% of the nets
       may have a driver without parasitics, as nets without load have.
       The model check's routed timing reads it too.
   * - SDC of ``func``, ``me_off`` and ``shift``
     - ``LEVEL_func.sdc``, ``LEVEL_me_off.sdc``, ``LEVEL_shift.sdc``
     - The router, on the netlist. Any warning of an object not found
       fails.
   * - UPF
     - ``LEVEL.upf``
     - The router's ``read_upf``, on the routed database, which must then
       hold a power domain.

The netlists hold the fill and tap cells as instances without signal
pins. The top's GDS holds the SRAMs as empty cells, into which
integration merges the SRAMs' own layout.

7.2 Parasitics and constraints
------------------------------

The kit has one set of RC rules, so one extraction of each level serves
all three corners, and each level has one SPEF. The tile's is the flow's
extraction after the ECO stage. The top's flow keeps no extraction of a
layout with router shorts, and the open extractor then reads the routed
DEF with the same rules. That SPEF holds the shorted nets as drawn.

Each SDC is the level's constraints read in one mode on the routed level
with its parasitics at the slow corner, and written out with every
object named. The port budgets count from the mean clock arrival at the
registers, so the file names as reference pin the register whose arrival
lies nearest that mean. Clocks are propagated. The UPF files are the
ones written beside the RTL, copied unchanged, and the target stops
with a message that names a missing one.

7.3 Liberty models and their check
----------------------------------

Each model is written in mode ``func``, each corner in a run of its own, since with
several corners loaded the fast model would get the slow delays. The
model counts no driving cell. Its inputs see a 10 ps slew, and its
outputs drive the SDC's 5 fF. Its setup and hold arcs count the SDC's OCV
derates and its clock-to-output arcs do not, so the level above times it
with the SDC's derates, as it times its own cells. The top's model
has one clock pin, ``clk``, and carries the divided clocks ``aclk`` and
``s_axi_aclk`` as arcs of it. A model holds no path exception that ends
inside its level, so the multicycle paths of the AXI slave and the
maximum delay of ``me_power_good`` are timed in the top's own timing and
not through its model.

The check times both sides in the same context, which is the ``func``
SDC without port budgets and driving cells, with zero input and output
delays from ``clk`` on every other port and a 10 ps input slew. One side is the
routed level with its SPEF at the model's corner, the other a wrapper
module that holds one instance of the model, with the same context less
the objects inside the level. For each input bus and each output bus it
takes the worst setup and the worst hold slack at each capture clock,
a clock generated inside the level counting as ``clk``. A slack on one
side without its match on the other fails.

The tolerance is 10 ps, 1.4% of the period and half the 21 ps setup
uncertainty. It covers the largest difference seen on the ports that the
model times from ``clk`` alone, 6.8 ps (the tile's ``n_rx_credit`` hold
at SS, where the model is pessimistic), with room for a new layout. A
model at another corner misses it by tens to hundreds of ps.

The record "Own sign-off checks and first runs", section 8, gives the
results on the current layouts, with the top's open differences.
