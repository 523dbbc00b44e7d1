.. ==========================================================================
.. specification.rst             RING design specification and plan
.. ==========================================================================

==========================
RING design specification
==========================

1 Design
========

RING is the message network and next-neighbor (NN) register unit on the
spine between the two rows of microengines of the 400G network processor.
It is one hardened tile, ``ring_tile``, placed eight times end to end, and
a top level, ``ring_top``, that holds the tiles, the ring master, the spill
agent with its eight SRAMs, the AXI4-Lite slave, the power sequencer and
the clock divider. Tile ``t`` (0 at the west end) serves engine ``t`` on
its north edge and engine ``15 - t`` on its south edge. With this
numbering every tile is identical: the north NN chain and lane 0 run west
to east, the south NN chain and lane 1 run east to west, and the top turns
both at both ends.

The ports, registers and protocol rules are given in the RING interface
specification. This document gives the structure, the clocking, the
floorplan and the budgets from which the implementation is built.

The process is ASAP7 at the slow corner (SS, 0.63 V, 100 C) for setup
and the fast corner (FF) for hold. VDD is always on (AO). VDD_ME is
switched off the block by the board regulator and supplies the engine
side of each tile and the top's engine port buffers. VSS is common.

2 Levels, clocks, modes and names
=================================

The names below are those of the sign-off limits and are kept throughout.

=====================  ==================================  =====================================
Item                   Name                                Value
=====================  ==================================  =====================================
partition              ``ring_tile``                       ``u_tile_0`` .. ``u_tile_7``
top level              ``ring_top``                        tiles, 8 SRAMs, own logic
functional clock       ``clk`` (port ``clk``)              0.709 ns, modes ``func``, ``me_off``
AXI clock              ``aclk`` (clock gate output)        1.418 ns, modes ``func``, ``me_off``
forwarded AXI clock    ``s_axi_aclk`` (output port)        ``aclk`` at the pin
scan clock             ``scan_clk`` (port ``clk``)         10 ns, mode ``shift``
modes                  ``func``, ``me_off``, ``shift``     see section 6.4
resets                 ``rst_n``, ``s_axi_aresetn``        the VDD_ME reset is internal
uncertainty            every clock                         setup 21 ps, hold 8 ps
on-chip variation      cells and nets                      5% early and late
=====================  ==================================  =====================================

Every flip-flop has a synchronous reset or none, because no ASAP7 scan
flop has an asynchronous one. ``me_power_good`` is the only asynchronous
input and passes a two-stage synchronizer.

3 Sizing
========

All message queues have the depth ``MSG_DEPTH`` (accepted range 2 to 6),
which sets most of the size. Depth leaves the per-hop rate unchanged and
only sets how soon a burst spills. The table below counts the registers
of one tile at ``MSG_DEPTH = D``.

==============================  =================  ===============
Store                           Registers          At D = 5
==============================  =================  ===============
insertion queues (2 lanes)      2 x D x 160        1,600
ejection queues (2 engines)     2 x D x 160        1,600
egress queues (2 engines)       2 x D x 160        1,600
ingress queues (2 engines)      2 x D x 160        1,600
lane output registers           2 x 161            322
through-bus stage               576                576
credit-lane registers           2 x 160            320
NN registers                    2 x 16 x 32        1,024
scoreboards                     2 x (128 + 152)    560
engine input registers          2 x 240            480
credits, spill state, control   about 600          600
total                                              about 10,300
==============================  =================  ===============

Synthesis gives 28,630 cells with 10,063 registers at ``D = 5`` (27,747
cells with 9,583 registers before the engine input registers of section
4.4), and the placed tile with scan flops held 34,314 instances with its
taps before them, near the estimate of 33,500. A step of depth moves the tile by about 2,300 cells, so ``D = 5``
comes nearest and is kept (run record "Choice of the message queue
depth"). The top's own logic is dominated by the ring master's mailbox
(64 x 160 registers and a 64-to-1 read path) and comes to 24,893 cells
after synthesis, against an estimate of 29,000.

4 Tile
======

4.1 Units
---------

The tile contains the units below. The VDD_ME units of one tile sit in
one module, ``me_domain``, so that the power-down simulation can corrupt
its outputs and state as a unit.

====================  ======  ================================================
Unit                  Domain  Function
====================  ======  ================================================
``ring_stop`` x2      AO      lane register, destination compare, eject or
                              spill, pass/insert mux, insertion queue, slot
                              reservation
``credit_stop``       AO      both credit-lane registers, field rewrite and
                              decode, source credit counters of both engines
``eject_queue`` x2    AO      one per engine, two writes a cycle (lane 0 first)
``spill_state``       AO      per engine: outstanding spills, lent slots,
                              credits owed to each source
``tbus_stage``        AO      576 registers, one through-bus stage
``ctl_stage``         AO      control and status chain registers
``iso_clamp``         AO      AND clamps on every VDD_ME-to-AO signal
``clock_gate``        AO      VDD_ME clock gate and queue-entry gates
``xbar``              VDD_ME  routes each engine's egress head to a lane, to
                              the other engine or to the spill path
``engine_port`` x2    VDD_ME  a register on every engine input, egress and
                              ingress queues, link, ``nn_regfile`` (16 x 32,
                              FIFO view), ``scoreboard``
====================  ======  ================================================

The source credit counters are always-on although they belong to the
engines, so that the VDD_ME reset, not the loss of the supply, decides
when they return to full. The same holds for the spill state. All clock
gates are always-on cells, and an enable that comes from VDD_ME logic
passes a clamp first.

4.2 Stop pipeline
-----------------

Each stop has one output register per lane, so a hop is one cycle from
the upstream stop's register to this stop's register. In one cycle a stop
performs these steps on the incoming slot:

1. Discard an engine-bound flit while VDD_ME is isolated or in reset.
2. Eject a flit for a local engine: a returned flit always, a fresh flit
   if the engine has a free slot and is not in spill mode, with lane 0
   deciding before lane 1. A fresh flit that is not ejected is marked
   spilled and passes.
3. Fill an empty slot: a slot marked for another stop passes, a slot
   marked for this stop takes the insertion head, an unmarked slot is
   marked for a pending downstream reservation, or else takes the
   insertion head.
4. After 8 cycles of waiting, request a reservation upstream.

The free-slot flags, spill modes and the insertion head come from
registers, so only the destination compare of the incoming flit and the
select of the 160-bit mux lie on the hop path.

4.3 NN pipeline
---------------

A write to engine ``K + 1`` passes the writer's input register and its
chain register at the writer's port in the writer's VDD_ME region, is
clamped, leaves the tile on the ``e_`` (north chain) or ``w_`` (south
chain) edge, is registered in the reader's tile and written one cycle
later. The turns at the ends are wires in the top. Read indices and gets
pass the input register and the index register. A write presented in
cycle ``n`` is readable by a read presented in cycle ``n + 2``, with data
at the port in cycle ``n + 4``, so the limit of 6 cycles holds with 2
cycles to spare. The full flag returns over the same path with a
register at each end; with those and the write's four registers, six
puts can be beyond the count the flag was made from, which is why it
asserts at a count of 11.

4.4 Engine port inputs
----------------------

Every engine input goes straight into a register of its own, with no
reset, no enable and no logic before its D pin, and reaches nothing else;
link gating, route decode, the valid and read-index muxes and the queue
and scoreboard enables all work from these registers. Read port B's index
already went only to a plain register, which stays its first; a second
register keeps its data in step with port A's. The valid registers need
no reset, because their gate, ``link_ready`` of the cycle in which the
input was presented, is low in reset and for 16 cycles after. Each
engine-side latency grows by one cycle: a flit enters the egress queue,
a receive credit counts, an NN write lands, an NN read returns and a wait
or clear acts one cycle later than the input alone would allow
(interface specification, sections 5, 9 and 10).

The reason is the top's timing window at the engine inputs. The top's
sign-off (run signoff-top-2) missed hold by 11.8 ps at the fast corner on
these inputs while they kept only 4.6 ps of setup at the slow corner,
because many met logic before their first register, so no hold buffer
could be added without breaking setup. With a register straight behind
each input, the tile's input path is the port buffer and a wire, which
leaves the setup margin for the hold repair the top needs.

5 Top
=====

The top holds the eight tiles in one row and these units:

================  ====================================================
Unit              Function
================  ====================================================
``west_end``      lane-0 injector (reservation marks, returned flits,
                  ring-master flits, in that priority) and lane-1 capture
``ring_master``   64-flit mailbox, transmit register, credits for
                  engines, returns of credits for destination 16
``spill_agent``   16 FIFOs of 64 flits in 4 x 256x128 and 4 x 256x32
                  SRAMs, bank = engine / 4, one-entry write buffer a bank,
                  input registers at every SRAM, two-flit return buffer
``axi_slave``     AXI4-Lite handshakes
``ring_regs``     register map of the interface specification
``clk_div``       phase register and clock gate that make ``aclk``
``power_seq``     VDD_ME sequence, control-chain source, counters
================  ====================================================

The east end turns lane 0 into lane 1, the north NN chain into the south
one and the eastbound reservations onto the westbound credit lane. The
west end turns the south NN chain into the north one.

5.1 Spill agent
---------------

The agent keeps, for each of the 16 engines, a head and a tail pointer, a
count and its return credits. In each cycle it chooses the use of every
bank's SRAM port: the read of a return, else the write of a capture, else
the write-back of the bank's write buffer. A return is chosen by a
round-robin pick over the engines that hold a credit, have a flit and
whose bank's write buffer is empty; the pick moves the head pointer and
takes the credit at once.

The choice is registered at the SRAMs. Each of the eight macros has its
own input registers for address, enable, write enable and write data (a
bank's payload and header macros stand in different columns), and each
register's output is the macro's pin, with no cell between; the registers
hold the inverted values, since the kit's register has only an inverted
output. A read thus runs in three cycles: the choice, the input registers,
and the macro's read, whose data passes the payload pair's select and
goes to the injector or into the return buffer. Captures and write-backs
pass the same registers, so every access reaches its macro in the order
chosen, and a read of a row in the cycle after that row's write finds the
flit without a bypass. The return buffer holds two flits, oldest first:
with reads one and two cycles from the injector, a read starts only if at
most one flit, counting both read stages and the buffer, would remain
after the cycle, which keeps returns at one flit a cycle while the
injector takes them and never loses one when it stops. The clear (reset
or the VDD_ME reset) and the discard empty both read stages and the
buffer; a write still in the input registers completes into a FIFO that
the clear has emptied. The agent counts as drained only with both read
stages and the buffer empty. This adds 885 registers to the top (720 SRAM
input registers, 160 for the second buffer entry, 5 of control), whose own
logic comes to 25,664 cells after synthesis, against 25,054 before.

The SRAM inputs were decoded in the cycle of the access, from registers
spread over the west region, and the placed top of run top-22 missed setup
by 47.5 ps (TNS -2,808 ps), worst at the payload SRAMs' address pins, which
also need 50 ps of setup. With a register beside each pin, the logic that
chooses the access has the whole cycle to a register's setup, and every
SRAM access takes one cycle more, which the spill loop's 32-cycle round
trip absorbs.

6 Clocking
==========

6.1 Clocks
----------

Everything is synchronous to ``clk`` except the AXI4-Lite interface on
``aclk``. ``aclk`` is the output of a clock gate whose enable is a phase
register that toggles every ``clk`` cycle, so it passes every second
rising edge of ``clk``. It is timed as a clock generated from ``clk`` by
its edges 1, 2 and 5 and forwarded to the AXI master on
``s_axi_aclk``, which the AXI port budgets count from. A path between
``clk`` and ``aclk`` registers is a timed synchronous path of one ``clk``
period. Commands written over AXI act in the ``clk`` domain once, in the
cycle that precedes an ``aclk`` edge.

In ``test_mode`` the gate passes every edge, so the AXI registers are
clocked by ``scan_clk`` during shift.

6.2 Divider and resets
----------------------

The phase register is reset only while both resets are asserted, so a
reset of one domain alone keeps ``aclk`` running. During a joint reset
the gate holds ``aclk`` low. Once either reset is released ``aclk`` runs
again, and a counter in the ``clk`` domain keeps the AXI logic in reset
for 8 more ``aclk`` edges and while ``s_axi_aresetn`` is low, so every AXI
register is cleared on an ``aclk`` edge.

The minimum reset lengths of the interface specification, section 8,
follow from the pipelines that each reset must clear. ``rst_n`` is
registered once at entry and reaches tile ``t`` after ``t + 2`` cycles
through the control chain; every control register is reset directly, so
each tile sees the whole reset, and 16 cycles make all eight tiles
overlap in reset for at least 7 cycles, longer than a lane or credit-lane
hop. ``s_axi_aresetn`` is registered once on ``aclk`` and clears the
handshake registers directly, so 4 ``aclk`` cycles cover the register and
any response in flight. The VDD_ME reset is held for 32 cycles with its
clock running: 9 cycles for the control chain to reach tile 7 and 18 for a
credit field to cross the lane, so fields in flight meet a reset at both
ends.

6.3 Clock trees
---------------

In the tile the VDD_ME clock gate sits in the band and drives the two
VDD_ME regions; queue-entry gates sit next to their queues, on always-on
rows. In the top, ``clk`` enters at the middle of the north edge, over
the root of a balanced binary tree along the north strip, which gives
equal wire to the ``clk`` pin of each tile on its west edge. The root
stands at the mean of the eight tile clock pins, over the middle of
tile 3, and the clock pin takes the free M5 track nearest to it. A linear
trunk would stagger the tiles by about 60 ps each (420 ps from tile 0 to
tile 7), against the through bus's allowance of about 30 ps at each end.
The first layouts brought the clock in at the west edge and ran it 720 um
to the root, which put the top's registers some 855 ps down the tree at
the slow corner; from the middle of the north edge they sit at about
608 ps (run top-25), with the tiles' registers within 8 ps of them.

The west region's registers and clock gates take their trees from two
taps at tile 0's node, so that the west end and tile 0, which share the
lanes, the NN and control chains and the through bus, share most of their
clock path. Delay stages ahead of the taps bring the top's registers to
the tiles' registers, and tile 0 and tile 7 must lie within 30 ps of the
registers' mean arrival. The tiles' registers are taken at their clock
pin's arrival plus the tile's insertion delay as its timing views count
it, with the pin driven by a sharp edge (288.6 ps at the slow corner and
181.2 ps at the fast one, run tile-35). They are balanced to the mean of
the top's registers with no lead of their own: the engine inputs into the
tiles and the paths from a tile into the top's registers then both meet
setup, the latter after the ECO stage (run top-69). The SRAM clock pins hang on the top's register
tree, each behind a buffer of its own beside the pin. The macros need
50 ps of hold at the fast corner and their input registers stand beside
them, so each SRAM's clock is to lead the mean clock of its input
registers by about 50 ps at the fast corner; the tree stage sets the
number of delay stages ahead of each SRAM's buffer to come nearest. The
forwarded ``s_axi_aclk`` leaves from a leaf of the AXI registers' tree.

6.4 Modes
---------

===========  ==================================================================
Mode         Conditions
===========  ==================================================================
``func``     ``clk`` and ``aclk`` running, VDD_ME on
``me_off``   as ``func``, with isolation held on by case analysis on the clamps
``shift``    ``scan_clk`` on ``clk``, ``scan_en`` = 1, ``test_mode`` = 1
===========  ==================================================================

7 Power
=======

7.1 Domains
-----------

The NN registers, scoreboards, engine queues and crossbar are on VDD_ME,
in regions of their own with their own grid. Ring stops, ejection queues,
spill state, through bus, clamps and clock gates are on VDD. Isolation
clamps are AND gates instantiated in the RTL behind the ``iso_clamp``
wrapper and enabled from the control chain, so every VDD_ME-to-AO signal
of a tile passes a clamp inside the tile. The switched clock is gated from
the VDD side. Nets of one supply that cross the other's region are not
buffered there.

7.2 Sequencer
-------------

The power-down and power-up orders are given in the interface
specification, section 7.1. Power-up releases isolation while the clock
runs and the VDD_ME reset is still held, then releases the reset, and
engine-bound flits are discarded until then, so no accepted message can
vanish at a clamp. Every step waits 16 cycles, twice the control chain's
8-cycle latency, but power-up step 2 and the wait after the drained
report, which wait 32.

7.3 IR drop
-----------

The static IR limit of 3% at 1.25 times peak power is 2.4% at the
measured workload power. It is shared as 0.5% in the tile and 1.9% at the
top, because the drops of the levels add. The split is set again from the
first measured tile drop, with the same sum. Peak power is estimated at
35 mW a tile with queue-entry clock gating and about 320 mW in all, to be
replaced by the first power run. SRAM power for IR analysis is 3.0 mW for
each 256x128 and 1.2 mW for each 256x32 macro.

7.4 Power intent
----------------

The power intent of each level is written in IEEE 1801 (UPF), in
``upf/ring_tile.upf`` and ``upf/ring_top.upf``, and it is the one source
of domain membership. The tile floorplan and its check take the VDD_ME
instance from it. The top places the buffers of its VDD_ME ports in the
strips' VDD_ME rows by it, and keeps repair off the nets to the tiles'
VDD_ME pins. The isolation audit takes from it the domains, their
supplies, the engine ports and the clamp cell.

Each level's intent holds the items below.

==============  ========================================================
Item            Content
==============  ========================================================
Domains         ``PD_AO`` on VDD holds the scope and names the control
                stage, the VDD_ME clock gate, the queue-entry gates and
                the clamps (tile) or the sequencer (top). ``PD_ME`` on
                VDD_ME holds ``u_me`` (tile) or the eight tiles' ``u_me``
                (top).
Supplies        Ports and nets VDD, VDD_ME and VSS. VSS is the ground of
                both domains.
Engine ports    ``n_*`` and ``s_*`` (tile) and ``eng*`` (top) are driven
                and received on VDD_ME.
Isolation       Tile only. Strategy ``iso_me`` clamps the outputs of
                ``PD_ME`` to 0 in the parent while ``u_ctl/iso`` is high,
                with ``AND2x2_ASAP7_75t_L``. It describes the existing
                ``iso_clamp`` instances, and nothing is inserted.
Power states    ``func`` with both supplies on and ``me_off`` with VDD_ME
                off, at the kit's typical 0.70 V.
==============  ========================================================

Neither level describes a power switch, since the board switches VDD_ME
from ``me_power_en`` and reports it on ``me_power_good``.

8 Floorplan
===========

8.1 Tile
--------

The tile is about 2.2:1 at 62% utilization, its size set from the
synthesized netlist (run records). The always-on region is an I shape: a
band across the middle that holds both stops, the ejection queues, the
spill state, the credit stops, the clamps and the clock gates, and a
column at the west and east edges that holds every west and east port
buffer at its pin's height. The west column is 13 um wide: besides its
port buffers it holds the 576 through-bus registers, each right behind
its input buffer, and the drivers of the tile crossing. The east column,
5 um wide, holds only port buffers. At 11 um the west column filled to
82% and the tile missed setup by 67 ps at global routing (run tile-18);
no region of a placed tile may fill over 83% (floorplan check). The north
and south VDD_ME regions lie above and below the band, between the
columns, and hold each engine's queues, NN registers, scoreboard and half
of the crossbar. No cell is placed in a region of the other supply.

Engine pins are on the north and south edges on M5. West and east pins
are on M4 and M6, each ``w_``/``e_`` pair at the same height, so the
channel wires are straight. The 576 through-bus bits run straight across
the tile on M6 at their pin's height, over the engine regions, from the
registers in the west column to the output buffers in the east column,
as nets that repair may not buffer. The band's M4 carries the lanes, the
credit lanes and the local nets.

Tiles route on M1 to M6, with power on M1, M2, M5 and M6. Every row
boundary carries a supply rail 0.018 um wide on M1 and M2. M5 straps
(0.12 um wide) and M6 straps (0.288 um wide) come in pairs of VSS and a
supply every 5.4 um, and the grid is joined M1 to M2, M2 to M5 and M5 to
M6. The always-on band and columns have a second M5 pair 2.02 um east of
each, so that no cell sits more than about 1.5 um of rail from a strap,
since the rails set most of the static drop. The band's VSS straps reach
its top and bottom rails, and the VSS rails are joined across the gaps
beside the VDD_ME regions. The VDD_ME regions have one M5 pair every
5.4 um, half a pitch from the always-on pairs, and their VDD_ME straps
are carried across the band.

The die is sized from the synthesized cell area, with every flop counted
at the size of its scan twin, which the floorplan swaps in. At
``MSG_DEPTH = 5`` with the engine input registers, 5,501.3 um2 of cells
plus taps at 62% give a core of 141.16 x 64.26 um (2.20:1) and a die of
143.32 x 66.42 um, 9,519 um2 against the 9,200 um2 of the outline at
the RTL freeze. The regions are then cut at the same utilization: the
band is 25.38 um high and each VDD_ME region 19.44 um. The table below
gives the placed and the routed tile of run tile-35.

=============================  ===========  ===========
Figure                         Placed       Routed
=============================  ===========  ===========
utilization of the die         63.4%        --
west column                    82.1%        --
east column                    72.6%        --
band                           68.9%        --
VDD_ME north, south            62.8, 63.4%  --
cells, after the ECO stage     --           40,517
SLVT share                     --           16.0%
scan chains                    4            4
global route overflow          0            0
router violations              --           0
=============================  ===========  ===========

8.2 Top
-------

The top is one row of tiles with channels of 8 um (at most 10) between
them, a west region and a narrow east region. The SRAMs stand upright in
the west region: ASAP7 is a FinFET process whose fins run in one
direction, so a macro can only be placed R0, R180, MX or MY. The
256x128 macro is 16.72 x 84 um and the 256x32 macro 8.36 x 42 um, with
every pin on one long edge. The macros therefore form columns in pairs,
one mirrored (MY, pins east) and one unmirrored (R0, pins west), each pair
facing a vertical logic channel, and two 256x32 macros stack in one column
with four rows between them, since abutted macros left M4 spacing faults
and a short at the pins of their shared edge (run top-25).
The top's height is set by the 84 um macros plus margins, so it is taller
than the tile row; the difference forms the north and south strips. The
outer rows of each strip are a VDD_ME region for the engine port buffers,
and the inner rows of the north strip are always-on and carry the clock
tree. The through bus crosses the west region on M6 over the macros.

Registers stand beside their loads. Every register that drives one of
tile 0's west pins, with the inverters and buffers behind it, stands
against tile 0, so that the west end's lanes, credit lanes and chains
reach the tile in a few microns and the cycle that ends in tile 0 does
not cross the west region. Every SRAM input comes from a register of its
own macro, and that register stands in the logic channel beside the pin.
Each through-bus input has a buffer at its port and repeaters at fixed
stations: the centres of the first two logic channels and places in the
open rows, at most 70 um apart, four in all. The wires between them are
held from repair, which strung small buffers along them otherwise (run
top-25).

The top's height follows from the macros: 14 rows below the SRAMs,
84 um of SRAM and 16 rows above them, rounded up to 92.34 um. Fewer rows
left the horizontal tracks over the SRAMs short, because only M6 runs
across them and the through bus, the AXI wires and the bank wires all
cross there. The west region is 257.5 um wide: three logic channels of
15 um between the SRAM pairs end at 139.8 um, and open rows follow for the
ring master and the spill agent, sized for the top's own cells with their
scan flops at 50% density. The tiles stand at a pitch of 151.6 um, with
channels of 8.32 um, so the die is 1,473.1 x 92.34 um (136,028 um2,
against the 133,200 um2 of the outline at the RTL freeze, since the tile
grew with its engine input registers), and the south and north strips
are 8.64 and 17.28 um high (run top-72). The SRAM places are given below.

=========================  ===========  ===========  =========
Macro                      x (um)       y (um)       Placement
=========================  ===========  ===========  =========
payload 0 (256x128)        10.80        3.78         MY
payload 1                  42.64        3.78         R0
payload 2                  59.36        3.78         MY
payload 3                  91.20        3.78         R0
header 0 (256x32)          107.92       3.78         MY
header 1                   107.92       46.86        MY
header 2                   131.40       3.78         R0
header 3                   131.40       46.86        R0
=========================  ===========  ===========  =========

The top routes signals up to M7 and power on M8 and M9. Over the SRAM
columns M6 is the only horizontal signal layer, and the through bus, the
AXI wires and the bank wires all cross there. The top's M8
straps lie over the tiles' M6 straps of the same net: the tile's M6
straps come in close pairs (VSS 0.384 um below VDD or VDD_ME, every
5.4 um), so the top takes one M8 strap per pair position, 16 over the
tile row (5 VDD, 6 VDD_ME, 5 VSS), and checks that every tile supply pin
is fed and that every planned M8 strap is drawn. Each M8 strap is as wide
as its neighbours allow: the grid builder keeps two straps of different
nets apart by the sum of their spacings (1.0 um from 1.0 um wide, 0.5 um
below), so the straps stand 1.8 um wide where they are 5.4 um apart and
0.996 um wide among the close pairs over the north engine band (1.8 um
stays under the 1.805 um at which the kit asks for two cuts a via). M9 straps are 1.8 um wide at 1.4 um spacing in groups of
VSS, VDD, VSS and VDD_ME every 12.8 um. Over each tile, M7 straps in
groups of VDD, VSS, VDD_ME and VSS every 10.88 um join the tile's M6
straps to M8; a group's straps stand 1.998 um apart, so that one VDD
strap crosses the middle of the tile's full-width VDD straps and the
VDD_ME strap of the same group the middle of its VDD_ME straps. Further
VDD M7 straps fill the gaps between the group straps over the tile's
short VDD straps at its west and east edges (five and three a tile),
which the groups cross with one VDD strap at most. Outside the tiles the
top has M5 pairs of VDD and VSS, 0.312 um wide, every 2.7 um, over the
SRAMs too, whose M4 supply pins they cross (three pairs over a 256x32
SRAM, six over a 256x128), and joins them to M8 by stacks of four by
four cuts at every layer change at an 80 nm cut pitch. The strips' pairs
are 0.216 um wide, every 5.4 um. Over the west region, which draws no
VDD_ME current but the strips' fill, each group's VDD_ME M9 strap is a
second VDD strap, joined to the VDD M8 straps it crosses.

Bumps sit on a 40 um grid over the die, in two rows at y = 26.17 and
66.17 um. Half are VSS, in a checkerboard. In each row the free place
nearest the middle of each tile's VDD_ME straps takes a VDD_ME bump, at
most 40 um from it, and the other free places are VDD (16 VDD_ME, 21 VDD
and 37 VSS bumps). The floorplan stops if a tile lacks, in a row, a bump
of a supply within 80 um of the middle of its straps of that supply. A bump's 16 um pad joins the M9
straps of its net under it over its whole length, and the feed points of
the IR analysis lie along those straps.

9 Budgets
=========

9.1 Ring hop
------------

The one-cycle ring hop is the main path. The estimate below is for the
slow corner.

==============================================  ======
Part of the hop                                 ps
==============================================  ======
clock to Q, launch tile                         45
wire across one tile and the channel, buffered  80
destination compare and spill-state lookup      60
pass/insert select and fan-out to 160 bits      80
mux and setup                                   45
skew between neighbouring tiles                 25
uncertainty and on-chip variation               40
total, of 709                                   375
==============================================  ======

9.2 Tile port budgets
---------------------

The tile's port delays follow from the top's budgets and the hop. A port
between tiles is a register in one tile and a register in the next, one
cycle apart. Of the 709 ps, the channel wire takes 10 ps, the skew between
neighbouring tiles 25 ps and the uncertainty 21 ps, which leaves 653 ps for
the two tiles' paths. They are split in the ratio of the estimated paths,
and for the lanes then by the measured ones: the estimate of 85 ps on the
sending side (clock to Q, register to pin) and 225 ps on the receiving
side (pin to band, compare, select, setup) gave 179 and 474 ps, and the
routed tile kept 2.5 ps on its lane inputs and 17 ps on its lane outputs
(run tile-23), so 10 ps moved to the receiving side, 169 and 484 ps; for
the NN, control and status chains 145 and 155 ps (the
sending side holds a clamp), so 316 and 337 ps. An input delay is then the
sending share plus 35 ps, and an output delay the receiving share plus
35 ps. Each tile's sign-off leaves a path 709 - 21 - delay ps, so the hop
fits only where each pair of input and output delays adds up to at least
2 x 688 - 653 = 723 ps; figures are rounded to keep it so: lanes 204 and
519 to 205 and 520 ps, chains 351 and 372 to 350 and 375 ps, 725 ps a
pair.

Engine ports add the top's strip buffer and wire (about 26 ps) to the
top's 284 ps, 310 ps in all. The top times these ports from its own
registers' mean arrival, and its 5% derate on the clock paths below the
root takes about 60 ps at the slow corner where the tile's own check
counts some 30, so engine inputs take 30 ps more, 340 ps (at 310 ps they
missed by 16 ps at the top, run top-30). Inside the tile an engine input reaches only its own
register (section 4.4), so its share holds no logic. Their minimum budget
is negative: the top times its engine ports from the mean arrival at its
own registers, whose clock path parts from the tiles' at the root of the
balanced tree, so at the fast corner the 5% derate on about 336 ps of
unshared insertion on each side opens 0.05 x 2 x 336 = 34 ps between an
engine input's launch and a tile register's capture. With a minimum
budget of -35 ps the tile puts that hold delay beside its own pins.

The through bus is a register in each tile, right behind the west pins;
the 140 um crossing of the tile lies between the register and the east
pin, on the path between tiles that has the whole cycle (section 9.3).
Its minimum input budget is the neighbour's shortest crossing, 115 ps at
the fast corner from the register's clock to the east pin (run tile-13),
109 ps with the early derate, less the 25 ps of skew between
neighbouring tiles, rounded down to 80 ps. With a budget of 0 the tile
put five hold cells on each of its 576 inputs.

The table below gives the tile's budgets, as the tile's constraints set
them.

========================================  ==========  ===========  =================
Interface                                 Input (ps)  Output (ps)  Left in tile (ps)
========================================  ==========  ===========  =================
engine ports ``n_*``, ``s_*``             340, -35    310          348 in, 378 out
lanes and credit lanes                    205         520          483 in, 168 out
NN, control and status chains, scan       350         375          338 in, 313 out
through bus ``w_tbus_*``, ``e_tbus_*``    535, 80     425          153 in, 263 out
========================================  ==========  ===========  =================

Where the input column gives two figures, the second is the minimum
budget; the others are 0.

9.3 Through bus at the block ends
---------------------------------

At the top's ports 709 - 319 - 21 leaves 369 ps, which the top and the
end tile share.

At tile 0 the top's port buffer (20 ps), about 230 um of buffered wire
across the west region (186 ps, run top-22) and 10 ps of on-chip
variation on the clock paths, which part at tile 0's node, come to
535 ps with the top's 319 ps. That leaves the tile 153 ps for its input
buffer and the register's setup, which take about 40 ps. The west
region's repeaters stand in the logic channels between the SRAM pairs and
in the open rows, at most 70 um apart, and the wires between them are
held from repair.

At tile 7 the east region's wire (10 ps), the top's port buffer (20 ps),
55 ps of on-chip variation, since tile 7 shares little clock path with
the top's registers (5% of about 550 ps on each side at the slow corner),
and 20 ps of slack kept for tile 7's clock offset come to 424 ps with the
top's 319 ps, rounded to 425 ps. That leaves the tile 263 ps for the
register's clock to Q, the crossing and the output buffer. The crossing
is driven by an SLVT INVx8 beside an SLVT register: in LVT the path
missed the 263 ps by 17 ps at the slow corner (run tile-14).

Between tiles the bus then needs 263 + 10 + 25 + 153 = 451 ps of the
688 ps, so the two ends bound every tile.

10 Scan
=======

Full scan, with no chain crossing a domain. Each tile has four chains:
two through its always-on flops and two through its VDD_ME flops, which
enter on ``w_scan_in`` and leave on ``e_scan_out``. At the top, chains 0 to
3 run from ``scan_in[3:0]`` through the same chain of every tile to
``scan_out[3:0]``, and chains 4 and 5 hold the top's own flops. Flops are
swapped to scan flops after the floorplan and chains are stitched by
location after global placement. After the clock tree each chain is
stitched again leaf by leaf, so that neighbours in a chain share a clock
leaf and their shift paths meet hold with few buffers.

The top's own chains end in the west region and reach ``scan_out[5:4]``
on the east edge over some 1.2 mm. Each passes an AND gate that
``scan_en`` opens, so the wire carries no data in the mission modes and
needs no mission budget.

In the mission modes the scan inputs carry no data either. Each reaches
only scan flops' SI pins, directly or through a tile's scan input, and
every SE pin hangs on ``scan_en``, which those modes hold low, so the
setup of paths from ``scan_in`` is not timed there. The scan-input check
of ``make signoff`` traces both in the routed netlists of both levels.

The lengths follow from the register counts of the first synthesis at
``MSG_DEPTH = 5``, given below. Each tile chain is about a quarter of the
tile's flops, kept apart by domain, and a top chain through eight tiles
is eight tile chains long.

==========================  ========  ======  ================
Chains                      Flops     Chains  Length (flops)
==========================  ========  ======  ================
tile, always-on             4,651     2       2,325 and 2,326
tile, VDD_ME                5,412     2       2,706
top, through the tiles      --        4       18,600 to 21,648
top, own logic              12,376    2       6,188
==========================  ========  ======  ================

The VDD_ME count includes the 480 engine input registers of section 4.4,
taken from the synthesis that added them; the chains stitched by the
flow before them held 2,466 flops each. At 100 MHz the longest chain
shifts in about 216 us. ASAP7's SDFH has only an inverted
output, so chains invert. No chain ends on a synchronizer's first stage.

11 Verification
===============

The RING interface specification and a Python reference model (model/)
come first. The self-checking top testbench is written from the
specification alone. Its workload run prints ``FIGURE hop_rate_pct``, the
mean over the 14 tile-to-tile lane hops of the share of cycles that
carried a flit over at least 2,000 cycles of the peak workload, and
``FIGURE delivered_per_cycle``, the flits delivered at engine ports per
cycle. In the peak workload the north engine of each tile sends to both
engines of the next tile to the east, and to the north engine two tiles
east while those hold no credit, the south engines likewise to the west,
and the north engine of tile 7 and the south engine of tile 0 to the other
engine of their tile. Every engine grants a receive credit in every cycle
but the two of tile 3, which keep at most 4 outstanding and each stop
granting for 60 cycles in every 560, so that spill is active. The bench
computes both figures from what it sees at the ports. The message
protocol and the stop pipeline are model-checked (RING protocol models).
Own scripts cover scan shift through every chain, a four-state run in
which no control output is unknown after reset, the power-down run, flat
timing across the hierarchy, the isolation audit, SLVT share,
utilization, channel width, skew and insertion delay.
