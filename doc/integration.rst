.. ==========================================================================
.. integration.rst               Notes for chip integration of RING
.. ==========================================================================

=============================
RING integration notes
=============================

1 Block
=======

``ring_top`` is delivered as a hard macro. It sits on the spine between
the two engine rows, with the north engine row above it and the south row
below. It holds eight hardened ``ring_tile`` instances in one row, eight
SRAM macros in its west region, and its own logic. The engine side of
every tile and the top's engine port buffers are on the switched supply
VDD_ME. Everything else is on the always-on supply VDD.

The two levels are listed below. Sizes are those of the tile's abstract
of run tile-35 and of the top's floorplan on that tile (run top-72).

=====================  ==================================  ============================================
Item                   ``ring_top``                        ``ring_tile``
=====================  ==================================  ============================================
size (um)              1,473.12 x 92.34                    143.316 x 66.42
instances              one                                 ``u_tile_0`` to ``u_tile_7``, west to east
placement              on the chip's spine                 pitch 151.632 um from x = 257.472 um, y = 8.64 um,
                                                           channels of 8.316 um
signal layers          M1 to M7                            M1 to M6
power layers           M1, M2, M8 and M9, bumps on M9      M1, M2, M5, M6
contents               tiles, 4 x 256x128 and 4 x 256x32   two ring stops, queues, credits, NN registers,
                       SRAMs, ring master, spill agent,    scoreboards, one through-bus stage
                       AXI4-Lite slave, power sequencer,
                       clock divider
=====================  ==================================  ============================================

The top's west region, 257.04 um wide, holds the SRAMs and the top's own
logic. The east region is 10.908 um wide. Above the tile row lies a north
strip of 17.28 um, which carries the clock tree, and below it a south strip
of 8.64 um. The outer rows of both strips are VDD_ME rows for the engine
port buffers. The top routes signals up to M7 and its power grid on M8
and M9.

2 Pins
======

All signal pins sit on the die edge. The engine bundles face the engines,
each above or below the tile that serves it, so that engine ``K`` and
engine ``15 - K`` share the same x range. The through bus enters on the
west edge and leaves on the east edge at the heights of the tiles' own
through-bus pins. Control, AXI4-Lite, regulator and scan inputs are on the
west edge, and the scan outputs on the east edge. M4 pins stand on a
0.192 um pitch with bit 0 lowest.

The table below gives the pins by interface. It is read from the placed
top of run top-72 on the views of run tile-35. Coordinates are pin centres in um from
the die's south-west corner.

==================================  =====  ====  =====  =====  ================================================
Interface                           In     Out   Edge   Layer  Position
==================================  =====  ====  =====  =====  ================================================
clock ``clk``                       1      --    north  M5     x = 781.74 
engines 0 to 7, ``eng0_`` to        251    237   north  M5     engine ``K`` over tile ``K``, x from
``eng7_``, each                                                272.556 + 151.632 K to 393.42 + 151.632 K
engines 8 to 15, ``eng8_`` to       251    237   south  M5     engine ``K`` under tile ``15 - K``, the x range
``eng15_``, each                                               of engine ``15 - K``
through bus in, ``tbus_in_*``       576    --    west   M6     ``data[0]`` at y = 73.424 down to ``data[511]``
                                                               at 17.872, ``side[0]`` at 17.744 down to
                                                               ``side[63]`` at 11.152
through bus out, ``tbus_out_*``     --     576   east   M6     the heights of the inputs
reset, regulator, test and scan     10     1     west   M4     ``rst_n`` at y = 34.764, then ``me_power_en``,
in                                                             ``me_power_good``, ``scan_en``, ``test_mode``
                                                               and ``scan_in[5:0]`` up to 36.684
AXI4-Lite ``s_axi_*``               66     42    west   M4     ``s_axi_aclk`` at y = 36.876, the others in the
                                                               order of the interface specification up to
                                                               ``s_axi_rready`` at 57.420
scan out ``scan_out[5:0]``          --     6     east   M4     y = 45.612 to 46.572
supplies VDD, VDD_ME, VSS           --     --    --     M9     over the die, on straps 1.6 um wide on a
                                                               12.8 um pitch in the order VSS, VDD, VSS,
                                                               VDD_ME, with the bumps of section 7.1
==================================  =====  ====  =====  =====  ================================================

Signal pins are 0.024 x 0.24 um on M4 and M5 and 0.032 x 0.24 um on M6.
The block has 9,086 signal pins. The port list and the function of each
port are given in the RING interface specification, section 3.

3 Clocks
========

3.1 Clock entry and tree
------------------------

``clk`` (0.709 ns, 1.41 GHz) enters at the middle of the north edge, over
the root of the top's balanced tree (RING design specification, section
6.3). The root stands over the middle of tile 3 at x = 784.026 um, and the
pin takes the free M5 track nearest to it, 2.286 um to the west. From the
root a binary tree along the north strip gives equal wire to the clock pin
of every tile. The west region's registers and the SRAMs take their clock
from taps at tile 0's node, behind delay stages that bring them to the
tiles' registers.

The tree's insertion delay from the ``clk`` pin is listed below, from the
routed top of run top-72 on the views of run tile-35, with the flow's own
extraction.

======================================  =================  =================
Arrival after the ``clk`` pin (ps)      Slow corner (SS)   Fast corner (FF)
======================================  =================  =================
top's registers, mean                   602.6              376.8
top's registers, range                  582.9 to 677.6     360.2 to 418.8
tiles' registers, mean of each tile     579.2 to 584.2     373.4 to 376.0
tiles' registers against the top's      18.5 to 23.4       0.7 to 3.4
mean                                    early              early
tiles' clock pins                       290.6 to 295.6     192.2 to 194.8
insertion inside a tile                 288.6              181.2
SRAM clock pins                         543.8 to 566.4     336.8 to 347.4
``aclk`` registers, mean                618.9              386.1
``s_axi_aclk`` port                     649.0              401.7
======================================  =================  =================

The insertion inside a tile is the mean arrival at its registers after its
``clk`` pin, with the pin driven by a sharp edge, as the tile's timing
views count it. The tiles' registers are balanced to the mean of the
top's registers, with no lead (RING design specification, section 6.3).

The port budgets of section 4 count from the mean arrival at the top's
registers. The chip therefore treats the ``clk`` pin as a sink whose
insertion delay is that mean at each corner, and balances the registers
on the far side of the engine ports, the through bus and the control
ports to it. The design requires
tiles 0 and 7 to lie within 30 ps of the top's mean (RING design
specification, section 6.3). With the flow's extraction tile 1 reads
23.4 ps early at SS; the own clock check reads the flat timing on
sign-off's extraction, where the tiles are 13.0 to 19.7 ps early (tile 0
14.3 ps, tile 7 16.4 ps; run signoff-top-46's parasitics), and passes.

3.2 Forwarded AXI clock
-----------------------

The AXI4-Lite slave runs on ``aclk``, ``clk`` divided by two by a clock
gate that passes every second rising edge. ``aclk`` leaves the block on
the output ``s_axi_aclk`` (1.418 ns, 705 MHz) from a leaf of the AXI
registers' tree, with the arrival given in section 3.1. The AXI master must run on ``s_axi_aclk``, and
every ``s_axi_`` input and output is timed against the edge at that pin.
The master must not divide ``clk`` on its own, since its phase would be
unknown to the block and an input could arrive on the capture edge. The
block times ``s_axi_aclk`` itself against ``aclk`` so that its insertion
stays within one ``aclk`` period.

3.3 Scan clock
--------------

In mode ``shift`` the scan clock runs on ``clk`` at 10 ns, with
``scan_en`` and ``test_mode`` held high. The divider then passes every
edge, so ``s_axi_aclk`` carries the scan clock too. Six chains run west to
east, from ``scan_in[5:0]`` to ``scan_out[5:0]``. Chains 0 to 3 pass the
same chain of every tile, and chains 4 and 5 hold the top's own flops.
Every chain inverts, because the kit's scan flop has only an inverted
output. The chain lengths are given in the RING design specification,
section 10.

4 Port budgets
==============

A budget is the delay that the chip may spend outside the block. For an
input it runs from the launching edge to the pin, and for an output from
the pin to the capturing edge. Budgets of ``clk`` count from the mean
arrival at the top's registers (section 3.1). The hand-off constraints
name as reference pin the register whose arrival lies nearest that mean.

The budgets of the mission modes ``func`` and ``me_off`` are listed below.
They are set by the top's constraints and its sign-off configuration.

============================  ==============================  ================  ===============  ================
Interface                     Ports                           Counted from      Input max / min  Output max / min
                                                                                (ps)             (ps)
============================  ==============================  ================  ===============  ================
engine ports                  ``eng0_*`` to ``eng15_*``       ``clk``           284 / 0          284 / 0
through bus                   ``tbus_in_*``, ``tbus_out_*``   ``clk``           319 / 0          319 / 0
AXI4-Lite                     ``s_axi_*`` but                 ``s_axi_aclk``    709 / 0          709 / 0
                              ``s_axi_aclk``                  at its pin
reset, test and scan          ``rst_n``, ``scan_en``,         ``clk``           354 / 0          --
                              ``test_mode``, ``scan_in*``
regulator enable, scan out    ``me_power_en``,                ``clk``           --               354 / 0
                              ``scan_out*``
regulator status              ``me_power_good``               none              709 to the       --
                                                                                first stage
============================  ==============================  ================  ===============  ================

``me_power_good`` is asynchronous and enters a two-stage synchronizer, so
only its wire to the first stage is bounded, with no hold check. The
setup of ``scan_in*`` is not timed in the mission modes, where the scan
inputs reach only scan flops that ``scan_en`` deselects, and their hold
is timed. ``s_axi_aresetn`` has two ``clk`` periods, one ``aclk`` period,
into its sample in the ``clk`` domain.

In mode ``shift`` every port has 2,000 ps outside, a fifth of the 10 ns
period, with a minimum of 0, counted from the scan clock.

Every input is driven by a ``BUFx4_ASAP7_75t_L`` and every output drives
5 fF. Clocks carry 21 ps of setup and 8 ps of hold uncertainty. Cells and
nets are derated by 5% early and late, and the SRAMs by 10% (section 10).

5 Resets
========

Both resets are active low and synchronous. Their minimum lengths are
given below, from the RING interface specification, section 8, which also
gives the effect of each reset alone. A shorter reset is not supported.

=====================  ==================  =============================================
Reset                  Minimum             Clock
=====================  ==================  =============================================
``rst_n``              16 ``clk`` cycles   ``clk``, with the budget of section 4
``s_axi_aresetn``      4 ``aclk`` cycles   driven from the ``s_axi_aclk`` domain
VDD_ME reset           32 ``clk`` cycles   internal, driven by the power sequencer
=====================  ==================  =============================================

At power-on both resets must be asserted together at least once, because
only a joint reset clears the divider's phase register. While both are
asserted the block holds ``s_axi_aclk`` low. It restarts when either reset
is released, and the AXI slave stays in reset for 8 more ``s_axi_aclk``
edges and while ``s_axi_aresetn`` is low. A reset of one domain alone keeps
``s_axi_aclk`` running. ``rst_n`` alone also powers VDD_ME down and, once
released, up again when ``CTRL.me_power_req`` is set.

6 Power sequence
================

6.1 Regulator
-------------

VDD_ME is switched on the board. The block drives the regulator's enable
on ``me_power_en``, registered and high to power up, and reads its status
on ``me_power_good``. The board keeps VDD_ME up while ``me_power_en`` is
high. The block reads ``me_power_good`` only while off, in power-up step 1
and in power-down step 5, and ignores it otherwise. In ``test_mode`` the
block holds ``me_power_en`` high. The block has no power switch of its own.

6.2 Software
------------

Software controls VDD_ME through bit 0 of ``CTRL``, ``me_power_req``, and
watches bits 0 ``me_on``, 1 ``me_busy`` and 4 ``rx_stale`` of ``STATUS``
(RING interface specification, sections 4 and 7.1). ``CTRL`` resets to
0x1, so after a reset the block powers VDD_ME up on its own. A write that
changes ``me_power_req`` during a sequence is taken once that sequence
ends.

Software powers the engines down in the steps below.

1. Write ``CTRL`` = 0x0.
2. Poll ``STATUS`` until ``me_busy`` and ``me_on`` are both 0.

The block meanwhile lowers every ``link_ready``, turns isolation on and
discards the flits bound for engines, waits until every tile is empty of
them, stops the VDD_ME clock, asserts the VDD_ME reset, lowers
``me_power_en`` and waits for ``me_power_good`` to fall. Each step waits
16 cycles, but the wait after the tiles report empty, which waits 32. A transmit flit that still waits when the sequence starts is
dropped. Flits from engines stay in the mailbox and set ``rx_stale``.

Software powers the engines up in the steps below.

1. Read ``STATUS``. While ``rx_stale`` is 1, read the mailbox head from
   ``RX_WORD0`` to ``RX_WORD4`` and write ``RX_POP``. The sequencer does
   not start while stale flits remain.
2. Write ``CTRL`` = 0x1.
3. Poll ``STATUS`` until ``me_on`` is 1.

The block meanwhile raises ``me_power_en``, waits for ``me_power_good`` to
rise, starts the VDD_ME clock with the VDD_ME reset held, turns isolation
off, releases the reset, and raises ``link_ready``. Each step waits 16
cycles, but the start of the clock, which waits 32. Every engine then starts with full credits.

A ``TX_SEND`` while VDD_ME is not on is refused and sets ``tx_dropped``,
which ``COUNT_CLEAR`` clears.

7 Supplies and bumps
====================

7.1 Bump map
------------

VDD is always on, VDD_ME is switched, and VSS is the ground of both. Each
reaches the block only from bumps. The bumps are 16 um pads on a 40 um
grid over the die, on M9, in two rows at y = 26.17 and 66.17 um and 37
columns from x = 16.344 to 1,456.344 um. Half are VSS, in a checkerboard.
In each row the free place nearest the middle of each tile's VDD_ME
straps is a VDD_ME bump, at most 40 um from it, and the other free places
are VDD, so that every tile has a VDD_ME bump over both engine bands.
Every pad lands on the M9 straps of its net beneath it over its whole
length, and eight points along each such strap are the feed points of
the sign-off IR analysis, which ``signoff/ring_top.power.toml`` lists.
Over the west region each M9 group's fourth strap is VDD, so that a VDD
pad there covers two VDD straps.

The counts of each rail are given below.

========  =====  ===========
Rail      Bumps  Feed points
========  =====  ===========
VDD       21     264
VDD_ME    16     128
VSS       37     664
========  =====  ===========

The map is listed below by column, with x in um.

==========  ==========  ==========
x           y = 26.17   y = 66.17
==========  ==========  ==========
16.344      VSS         VDD
56.344      VDD         VSS
96.344      VSS         VDD
136.344     VDD         VSS
176.344     VSS         VDD
216.344     VDD         VSS
256.344     VSS         VDD
296.344     VDD_ME      VSS
336.344     VSS         VDD_ME
376.344     VDD         VSS
416.344     VSS         VDD
456.344     VDD_ME      VSS
496.344     VSS         VDD_ME
536.344     VDD         VSS
576.344     VSS         VDD
616.344     VDD_ME      VSS
656.344     VSS         VDD_ME
696.344     VDD         VSS
736.344     VSS         VDD
776.344     VDD_ME      VSS
816.344     VSS         VDD_ME
856.344     VDD         VSS
896.344     VSS         VDD
936.344     VDD_ME      VSS
976.344     VSS         VDD_ME
1,016.344   VDD         VSS
1,056.344   VSS         VDD_ME
1,096.344   VDD_ME      VSS
1,136.344   VSS         VDD
1,176.344   VDD         VSS
1,216.344   VSS         VDD_ME
1,256.344   VDD_ME      VSS
1,296.344   VSS         VDD
1,336.344   VDD         VSS
1,376.344   VSS         VDD_ME
1,416.344   VDD_ME      VSS
1,456.344   VSS         VDD
==========  ==========  ==========

7.2 Rail currents and static IR drop
------------------------------------

Peak power is an estimate of 35 mW a tile with queue-entry clock gating
and about 320 mW in all (RING design specification, section 7.3). It has
not been replaced by a power run. The bump map splits it as below, with
the top's own logic at 40 mW on VDD and 45% of each tile on VDD_ME, and
the currents are at the nominal 0.70 V.

========  ====================  ===================  ===================
Rail      Peak power (mW)       Current (mA)         Current a bump (mA)
========  ====================  ===================  ===================
VDD       194                   277                  13.2
VDD_ME    126                   180                  11.3
VSS       320                   457                  12.4
========  ====================  ===================  ===================

The static IR limit is 3% at 1.25 times peak power, which is 2.4% at peak
power. The drops of the two levels add, so the limit is split into 0.5%
in the tile and 1.9% at the top. The limits and the measured drops are
given below, at 0.70 V.

=========  ================  =====================================  ======================
Level      Limit             Measured                               Run
=========  ================  =====================================  ======================
tile       0.5% (3.5 mV)     VDD 0.35%, VDD_ME 0.29%, VSS 0.36%,    sign-off run
                             the tile's own pins as sources         signoff-tile-15
top        1.9% (13.3 mV)    VDD 3.14% (22.0 mV), VDD_ME 4.16%      sign-off run
                             (29.1 mV), VSS 1.51%, the bumps as     signoff-top-47,
                             sources, each tile at 30.03 mW on      layout top-72
                             every net
top        1.9% (13.3 mV)    VDD 2.30%, VDD_ME 2.16%, VSS 2.15%,    own check
                             each tile at its own run's power of    ``ir_split_ring_top``,
                             each net                               layout top-72
=========  ================  =====================================  ======================

The top's drops on VDD and VDD_ME are open (section 12). Sign-off gives
each tile its whole 30.03 mW on VDD and on VDD_ME alike, where the tile
draws 16.6 mW from VDD and 13.5 mW from VDD_ME, so its VDD_ME figure is some twice the drop that
the tiles cause. The own check gives each net its share, with the place
and route tool's solver, which spreads a block's current over its pin
metal where sign-off draws it from the middle of each pin shape. The
worst VDD point is at header SRAM 0, the worst VDD_ME point at tile 0
and the worst VSS point at header SRAM 2 (record "Top power grid, fourth
pass").

8 Power intent
==============

The power intent of each level is written in UPF and delivered with the
views (section 11). It is the one source of domain membership. Both
levels have the supply ports and nets VDD, VDD_ME and VSS, and the domains
listed below.

==========  =======  ================================================================
Domain      Supply   Elements
==========  =======  ================================================================
``PD_AO``   VDD      the top's scope and the power sequencer ``u_power_seq``, and in
                     each tile its scope, control stage, VDD_ME clock gate,
                     queue-entry gates and clamps
``PD_ME``   VDD_ME   the eight tiles' ``u_me`` instances
==========  =======  ================================================================

The engine ports ``eng*`` are driven and received on VDD_ME. Every other
port is on VDD. Isolation lies inside the tiles only, as AND clamps
instantiated in the RTL (``iso_clamp``, ``AND2x2_ASAP7_75t_L``) that
clamp every VDD_ME output to 0 while the tile's ``u_ctl/iso`` is high. The
flow adds no isolation. The engine ports pass no clamp, so they need none
at the chip as long as the engines are on the same switched VDD_ME.

Two power states are described, ``func`` with both supplies on and
``me_off`` with VDD_ME off, at the kit's typical 0.70 V. Neither level
describes a power switch, since the board switches VDD_ME.

9 Threshold-voltage mix
=======================

At most 25% of the cells may be SLVT. The shares are given below.

==============================  =======  ============================
Cells                           SLVT     Run
==============================  =======  ============================
tile, after its ECO stage       16.7%    run tile-35
top's own cells                 18.1%    run top-72
top with its tiles              16.9%    run top-72
==============================  =======  ============================

10 Estimates
============

The SRAMs have only a typical Liberty view. The top's timing derates them
by 10% early and late at every corner, against 5% for the kit's cells, so
every figure that rests on them is an estimate. These are the paths from
the SRAM input registers to the macros' pins, the read paths from the
macros through the payload select to the injector and the return buffer,
the 50 ps of hold that the macros need at the fast corner, which each SRAM
clock's lead over its input registers covers, and the setup misses on the
SRAM address paths among the open items. The SRAMs' power in the top's IR
analysis comes from the same view, so the VDD and VSS drops at the SRAMs
are estimates as well. The kit has no SRAM layout, so the top's GDS holds the SRAMs as
empty cells, and neither DRC nor LVS covers their inside.

The peak power and the rail currents of section 7.2 are estimates, not
measured. No port path of the Liberty models passes an SRAM.

11 Hand-off views
=================

11.1 Views
----------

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
       parasitics (section 11.3).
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
     - The project's UPF reader (``scripts/upf_domains.py``), against the
       routed DEF: every supply net must be a special net, every supply
       port a pin, every domain element a cell's hierarchy or a hard
       macro on its path, and every port pattern must match a pin. The
       router's ``read_upf`` stops on the UPF's ``find_objects``.

The netlists hold the fill and tap cells as instances without signal
pins. The top's GDS holds the SRAMs as empty cells, into which
integration merges the SRAMs' own layout.

11.2 Parasitics and constraints
-------------------------------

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

11.3 Liberty models and their check
-----------------------------------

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

A model arc has one delay table, which serves setup and hold alike and
is taken from the longest path between its pins. An output whose paths
differ in length therefore reads optimistic hold in the model by their
difference. At the top that holds for the AXI handshake outputs: each
has a short path from its own register through the output's reset gate
(``u_axi_slave.write_ready_q`` to ``s_axi_awready``, 443.6 ps from the
``aclk`` edge at FF in the check's context) and a long one from the
``aclk`` sample of ``s_axi_aresetn`` through its fan-out buffers to the
same gate (681.9 ps), so the model's hold there is 18 to 237 ps
optimistic at the three corners. The routed top keeps at least 435.6 ps
of hold at those ports in the same context. Chip integration should
time hold at the AXI outputs with the top's routed netlist and SPEF of
the hand-off. The model of
``me_power_good`` is a setup check against ``clk`` with the clock tree's
latency to the first synchronizer stage as credit, where the SDC bounds
only the wire by a maximum delay that leaves the latency out; the port
is asynchronous, and its SDC line holds for integration.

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
results on the release build (layouts tile-32 and top-55), with the top's
open differences. On the current layouts (run handoff-4) the tile's
models lie within 0.97 ps of the routed tile at every corner. The top's
differ at 7 ports at SS and 12 at TT and FF: at every corner the setup
of ``me_power_good`` and ``s_axi_aresetn`` and the hold of
``s_axi_arready``, ``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``
and ``s_axi_rvalid``, and at TT and FF also the setup of those five
outputs, which the models read 13.5 to 15.8 ps short of the routed top.

12 Open items
=============

Neither level is signed off. The current layouts are those of runs
tile-35 and top-72, with the tile's chain budgets at 350 ps in and 375 ps
out (record "Tile chain budgets and the layouts after them"). The tile
passes every check but the goal on its outline (run signoff-tile-15). The
top's whole sign-off run on top-72 (signoff-top-47) ends in SIGNOFF OPEN:
it meets setup and hold in every mode and corner, with routing, LVS, DRC,
electrical, exceptions, clocks and SDC, and the IR drop, the levels check
and the outline goals are open.
The table below mirrors ``signoff/pending``, one row for each item, with
the two hand-off findings after it (run handoff-4).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Figure
   * - static IR drop of the top
     - VDD 3.14%, VDD_ME 4.16% against 1.9% by sign-off on top-72 (run
       signoff-top-47), counting each tile's whole 30.03 mW on VDD and
       VDD_ME alike; VSS passes at 1.51%. The own check with each net's share
       reads 2.30%, 2.16% and 2.15% on top-72 (section 7.2). The top
       grid's fifth pass, an option of the flow and not signed off whole,
       reads 1.71%, 1.73% and 1.37% by the own check on its trial layout
       top-62 (record "Top power grid, fifth pass (trial)")
   * - outline of the tile
     - 9,519 um2 against the goal of 9,200 um2 (run signoff-tile-15),
       from 62% with the engine input registers
   * - outline of the top
     - 136,028 um2 against the goal of 133,200 um2 (run signoff-top-47
       on top-72)
   * - levels check of the top
     - open while the tile's run is open on its outline goal
   * - routed slack of the top, flow
     - one corner a session: setup -24.1 ps at engine outputs against the
       SDC's reference register and -4.5 ps at one AXI read-data register,
       hold +13.6 ps at SS and +5.9 ps at FF, 0 router violations, 69
       overflowed global-route edges (run top-72); sign-off and flat timing
       meet every end
   * - the top's GDS outline
     - the hand-off's GDS check finds the top's layout 22 nm past the die
       at its south and north edges, where the vias from the edge rows'
       cell rails to the M4 and M5 straps are centred on the die's edge,
       since the core fills the die (runs handoff-2 to handoff-4); the
       tile's GDS stays inside its outline
   * - the top's Liberty model
     - the model check finds the setup of ``me_power_good`` and
       ``s_axi_aresetn`` and the hold of ``s_axi_arready``,
       ``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid`` and
       ``s_axi_rvalid`` outside the 10 ps tolerance against the routed
       level at every corner, and at TT and FF the setup of those five
       outputs too, 13.5 to 15.8 ps pessimistic (run handoff-4 on top-72,
       section 11.3); at ``me_power_good`` the model is 365.1 to 562.6 ps
       optimistic. Cause of the hold and reset differences, traced on the
       release build: a model arc carries the longest path's delay for
       hold as well, and each AXI output has paths of 443.6 to 538.1 ps
       from its own register and 652.8 to 682.3 ps from the ``aclk``
       sample of ``s_axi_aresetn`` (FF, check context); a reset gate fed
       by a register of its own would leave one path at each output, an
       RTL change not made. The setup differences at TT and FF have not
       been traced
