.. ==========================================================================
.. protocol_models.rst           Murphi models of the RING protocol
.. ==========================================================================

=========================
RING protocol models
=========================

1 Design
========

Two Murphi models check the rules of the interface specification, sections
5.3, 6 and 7.1, before and while the RTL is written. The message model
(``ring_messages.m``) checks credits, spill and return, per-source order and
the VDD_ME flush with every step interleaved freely. The stop pipeline model
(``ring_stop.m``) steps a three-tile ring one clock at a time with the stop's
own tables and checks slots, reservations and same-cycle updates of
``spill_state``. Both are checked with rumur (explicit state, 4 threads).

``make all`` in ``model/protocol`` builds and runs the spec-compliant
configuration of each model and every bug variant. The helper
``run_model.sh`` sets the model's switch constants, generates the C
verifier, compiles it with ``cc -O2 -mcx16`` and judges the log. A clean
configuration passes only on "No error found". A bug variant passes only if
the named property fails. A run that does not finish within 300 s, does not
compile or names an unknown constant fails the target.

2 Message model
===============

2.1 Scope
---------

Engine 0 sits in tile 0 and engine 1 in tile 1, with the ring master and the
spill agent at the west end. Engine 1 is the hot destination: engine 0
sends to it on lane 0, and the ring master injects for it at the west end.
Engine 0 also sends to the ring master on lane 1. Lanes are five one-flit
registers from the west injector to the west capture, and a flit hops
whenever the next register is free. Credit, lend and give-back fields in
flight are counters that arrive one unit at a time, which covers every
field timing and every split of a field.

The model's size is given below.

==================================  ==========================================
Item                                Value
==================================  ==========================================
Engines, tiles                      2, one engine a tile
Credits                             2 (engine 0 to 1), 1 (master to 1),
                                    1 (engine 0 to master)
Ejection queue depth ``D``          2 (engine 1), 1 (engine 0)
Insertion queues                    1 entry at each stop in use
Agent FIFO                          credit total of the engine (3 for
                                    engine 1)
Mailbox                             1 (credits for the ring master)
Sequence numbers                    per pair, modulo twice the pair's credits
==================================  ==========================================

2.2 Properties
--------------

The properties below are checked. Invariants apply while VDD_ME is on,
because the flush discards flits with their credits by design.

=======================================  =====================================
Property                                 Meaning
=======================================  =====================================
``credit conservation``                  each credit of each pair is at its
                                         source, on a flit, held back at the
                                         destination tile or on a credit lane,
                                         exactly once
``lent slots conserved``                 queue use plus lent slots never exceed
                                         ``D``, and every lent slot is in
                                         ``rsend``, on the lane, at the agent,
                                         given back, or a returned flit
``spill count matches outstanding``      ``spill_state`` count equals the
                                         spilled flits not yet delivered
``no free slot in spill mode``           an engine in spill mode has no free
                                         ejection slot
``per-source order`` (assertion)         every delivery, at the ejection queue
                                         pop or the mailbox, carries the next
                                         sequence number of its pair, so a lost
                                         or duplicated flit fails as well
``spill agent overflow``,                capacity at every capture
``mailbox overflow`` (assertions)
``unexpected flit at the west end``      an engine-bound flit reaching the
(assertion)                              agent is spilled and not returned
``flush leaves the reset state``         from the VDD_ME reset to link ready,
                                         every engine's queues, spill state,
                                         agent FIFO and credits equal reset
``spill mode ends and the ring drains``  liveness (from every state a state is
                                         reachable): once the sources stop,
                                         spill mode ends, every slot comes home
                                         and every credit is back
=======================================  =====================================

The drain property is checked with ``POWER = 0``, because a power cycle
would clear a stuck spill mode and hide it. The flush is checked with
``POWER = 1``, in which a power-down can start in any state. The sources
stop by a rule of their own (``quiet``), so the liveness check asks that the
ring drains without new traffic.

2.3 Left out
------------

The model leaves out the crossbar's local path and the lane-1 spill path of
a same-tile flit, the egress queue and its head-of-line blocking, the
ring master's transmit register, reservations, the agent's SRAM banks and
write buffer, and all cycle timing. The VDD_ME reset is one step that
clears the engine state at every tile at once, and its guard (no flit in any
queue or lane) stands for the drained report plus 32 cycles.

3 Stop pipeline model
=====================

3.1 Scope
---------

The ring has three tiles, each with one engine, a lane-0 and a lane-1 stop,
the west injector and the east turn. One rule is one clock cycle. The
lane registers hold ``valid``, ``dst``, ``spilled``, ``returned``, ``rsv``
and the owner stop. Each stop has a one-entry insertion queue, a wait
counter, its outstanding-request flag and the reservation vector on the
credit lane, one register a tile each way. Each engine has its ejection
queue (returned flag per entry), ``spill_state`` (count, lent, rsend, held
credits) and its lend and give-back fields, which travel one tile a cycle.
The agent keeps a count and the return credits per engine.

The stalls and bypasses are those of the interface specification, sections
5.3 and 6: a passing flit has priority, insertion takes a slot freed by
ejection in the same cycle, lane 0 ejects before lane 1 into one queue, and
``spill_state`` takes both stops' events, the engine's pop and the
agent's give-back in one cycle. A stop that sees a request and an unmarked
empty slot marks the slot before it inserts its own head.

Two traffic configurations are run, as listed below.

==========  ===============================================================
TRAFFIC     Sources each cycle (or idle)
==========  ===============================================================
0 (spill)   tile 0 to engine 1 (lane 0); tile 1 to engine 0 or the ring
            master; tile 2 to engine 1 or the ring master (lane 1).
            Engine 1 is fed by both lanes and takes its head at will,
            engine 0 every cycle. 3 credits a destination, ``D = 2``.
1 (stream)  every tile may send to the ring master on lane 1 each cycle,
            which is the case of a stop with only full slots upstream
==========  ===============================================================

3.2 Properties
--------------

The properties below are checked.

======================================  ======================================
Property                                Meaning
======================================  ======================================
``slot filled twice`` (assertion)       insertion only into an empty slot
``marked slot filled by another stop``  insertion into a marked slot only by
(assertion)                             its owner
``insertion wait bounded``              every stop's head waits less than
                                        ``WAIT_BOUND`` cycles
``ejection queue overflow``             no ejection into a full queue
(assertion)
``lent slots conserved``                as in the message model, with fields
                                        in their tile registers
``credits conserved``                   per destination, all sources pooled
``marked slot reached the west end``    a mark is always used by its owner
(assertion)
======================================  ======================================

3.3 Wait bound
--------------

A head waits ``RSV_WAIT`` cycles before its request. The request then
reaches the marking stop, at worst the west injector, within ``2N + 1``
register stages, and the marked slot returns to the requester within
``2N + 1`` more. At most ``2N - 1`` other requests are served ahead of it at
the injector, one a cycle. The bound is therefore
``RSV_WAIT + 6N + 1``: 21 cycles in the model (``RSV_WAIT = 2``, ``N = 3``)
and 57 cycles in the delivered ring (``RSV_WAIT = 8``, ``N = 8``). The
model reaches at most ``RSV_WAIT + 3`` cycles in the stream configuration
(found by lowering ``WAIT_BOUND``, also with ``RSV_WAIT = 8``), so the bound
holds with margin in three tiles.

3.4 Left out
------------

The model leaves out the flit's source, sequence and payload, per-pair
credits (sources share one pool per destination, and credits return
without lane latency), the ring master's transmit flits, the agent's SRAM
latency and bank conflicts, the discard and power sequence, and the second
engine of each tile. ``RSV_WAIT`` is 2 in the regular runs to keep the wait
counter small.

4 Results
=========

The clean runs below were measured with 4 threads. The full ``make all``,
with the 16 bug variants and compilation, takes about 4 minutes.

=================  =========  =========  ==============  ======
Run                Switches   States     Rules fired     Time
=================  =========  =========  ==============  ======
messages, drain    POWER=0    307,392    1,311,024       20 s
messages, power    POWER=1    925,824    4,140,784       35 s
stop, spill        TRAFFIC=0  136,788    4,924,368       39 s
stop, stream       TRAFFIC=1  543        19,548          < 1 s
=================  =========  =========  ==============  ======

The sequence number ranges, queue sizes and the third engine were cut down
after a first message model with symmetric traffic ran past 10 minutes
(over 32 million states).

5 Decisions where the specification is silent
=============================================

The choices below were made in the models and should be kept by the RTL.

1. A flit is delivered when it leaves the ejection queue, and its credit is
   counted from then on.
2. The agent may give back any part of its credits at any time while its
   FIFO is empty, and the tile applies a give-back one slot at a time.
3. During the flush, a tile keeps its spill count (its spilled flits were
   discarded), so lent slots travel between the tile and the agent until
   the VDD_ME reset. The model lets this run and relies on the reset being
   held longer than one credit-lane traversal.
4. The VDD_ME reset restores the engines' credits for the ring master,
   flits left in the mailbox return no credit when popped, and power-up
   waits until they are popped, as the RING interface specification,
   section 7.1, states (``SPEC_MAILBOX_RESET`` and ``STALE_HOLD``).
5. A stop that sees a request and an unmarked empty slot marks it ahead of
   its own insertion. A stop that receives a slot marked for itself with no
   head clears the mark and passes the slot empty. A stop has at most one
   request outstanding, until its marked slot arrives.
6. The west injector serves the lowest pending requester first, then
   returned flits.

6 Counterexamples and bench tests
=================================

Each switch below builds a variant that must fail. The bench test in the
last column repeats the scenario at the ports of ``ring_top`` with
``MSG_DEPTH = D``.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Switch
     - Fails
     - Bench test
   * - ``BUG_NO_RELEND``
     - no free slot in spill mode
     - Engine 1 holds ``rx_credit`` low. Engine 0 sends ``D`` flits to
       engine 1 and the ring master one more (X). X spills. Engine 1 then
       grants ``D`` credits in one burst. Check that X reaches engine 1 with
       ``spilled = returned = 1``, that engine 0 gets all its transmit
       credits back, and that a second burst of ``D`` flits is ejected
       without a spill.
   * - ``BUG_GIVEBACK_EDGE``
     - spill mode ends (liveness)
     - As above with ``D`` plus two flits: two queued flits A and B, X
       spilled. Engine 1 takes A only; X returns and is queued behind B;
       engine 1 then takes B and X. Stop all traffic. Check after 200
       cycles that a burst of ``D`` flits to engine 1 is ejected without a
       spill (no slot stays lent).
   * - ``BUG_AGENT_TAIL``
     - per-source order
     - Engine 1 stalled, engine 0 sends ``D + 3`` flits with rising tags.
       Three spill. Check the tags arrive in order.
   * - ``BUG_CREDIT_AT_SPILL``
     - credit conservation
     - Same traffic. Count ``tx_credit`` against flits sent: engine 0 must
       never have more than 4 flits to engine 1 undelivered.
   * - ``BUG_FREE_IGNORES_LENT``
     - no free slot in spill mode
     - The ``BUG_NO_RELEND`` case with engine 1 granting one credit every
       10 cycles. Check no spill mode ends with a flit still lent.
   * - ``BUG_LEND_ONE``
     - lent slots conserved
     - With engine 1 in spill mode, engine 1 takes a flit in the cycle in
       which a give-back reaches tile 1, so two slots leave in one field.
       Check that both come back (a later burst of ``D`` is not spilled).
   * - ``BUG_END_AT_EJECT``
     - spill count matches
     - A returned flit sits in the ejection queue while a fresh flit from
       the ring master arrives. Check the fresh flit spills and arrives
       after the returned one.
   * - ``BUG_AGENT_SHORT``
     - spill agent overflow
     - All 15 engines and the ring master send their 4 credits to engine 1
       while it holds ``rx_credit`` low. Check ``64 - D`` flits spill and all
       are delivered once engine 1 resumes.
   * - ``BUG_PWRUP_ORDER``
     - per-source order
     - Power down and up while engine 0 keeps ``tx_valid`` high whenever it
       holds a credit. Check that no flit is taken before ``link_ready``
       rises and that every flit taken after it is delivered.
   * - ``BUG_RESET_KEEPS_AGENT``
     - flush leaves the reset state
     - Put engine 1 in spill mode with a slot lent to the agent, then power
       down. After power-up check that ``D`` flits to engine 1 are ejected
       without a spill and that the agent returns nothing.
   * - ``STALE_HOLD`` = 0
     - mailbox overflow
     - Every engine sends 4 flits to the ring master, software pops none.
       Power down and request power-up. Check that ``STATUS.rx_stale`` is
       set and power-up waits; pop, then every engine sends 4 more. Check
       that none is lost and ``rx_count`` never exceeds 64.
   * - ``BUG_RSV_HOLD``
     - insertion wait bounded
     - Engines 7 and 8 (tile 7) stream on lane 1 to engines 0 to 4, engine
       6 (tile 6) streams to engine 0, and engine 5 sends one flit to
       engine 0. Check it is inserted within 57 cycles.
   * - ``BUG_STEAL``
     - marked slot filled by another stop
     - The same pattern with engines 2 to 6 each starting a flit to engine
       0 in one cycle. Check every insertion wait stays within 57 cycles and
       no marked slot passes its owner full.
   * - ``BUG_OVERWRITE``
     - slot filled twice
     - Tile 0 streams to engine 7 while tile 1 inserts. Check every flit
       sent is delivered once.
   * - ``BUG_STALE_FREE``
     - ejection queue overflow
     - Engine 1 has one free slot. Engine 0 (lane 0) and engine 2 (lane 1)
       send to engine 1 so that both flits reach tile 1 in one cycle. Check
       the lane-0 flit is ejected and the lane-1 flit spills.
   * - ``BUG_LOST_LEND``
     - lent slots conserved
     - With engine 1 in spill mode, time an ``rx_credit`` so that the pop
       and a give-back from the agent reach tile 1 in one cycle (sweep the
       pop over 20 cycles). Check every slot comes home.
   * - (none)
     - unexpected flit at the west end, marked slot reached the west end
     - Not seen to fail. Both are consistency checks on the models'
       routing, with no bug switch that reaches them.

7 Findings on the specification
===============================

The cases below settle the questions put to the models.

==========================================  =================================
Case                                        Result
==========================================  =================================
Return credits lost to a spilled flit in    holds with the rules of section
flight (depth 5, flit X spilled, slots at   6.4; fails if the tile frees a
the agent first)                            given-back slot in spill mode or
                                            the agent gives back only when a
                                            return empties its FIFO
Power-up order (isolation off before the    holds; fails with the reset
VDD_ME reset)                               released first
Reservation through a stop with only full   holds (wait bounded) with
slots                                       forwarding; fails if the first
                                            stop keeps the request
==========================================  =================================

The specification needs the changes below.

1. **Mailbox credits across a power cycle (section 7.1, step 4).** The
   VDD_ME reset restores every engine's 4 credits for the ring master
   while its older flits stay in the mailbox and return no credit, so 64
   stale and 64 new flits could meet a 64-entry mailbox. The model found
   the overflow (``STALE_HOLD`` = 0). The specification now holds power-up
   until ``STATUS.rx_stale`` clears, and the model checks that rule. A
   rule that keeps the engines' credits for the ring master across the
   VDD_ME reset, so that every ``RX_POP`` returns its credit, also passes
   the model and would need no software action; it was not taken, because
   the RTL already implemented the hold.
2. **Lending during the flush (sections 6.4 and 7.1).** A tile whose
   spilled flits were discarded stays in spill mode, so give-backs are lent
   again and the credit lanes never go quiet in the 32 cycles of step 2.
   Add: "While engine-bound flits are discarded, the tile lends no slot and
   the agent gives back nothing. The VDD_ME reset is held for longer than
   a credit-lane traversal."
3. **Reservation details (section 6.3).** A stop marks a slot for a
   request ahead of its own insertion, a stop with an outstanding request
   does not send another, and a slot marked for a stop with no head passes
   on empty. The wait bound is ``RSV_WAIT + 6N + 1`` = 57 cycles. The
   specification now states all of these.
4. **Agent capacity (section 6.2).** The agent needs ``64 - D`` rows per
   engine, because a flit spills only once ``D`` flits hold the ejection
   queue. The 64 rows leave ``D`` spare. No change is needed.
5. **Spill-mode test at ejection (section 6.4).** With lending, an engine
   in spill mode never has a free slot, so the test "not in spill mode" is
   implied by the slot test. It should stay in the RTL as a guard.
