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

The Makefile builds, for both levels: GDS, LEF, Liberty for the slow and
fast corners, the routed netlist, SPEF and the SDC of each mode. The
hard macro's Liberty is written from an SDC without driving cells, one
corner at a time.
