.. ==========================================================================
.. interface.rst                 RING ports, registers and protocol rules
.. ==========================================================================

==================
RING interface
==================

1 Overview
==========

RING moves 160-bit messages (flits) among the 16 microengines of the
network processor and the ring master, keeps the next-neighbor (NN)
registers of every engine, and carries the packet buffer's through bus.
This document specifies what is seen at the ports of ``ring_top`` and at
its AXI4-Lite registers, fully enough to verify the block from them. The
tile-level ports of ``ring_tile`` follow in section 9 for integration of
the hardened tile.

Engine ``K`` is served by tile ``K`` on its north edge when ``K < 8`` and by
tile ``15 - K`` on its south edge otherwise. The ring master has the
engine number 16 and the spill agent the number 17 wherever a source or
target code is needed.

All numbers in this document are for the sizing parameter
``MSG_DEPTH = D``. The delivered design uses the value given in the
specification (section 4 there).

2 Flit format
=============

A flit is a 32-bit header in bits 31:0 and a 128-bit payload in bits
159:32. The header fields are listed in the table below.

=========  ================  ==============================================
Bits       Field             Meaning
=========  ================  ==============================================
4:0        ``dest``          destination: 0 to 15 engine, 16 ring master
9:5        ``src``           source: 0 to 15 engine, 16 ring master
12:10      ``thread``        thread of the destination engine to signal
16:13      ``signal``        signal number posted at delivery
17         ``spilled``       set by the destination tile when it spills
18         ``returned``      set by the spill agent when it returns
19         ``rsv``           reserved-slot mark, only in an empty slot
23:20      ``rsv_stop``      stop that owns a marked slot: lane * 8 + tile
31:24      ``tag``           carried unchanged for software
=========  ================  ==============================================

At egress the block writes ``src`` with the sending engine's number and
clears ``spilled``, ``returned``, ``rsv`` and ``rsv_stop``. The ring
master's transmit path writes ``src = 16`` and clears the same bits.
Every other bit reaches the destination unchanged. A flit delivered at an
engine port carries ``spilled = 1`` and ``returned = 1`` exactly when it
passed through the spill agent.

3 Ports of ring_top
===================

3.1 Clock, reset and supply
---------------------------

The clock, reset and regulator ports are listed below. ``clk`` enters at
the middle of the north edge, ``scan_out`` leaves on the east edge, and
the other ports of this table are on the west edge.

===================  ===  ===================================================
Port                 Dir  Function
===================  ===  ===================================================
``clk``              in   1.41 GHz clock (0.709 ns); 10 ns scan clock in shift
``rst_n``            in   reset of the ``clk`` domain, active low, synchronous
``me_power_en``      out  regulator enable for VDD_ME, registered
``me_power_good``    in   regulator status, asynchronous, synchronized inside
``scan_en``          in   scan shift enable
``test_mode``        in   test mode: holds VDD_ME on and clamps off
``scan_in[5:0]``     in   scan chain inputs (west edge)
``scan_out[5:0]``    out  scan chain outputs (east edge)
===================  ===  ===================================================

3.2 Engine port ``eng<K>_``
---------------------------

Every engine has the same bundle. All its signals are registered at the
block's side or combinational from a register, and all belong to VDD_ME.
Every input goes straight into a register of its own, with no logic
before it, so the block acts on an input in the cycle after the one in
which it was presented; sections 5, 9 and 10 give the cycles. Widths and
directions are given from the block's point of view.

=========================  ===  ==========================================
Signal                     Dir  Function
=========================  ===  ==========================================
``link_ready``             out  port out of reset and not isolated
``tx_flit[159:0]``         in   flit from the engine
``tx_valid``               in   ``tx_flit`` is valid
``tx_credit``              out  one pulse per freed egress entry
``rx_flit[159:0]``         out  flit to the engine
``rx_valid``               out  ``rx_flit`` is valid
``rx_credit``              in   one pulse per freed engine receive entry
``nn_wr_valid``            in   NN write to engine ``K + 1`` (mod 16)
``nn_wr_put``              in   1: FIFO put at the tail, 0: indexed write
``nn_wr_index[3:0]``       in   entry for an indexed write
``nn_wr_data[31:0]``       in   write data
``nn_full``                out  engine ``K + 1``'s NN FIFO is near full
``nn_rd_index_a[3:0]``     in   read port A entry (when ``nn_rd_get = 0``)
``nn_rd_index_b[3:0]``     in   read port B entry
``nn_rd_get``              in   FIFO get: port A returns the head and pops
``nn_rd_data_a[31:0]``     out  read port A data
``nn_rd_data_b[31:0]``     out  read port B data
``nn_empty``               out  own NN FIFO empty
``sb_wait_valid``          in   start a wait
``sb_wait_thread[2:0]``    in   thread that waits
``sb_wait_mask[15:0]``     in   signals that end the wait
``sb_wait_nn_empty``       in   wait also until own NN FIFO is not empty
``sb_wait_nn_full``        in   wait also until ``nn_full`` is low
``sb_clear_valid``         in   clear signals
``sb_clear_thread[2:0]``   in   thread whose signals are cleared
``sb_clear_mask[15:0]``    in   signals to clear
``sb_stall[7:0]``          out  per-thread stall
=========================  ===  ==========================================

3.3 Through bus
---------------

The through bus has no handshake and no reset. Data presented on
``tbus_in_*`` in cycle ``n`` appears on ``tbus_out_*`` in cycle ``n + 8``,
one register stage per tile.

=========================  ===  ========  ===============================
Port                       Dir  Edge      Function
=========================  ===  ========  ===============================
``tbus_in_data[511:0]``    in   west      packet buffer data
``tbus_in_side[63:0]``     in   west      sideband
``tbus_out_data[511:0]``   out  east      data, 8 cycles later
``tbus_out_side[63:0]``    out  east      sideband, 8 cycles later
=========================  ===  ========  ===============================

3.4 AXI4-Lite slave ``s_axi_``
------------------------------

The slave has a 12-bit address and 32-bit data. It runs on ``aclk``, which
is ``clk`` divided by two inside the block and forwarded on
``s_axi_aclk``. The master must run on ``s_axi_aclk``, and every input is
timed against that pin. ``s_axi_awprot`` and ``s_axi_arprot`` are not
provided.

===========================  ===  =========================================
Port                         Dir  Function
===========================  ===  =========================================
``s_axi_aclk``               out  forwarded ``aclk`` (705 MHz)
``s_axi_aresetn``            in   reset of the AXI domain, synchronous to aclk
``s_axi_awaddr[11:0]``       in   write address
``s_axi_awvalid``            in   write address valid
``s_axi_awready``            out  write address ready
``s_axi_wdata[31:0]``        in   write data
``s_axi_wstrb[3:0]``         in   byte strobes
``s_axi_wvalid``             in   write data valid
``s_axi_wready``             out  write data ready
``s_axi_bresp[1:0]``         out  write response
``s_axi_bvalid``             out  write response valid
``s_axi_bready``             in   write response ready
``s_axi_araddr[11:0]``       in   read address
``s_axi_arvalid``            in   read address valid
``s_axi_arready``            out  read address ready
``s_axi_rdata[31:0]``        out  read data
``s_axi_rresp[1:0]``         out  read response
``s_axi_rvalid``             out  read data valid
``s_axi_rready``             in   read data ready
===========================  ===  =========================================

The slave takes one transaction of each kind at a time. It raises
``awready`` and ``wready`` together, for one cycle, in the ``aclk``
cycle after one in which both ``awvalid`` and ``wvalid`` are high and no
write response is pending, and ``bvalid`` follows in the next cycle. It
raises ``arready`` for one cycle in the ``aclk`` cycle after one in which
``arvalid`` is high and no read response is pending, and ``rvalid``
follows in the next cycle. A write and a read may be in progress together.
Byte strobes are honoured for RW registers; for a WO command register the
write acts whenever any strobe is set. Unmapped addresses answer SLVERR
(``2'b10``) with read data 0 and have no effect.

4 Registers
===========

The register map is given below. Offsets are byte addresses; bits 1:0 of
an address are ignored.

======  ===============  ====  ===========  ===================================
Offset  Name             Type  Reset        Function
======  ===============  ====  ===========  ===================================
0x000   ``ID``           RO    0x52494E47   block identifier
0x004   ``CTRL``         RW    0x00000001   bit 0 ``me_power_req``
0x008   ``STATUS``       RO    see below    power and mailbox state
0x010   ``ERR_SELF``     RO    0            flits discarded for their destination: an engine's flit to itself or above 16, and a ring master send to 16 or above
0x014   ``SPILLS``       RO    0            flits spilled
0x018   ``COUNT_CLEAR``  WO    --           write: clear ERR_SELF and SPILLS
0x020   ``RX_WORD0``     RO    0            mailbox head, flit bits 31:0
0x024   ``RX_WORD1``     RO    0            flit bits 63:32
0x028   ``RX_WORD2``     RO    0            flit bits 95:64
0x02C   ``RX_WORD3``     RO    0            flit bits 127:96
0x030   ``RX_WORD4``     RO    0            flit bits 159:128
0x034   ``RX_POP``       WO    --           write: pop the mailbox head
0x040   ``TX_WORD0``     RW    0            transmit flit bits 31:0
0x044   ``TX_WORD1``     RW    0            bits 63:32
0x048   ``TX_WORD2``     RW    0            bits 95:64
0x04C   ``TX_WORD3``     RW    0            bits 127:96
0x050   ``TX_WORD4``     RW    0            bits 159:128
0x054   ``TX_SEND``      WO    --           write: send the transmit flit
======  ===============  ====  ===========  ===================================

Bits that the tables do not list read 0 and ignore writes.

``STATUS`` holds these fields:

=======  ================  ===============================================
Bits     Field             Meaning
=======  ================  ===============================================
0        ``me_on``         VDD_ME powered, reset released, isolation off
1        ``me_busy``       power sequencer between states
2        ``tx_busy``       a transmit flit waits for a credit or a slot
3        ``tx_dropped``    sticky: a send was refused; cleared by COUNT_CLEAR
4        ``rx_stale``      the mailbox holds flits kept across a VDD_ME reset
15:8     ``rx_count``      mailbox occupancy, 0 to 64
=======  ================  ===============================================

The RX words read 0 while the mailbox is empty. ``RX_POP`` on an empty
mailbox has no effect. ``TX_SEND`` copies ``TX_WORD0`` to ``TX_WORD4``,
and a waiting flit keeps that copy. ``TX_SEND`` while ``tx_busy`` is set,
or while VDD_ME is not on, is refused and sets ``tx_dropped``. A transmit flit that
still waits when power-down starts is dropped. Writes to RO registers
answer OKAY and change nothing; WO registers read 0. A send to ``dest``
16 or above is discarded and counted in ``ERR_SELF``. A refused send is
not counted. Counters saturate at 0xFFFFFFFF.

Where an AXI write and a hardware update meet on one register in one
cycle, the outcome is fixed:

* ``COUNT_CLEAR`` and an event in the same cycle leave the counter equal
  to that cycle's events.
* ``RX_POP`` and a mailbox write in the same cycle both take effect; a pop
  of an empty mailbox in the cycle of its first write has no effect.
* A ``CTRL`` write that changes ``me_power_req`` during a sequence is
  taken once the sequence in progress ends.

5 Engine link protocol
======================

5.1 Link state
--------------

Every output of an engine port belongs to VDD_ME. It is undefined while
VDD_ME is off, and defined from the first cycle of the VDD_ME reset at
power-up (section 7.1, step 2) on. After VDD_ME comes up, the engine must
treat ``link_ready`` as low, and the port's other outputs as undefined,
until it has read ``link_ready`` low. ``link_ready`` is low while the port's
logic is in reset (``rst_n``, the VDD_ME reset) or isolated, and for 16
cycles after the last of these ends.
The block ignores ``tx_valid``, ``rx_credit``, ``nn_wr_valid``,
``nn_rd_get``, ``sb_wait_valid`` and ``sb_clear_valid`` presented in a
cycle in which ``link_ready`` is low, including the last such cycle before
it rises. It takes each of them presented in a cycle in which
``link_ready`` is high and acts on it one cycle later, also where
``link_ready`` has fallen by then; a receive credit so taken is dropped
with the others, and what the reset or isolation that lowered
``link_ready`` clears is lost. While ``link_ready`` is low the engine must reload its
counters: it holds ``D`` transmit credits and the block holds no receive
credit. The engine may send and grant credits only from the cycle in
which ``link_ready`` is high.

5.2 Transmit and receive
------------------------

The engine may raise ``tx_valid`` in a cycle only while it holds a
transmit credit, and spends one. A flit presented in cycle ``c`` is
registered at the port and written into the egress queue at the end of
cycle ``c + 1``. The block pulses ``tx_credit`` once for each egress entry
that it frees, no earlier than cycle ``c + 3`` for that flit: the entry is
at the queue's head in ``c + 2`` at the earliest, and the pulse follows the
cycle in which the entry is freed. A credit returned by ``tx_credit`` may
be spent in the cycle of the pulse. The egress queue has ``D`` entries; a
flit in the port register holds a credit too, so the queue never receives
more than ``D`` flits.

The block raises ``rx_valid`` only while it holds a receive credit, which
it spends. The engine grants receive credits by pulsing ``rx_credit``, at
most 15 outstanding. A credit granted in cycle ``c`` is added to the
block's count at the end of cycle ``c + 1``, and ``rx_valid`` can use it
from cycle ``c + 2`` on. The block's ``rx_flit`` is zero while
``rx_valid`` is low.

A flit whose ``dest`` equals the sending engine's number is discarded at
egress, its transmit credit is returned and ``ERR_SELF`` counts it. A flit
with ``dest`` above 16 is discarded the same way. A discarded flit goes
through the port register and the egress queue like any other, so its
``tx_credit`` too comes no earlier than cycle ``c + 3``.

5.3 Message order and delivery
------------------------------

Every flit taken at an engine port or sent by the ring master is
delivered exactly once, unless VDD_ME is isolated before delivery (section
7). Flits of one source to one destination are delivered in the order in
which they were sent. The order among different sources is free. Two
flits for one engine that arrive on both lanes in one cycle enter its
ejection queue lane 0 first.

6 Ring, credits and spill
=========================

6.1 Routing
-----------

A flit for an engine of the same tile goes through the crossbar.
Otherwise lane 0 (west to east) carries it if the destination tile is
east of the source tile, and lane 1 (east to west) if it is west. Flits
for the ring master always take lane 1, and the ring master's and the
spill agent's flits enter lane 0 at the west end. Lane 0 turns into lane 1
at the east end. Each lane moves one flit per hop per cycle, and a hop
from stop to stop takes one cycle.

6.2 Credits
-----------

Each destination engine has 64 credits: 4 for each of its 16 sources (the
other 15 engines and the ring master). The ring master has 4 credits for
each of the 16 engines as sources, and its mailbox holds 64 flits. A
credit is taken when the crossbar moves a flit from the egress queue (or
the ring master moves it from its transmit register) and returned to its
source when the flit leaves the destination's ejection queue for the engine
side, or leaves the mailbox by ``RX_POP``. A flit waits in the egress
queue while its credit is zero. An egress queue serves its head only, so a
flit for a destination without credit blocks later flits of that engine.

Every message queue has ``D`` entries: the egress and ingress queues of
each engine, the ejection queue of each engine and the insertion queue of
each lane and tile. A credit returns when its flit moves from the
ejection queue into the engine's ingress queue, not when the engine takes
it. A flit for the other engine of the same tile returns its credit when
it enters that engine's ingress queue. An engine that grants no receive
credits therefore stops a single source only after ``D + 4`` flits of that source: ``D`` fill its ingress
queue and 4 hold the pair's credits in the ejection queue or the spill
agent. The ring master likewise sends ``D + 4`` flits to such an engine
before ``tx_busy`` stays set.

Credits return on two credit lanes, one each way, with one register per
tile. Each engine, the ring master and the spill agent owns one field of
each credit lane, so a writer never waits for the lane. A writer keeps
the credits it owes per target and returns one target's whole count per
cycle in its field, taking targets in turn, so a credit can wait a few
cycles behind others of the same writer.

6.3 Passing, insertion and reservation
--------------------------------------

A flit already on the lane has priority over insertion, and insertion
takes an empty slot, including one freed by ejection in the same cycle.
When the head of a stop's insertion queue has waited 8 cycles, the stop
sends a reservation upstream on the credit lane. The first upstream stop
that sees an unmarked empty slot marks it for the requester, ahead of its
own insertion, and the ring master's injector at the west end marks its
next slot if no stop did. A reservation for a lane-1 stop passes through
the east turn to the lane-0 stops. No other stop fills a marked slot. A
stop has at most one reservation outstanding, and a slot marked for a stop
with nothing to insert passes on empty. The wait of an insertion head for
a slot is therefore at most ``8 + 6 x 8 + 1 = 57`` cycles.

A reservation moves one stop a cycle on the credit lane, and the slot
marked for it moves one stop a cycle on the lane. Where the nearest
upstream stop that sees an unmarked empty slot in every cycle is ``h``
stops away, the head waits at most ``8 + 2h + 1`` cycles. The lane-1 stop
of tile 7 is such a stop while every flit that comes to it from the east
turn was ejected at tile 7, so a lane-1 head in tile ``t`` then waits at
most ``8 + 2 (7 - t) + 1`` cycles, however full lane 0 is.

6.4 Ejection and spill
----------------------

A fresh flit (neither spilled nor returned) is ejected at its tile if its
engine's ejection queue has a free slot and the engine is not in spill
mode. Otherwise it is marked ``spilled``, passes on, and the tile counts
it as outstanding. A spilled flit travels to the west end, turning at the
east end if it was on lane 0, and the spill agent keeps it in a FIFO of 64
per engine. A flit for the other engine of the same tile goes from the
crossbar into that engine's ingress queue, and spills through the
crossbar's spill path onto lane 1 when that queue is full or the engine
is in spill mode.

An engine is in spill mode while its tile counts an outstanding spilled
flit. While in spill mode, every free slot of its ejection queue,
including each slot that it frees, is lent to the spill agent as a return
credit, one a cycle, and credits of its delivered flits are held back
from their sources until spill mode ends. For each return
credit the agent holds, it sends the head of that engine's FIFO on lane 0,
marked ``returned``. A returned flit is always ejected, into its lent
slot. Spill mode ends when the last outstanding flit, returned, leaves the
ejection queue for the engine side.

Once the engine takes flits again at full rate, spill mode ends within
``(ceil(S / D) + 2) x 32`` cycles, where ``S`` is the number of
outstanding spilled flits and 32 cycles bound the round trip of a lent
slot from the farthest tile to the agent and back with its flit, provided
no other engine is in spill mode.

The agent gives back every return credit that it holds while the
engine's FIFO is empty, including credits that arrive later. The tile
lends a given-back credit again while the engine is in spill mode, and
otherwise frees the slot. A spilled flit that is still travelling to the
agent therefore always finds a credit, and every lent slot comes home.

6.5 Spill agent memory
----------------------

The agent stores a flit as 128 bits of payload in one of four
256 x 128 SRAMs and 32 bits of header in one of four 256 x 32 SRAMs, bank
``dest / 4``, row ``(dest mod 4) * 64 + slot``. It captures at most one
flit and returns at most one flit per cycle. When a capture and a return
meet on one bank in one cycle, the return reads the SRAM and the capture
waits in that bank's one-entry write buffer, which is written back in the
next cycle in which the bank is neither read nor written by a capture. A
return is not started from a bank whose write buffer is full, nor for a
head entry that is still in the write buffer.

Every SRAM input (address, enable, write enable, write data) comes from a
register of that macro's own, so each read, capture and write-back reaches
the SRAM one cycle after the agent chooses it, and all of them in the
order chosen: a return may read a row in the cycle after that row's
capture or write-back and finds the flit. A returned flit reaches the
injector two cycles after its read starts. A return credit that reaches
the agent in cycle ``t`` lets the head flit of that engine's FIFO enter
lane 0 in cycle ``t + 4`` at the earliest, one cycle later than with the
SRAM inputs unregistered; the round trip of a lent slot stays within the
32 cycles of section 6.4. A flit that the injector does not take waits in
a return buffer of two flits, oldest first, and a read starts only if at
most one flit, counting reads in flight and the buffer, would remain after
the cycle, so returns keep one flit a cycle while the injector takes them.
The agent reports itself drained only with no read in flight and the
return buffer empty.

6.6 Wait of flows into one engine
---------------------------------

An engine that takes flits at full rate can still be fed faster than it
takes them, by flows on lane 0 together with the local flow of the other
engine of its tile. It then goes in and out of spill mode. A flit whose
source holds a credit for it when it is sent is delivered within

``W = (3 D - 1) x 57 + 7 + (ceil(64 / D) + 2) x 32 + D``

cycles of being taken at the source's port, 1,290 cycles at ``D = 5``,
provided no other engine is in spill mode. The terms follow from the
sections above.

* At most ``D - 1`` flits of the same engine are ahead of the flit in its
  egress queue and at most ``D`` in the insertion queue of its lane. The
  crossbar may move up to ``D - 1`` flits of the other engine of the tile
  into that queue between them. Each of these ``3 D - 1`` insertion heads
  waits at most 57 cycles for a slot (section 6.3). A local flit that
  spills passes the insertion queue of lane 1 in the same way.
* The lane carries the flit at most 7 hops to the destination tile.
* There the flit is ejected, or it spills and is delivered before spill
  mode ends. The destination has 64 credits, so no more than 64 flits are
  outstanding, and spill mode ends within ``(ceil(64 / D) + 2) x 32``
  cycles (section 6.4). The flit then passes the ``D`` entries of the
  ingress queue.

7 Power domains
===============

7.1 Power sequence
------------------

The sequencer follows ``CTRL.me_power_req``. Each step below but power-up
step 2 waits 16 cycles, which covers the control chain's 8-cycle latency
to the far tile, before the next.

Power-up, from the off state, once ``me_power_good`` reads low and
``STATUS.rx_stale`` is clear:

1. ``me_power_en`` high; wait until ``me_power_good`` reads high.
2. VDD_ME clock on, with the VDD_ME reset held; this step waits 32 cycles.
3. Isolation off, with the reset still held.
4. VDD_ME reset released.
5. ``link_ready`` rises 16 cycles later; ``STATUS.me_on`` is set.

Power-down, from the on state:

1. ``link_ready`` low and isolation on. Flits for engines are discarded
   wherever they are found: insertion queues, lanes, ejection queues and
   the spill agent. Flits for the ring master keep flowing.
2. Wait until every tile reports its queues and lanes empty of
   engine-bound flits, then 32 more cycles for the credit lanes.
3. VDD_ME clock off.
4. VDD_ME reset on. It clears every engine's credits, every tile's spill
   state, the spill agent's FIFOs and return credits, and the ring
   master's credits for engines. Mailbox flits from engines stay readable,
   and their pops return no credit. ``STATUS.rx_stale`` is set until they
   are popped, and power-up waits for it to clear, because every engine
   gets fresh credits for the ring master and the mailbox holds only 64.
5. ``me_power_en`` low; wait until ``me_power_good`` reads low.

Engine-bound flits are discarded from step 1 of power-down until step 4
of power-up. After power-up every engine starts with full credits and no
stale message.

An engine in spill mode at step 1 may have ejection slots lent to the
agent, and return credits for them may be travelling on the credit lanes
or held by the agent, whose flits the flush discards. The flush alone
need not bring those slots home. The VDD_ME reset of step 4 clears both
ends of every loan: the tile's count of lent slots and outstanding
spills, and the agent's FIFOs and return credits. It is held for 32
cycles, longer than a credit field takes to cross the lane, so a field
still in flight meets the reset at its target (RING design specification,
section 6.2). After power-up no slot is lent and no return credit is held,
so an engine holds as many flits before its first spill as it did before
the power cycle.

7.2 Test mode
-------------

With ``test_mode`` high, ``me_power_en`` is held high, isolation is held
off and the VDD_ME reset is held inactive after their registers, so a scan
shift can't drop the supply or clamp a chain. ``aclk`` then passes every
``clk`` edge.

8 Resets
========

The resets, their minimum lengths and their effects alone are given below.
A reset shorter than its minimum is not supported.

=====================  ==============  ===========================================
Reset                  Minimum         Effect when asserted alone
=====================  ==============  ===========================================
``rst_n``              16 clk cycles   clears the ring, every queue, credits,
                                       NN FIFO pointers and counts, scoreboards,
                                       the mailbox, the spill agent and the
                                       sequencer; VDD_ME is powered down and
                                       powered up again after release if
                                       ``me_power_req`` is set; AXI registers
                                       keep their values; counters are cleared
``s_axi_aresetn``      4 aclk cycles   clears the AXI slave and ``CTRL``,
                                       ``TX_WORD*`` and ``tx_dropped``; the ring
                                       runs on; a transfer in progress is lost;
                                       a waiting transmit flit is kept
VDD_ME reset           32 clk cycles   internal; see section 7.1
=====================  ==============  ===========================================

``rst_n`` is registered at entry and reaches tile ``t`` ``t + 2`` cycles
later through the control chain. ``aclk`` keeps running during a reset of
either domain alone. When both resets are asserted together the divider
holds ``aclk`` low, except in ``test_mode`` (section 7.2). Once either is
released ``aclk`` runs again, and the AXI slave stays in reset for 8 more
``aclk`` edges and while ``s_axi_aresetn`` is low, so its registers are
always cleared on ``aclk`` edges. No port accepts a transfer while the
logic behind it is in reset: AXI ready signals are low, and
``link_ready`` is low. At power-on
both resets must be asserted together at least once, because the divider's
phase register is cleared only then.

9 NN registers
==============

9.1 Register file and FIFO
--------------------------

Each engine has 16 NN registers of 32 bits, written by engine ``K - 1``
(mod 16) and read by the engine itself. A FIFO view shares the same
entries, with a head pointer, a tail pointer and a count, all 0 after
reset. The entries themselves are not reset and are undefined after
VDD_ME powers up.

A write presented in cycle ``n`` is registered at the writer's port at
the end of cycle ``n``, leaves the port's chain register in cycle
``n + 2``, crosses to the reader's tile (or through the top's turn at the
ends) in that cycle, and is written at the end of cycle ``n + 3``. An
indexed write writes entry ``nn_wr_index``. A put writes the entry at the
tail and advances the tail and the count; a put with the count at 16 is
lost, also when a get pops in the same cycle.

A read presents its indices and ``nn_rd_get`` in cycle ``m``; they are
registered twice, and in cycle ``m + 2`` ``nn_rd_data_b`` shows entry
``index_b`` and ``nn_rd_data_a`` shows entry ``index_a``, or the head if
``nn_rd_get`` was set. A get pops the head at the end of cycle ``m + 2``.
A get with the count at 0 reads the head entry and does not pop. A read
in cycle ``m + 2`` returns an entry's value before a write at the end of
that cycle, so a write presented in cycle ``n`` is returned by a read
presented in cycle ``n + 2`` or later, with the data at the port in cycle
``n + 4``. That is 4 cycles, within the limit of 6, across a tile boundary
too.

9.2 Flags
---------

``nn_empty`` in cycle ``c`` is high when the count is no more than the
number of gets presented in cycles ``c - 2`` and ``c - 1`` (and taken),
which pop at the end of cycles ``c`` and ``c + 1``: the count is 0, or 1
with one of those gets, or 2 with both. A reader that gets only while
``nn_empty`` is low therefore never gets from an empty FIFO.

``nn_full`` in cycle ``c`` is high when the next engine's count register
held 11 or more in cycle ``c - 2``. A put presented in cycle ``p`` is
written at the end of cycle ``p + 3`` and is in the count from cycle
``p + 4``, so the count of cycle ``c - 2`` includes every put presented up
to cycle ``c - 6``. A writer that puts in cycle ``c`` only while
``nn_full`` is low has seen a count of at most 10 two cycles before, and
has at most six puts beyond it (cycles ``c - 5`` to ``c``), so the count
reaches at most 16 and the FIFO can't overflow. With one more put in
flight than before the port register, the threshold is one lower.

10 Signal scoreboard
====================

Each engine has 8 threads with 16 signals each, all 0 after reset. When
a flit is presented on ``rx`` (``rx_valid`` high), signal ``signal`` of
thread ``thread`` from its header is set at the end of that cycle.

``sb_wait_valid`` in cycle ``c`` makes thread ``sb_wait_thread`` wait from
cycle ``c + 2`` with the given mask and flags (the request is registered
at the port in cycle ``c`` and acts at the end of cycle ``c + 1``); a new
wait replaces an old one. A waiting thread's condition in a cycle is true when its mask is zero
or some signal of the mask is set, and ``nn_empty`` is low if it waits on
empty, and ``nn_full`` is low if it waits on full, all as seen in that
cycle. In a cycle in which the condition is true, the wait ends at the end
of the cycle and the signals of the mask are cleared. A wait that ends in
the cycle in which a new wait of its thread acts still clears its mask.
``sb_stall[T]`` is
high exactly while thread ``T`` waits.

``sb_clear_valid`` in cycle ``c`` clears the masked signals of
``sb_clear_thread`` at the end of cycle ``c + 1``. Where a post meets a
clear (by a wait's end, or by ``sb_clear_valid`` presented in the cycle
before) on one signal in one cycle, the post wins and the signal stays
set.

11 Tile ports
=============

The tile ``ring_tile`` has the engine bundle twice, prefixed ``n_`` and
``s_``, and west and east bundles, prefixed ``w_`` and ``e_``. Each
``w_`` port is mirrored by the ``e_`` port of the same name on the other
edge. Every ``w_``/``e_`` port is always-on; signals from VDD_ME pass an
isolation clamp inside the tile first.

==========================================  ====  ======================================
Port (west side shown)                      Bits  Function
==========================================  ====  ======================================
``clk``                                     1     clock (west edge, in the band)
``w_scan_en``, ``w_test_mode``              1     passed through to ``e_``
``w_scan_in``                               4     scan chains: 2 always-on, 2 VDD_ME
``w_ctl_in``                                8     control chain (section 11.1)
``w_sts_out``                               11    status chain (section 11.1)
``w_l0_valid_in``, ``w_l0_flit_in``         161   lane 0 in
``w_l1_valid_out``, ``w_l1_flit_out``       161   lane 1 out
``w_cw_field_out``                          144   westbound credit fields out
``w_cw_rsv_out``                            16    westbound reservations out
``w_ce_field_in``                           144   eastbound credit fields in
``w_ce_rsv_in``                             16    eastbound reservations in
``w_tbus_data_in``, ``w_tbus_side_in``      576   through bus in
``w_nn_n_wr_*_in``                          38    NN writes to the north engine
``w_nn_n_full_out``                         1     north engine's FIFO near full
``w_nn_s_wr_*_out``                         38    NN writes of the south engine
``w_nn_s_full_in``                          1     full flag for the south engine
==========================================  ====  ======================================

11.1 Control and status chains
------------------------------

The control chain runs west to east with one register per tile. Its
fields are listed below; the tile number field leaves each tile
incremented.

====  ==============  ============================================
Bits  Field           Meaning
====  ==============  ============================================
0     ``rst``         ``clk`` domain reset, active high
1     ``me_rst``      VDD_ME reset, active high
2     ``iso``         isolation of VDD_ME outputs, active high
3     ``me_clk_en``   VDD_ME clock enable
4     ``link_en``     engines may use their ports; a tile's ``link_ready`` follows ``link_en`` two cycles after it enters on ``w_ctl_in``; the 16-cycle delay of section 5.1 is made by the top's sequencer
7:5   ``tile``        tile number
====  ==============  ============================================

The status chain runs east to west with one register per tile:
bit 0 ``drained`` (AND of every tile's), bits 5:1 the number of flits
discarded for their destination in the cycle, and bits 10:6 the number of
flits spilled in the cycle, summed over the tiles. ``ERR_SELF`` and
``SPILLS`` add a status word's counts one cycle after it leaves tile 0.

11.2 Credit lane fields
-----------------------

A credit lane carries 18 fields of 8 bits, field ``i`` in bits
``8i + 7 : 8i``, owned by writer ``i`` (engines 0 to 15, ring master 16,
spill agent 17). A field is ``{count[2:0], target[4:0]}``; count 0 is
empty. Engine ``d``'s field returns ``count`` credits for destination
``d`` to source ``target``, or, with ``target = 17``, lends ``count``
ejection slots to the spill agent. The ring master's field returns
credits for destination 16. The spill agent's field gives ``count``
return credits back to engine ``target``. A tile writes its engines'
fields on the lane that runs towards the target; the westbound lane also
carries returns to the ring master and the agent. The reservation vector
has one bit per stop, ``lane * 8 + tile``.
