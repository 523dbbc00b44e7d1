.. ==========================================================================
.. top_eco.rst                   Top ECO stage, hold buffers off setup paths
.. ==========================================================================

===========================================
Top ECO stage: hold buffers off setup paths
===========================================

1 Cause
=======

The routed top of run top-39 missed setup at sign-off by 2.2 ps on one
end, the mailbox's read into the AXI read data register (run
signoff-top-10). The path carried two hold buffers, 45 ps at the slow
corner, and the fast corner alone gave it 51.2 ps of hold with them in
place. The route stage repairs hold with both corners in one session.
There the divided AXI clock takes the slow corner's latency up to its
divider at the fast corner too, so the session sees hold misses into
``aclk`` registers that sign-off, one corner at a time, does not see.
Two changes of the route stage's repair (runs top-40 and top-41) moved
some 2,500 hold buffers each and made the top's own setup worse.

.. code-block:: text

   signoff-top-10  fail setup/func/SS: -0.002246 ns, u_ring_master.head_q[2]$_DFFE_PP_/QN to
                   u_axi_slave.s_axi_rdata[11]$_DFFE_PP_/D; 1 of 41388 endpoints miss
   path            ... _42795_/Y (OA331x1)  hold33255/Y (BUFx2) 24.5 ps  hold34158/Y (BUFx2) 21.3 ps ...

2 Fix
=====

A stage of its own now follows the route stage (``flow/top/eco.tcl``,
``make top-eco``) and judges each corner in a session of its own:

1. a session with the slow corner's views lists the hold buffers on the
   worst path of every end within 10 ps of setup;
2. a session with the fast corner's views removes each listed buffer
   whose removal leaves at least 15 ps of hold (the hold margin of 5 ps
   and a guard of 10 ps) on the worst hold path through it, counting
   the buffers already removed from the same setup path, then routes the
   changed nets, fills, extracts and writes ``5_eco.odb``;
3. a second slow-corner session reports the result.

The routed slack check of the top reads that stage's report, so the
flow's own figures are now one corner a session too.

3 Result
========

On run top-39 the slow session found 2,655 ends within 10 ps of setup
and 2,123 hold buffers on their worst paths. The fast session removed
2,116 of them and kept 7, on the scan outputs, one through-bus output
and one west-end register, where removal would have left 7 to 14.8 ps.
The result is run top-50. Its netlist is equivalent to the synthesised
one (scan enable held low), the router left no violation, and the
isolation and scan checks pass.

.. code-block:: text

   eco: 2655 ends within 10.0 ps of setup, 2123 hold buffers on them
   eco: hold34158 removed, hold 51.2 ps less 9.3 ps leaves 41.9 ps (setup -14.5 ps at u_axi_slave.s_axi_rdata[11]$_DFFE_PP_/D)
   eco: hold33255 removed, hold 51.2 ps less 18.9 ps leaves 32.3 ps (setup -14.5 ps at u_axi_slave.s_axi_rdata[11]$_DFFE_PP_/D)
   eco: hold30052 kept, hold 29.6 ps less 22.2 ps would leave 7.3 ps (setup -17.3 ps at scan_out[2])
   eco: 2116 hold buffers removed

The table compares the two layouts. Flow figures are by the flow's
extraction, one corner a session; sign-off figures are by sign-off's
extraction in every mode (runs signoff-top-10 and signoff-top-20).

=========================  ==============  ==============
Figure                     top-39          top-50
=========================  ==============  ==============
hold buffers in the top    6,907           4,791
flow setup, slow corner    -23.9 ps        -18.6 ps
flow hold, fast corner     -6.6 ps         -6.6 ps
router violations          0               0
sign-off setup, SS         -2.2 ps         +1.1 ps
sign-off hold, FF          +7.7 ps         +7.7 ps
sign-off electrical        pass            pass
=========================  ==============  ==============

.. code-block:: text

   signoff-top-20  FAIL  slack  54 of 56 items passed
                   fail pending/setup/func/SS: nothing fails under the pending row
                        ring_top:slack:setup/func/SS: remove the row
                   PASS  electrical  19 of 19 items passed
                   PASS  routing     6 of 6 items passed

The two pending setup rows were removed. The worst setup end at
sign-off is now ``u_spill_agent.u_pay_port_0.addr_n_q[2]`` (+1.1 ps at
SS in ``func``), and the AXI read data keeps +4.1 ps.

4 Threshold swaps
=================

The first form of the stage left the top's own register paths with
little room at sign-off (+1.1 ps on top-50), and the next layout, with
the fourth pass of the grid (run top-51), missed by 1.3 ps on the AXI
read data (run signoff-top-23), whose path carried no hold buffer. The
stage therefore goes on in two more sessions. A slow-corner session
swaps LVT cells to SLVT, one cell a path and round, along the top's own
register paths that the flow's view puts below 0 ps, and keeps a swap
only where the end's slack rises. A fast-corner session then applies the
swaps and keeps each one whose output's worst hold path keeps the 5 ps
margin, or loses nothing. The flow's view of these paths lies about
12 ps below sign-off's (runs top-39 and signoff-top-10), so the target
of 0 ps leaves that margin at sign-off. LVT and SLVT cells share every
shape but the implant, so the wires and their extraction stand.

.. code-block:: text

   eco: u_axi_slave.s_axi_rdata\[22\]$_DFFE_PP_ to SLVT, -8.5 to -5.0 ps at u_axi_slave.s_axi_rdata[22]$_DFFE_PP_/D
   eco: load_slew28586 to SLVT, -5.0 to -2.8 ps at u_axi_slave.s_axi_rdata[22]$_DFFE_PP_/D
   eco: hold34265 to SLVT, -2.8 to 1.4 ps at u_axi_slave.s_axi_rdata[22]$_DFFE_PP_/D
   eco: 16 cells chosen for SLVT
   eco: 16 cells swapped to SLVT, 0 kept LVT for hold

The table gives the stage on three routes.

=========================  ==========  ==========  ==========
Figure                     top-52      top-53      top-54
=========================  ==========  ==========  ==========
route                      top-39      top-51      its own
hold buffers listed        2,123       41          1,858
hold buffers removed       2,116       40          1,851
cells swapped to SLVT      16          37          91
flow, own paths, SS        met         met         -6.0 ps
flow, all ends, SS         -18.6 ps    -40.8 ps    -33.6 ps
flow, hold, FF             -6.6 ps     -1.1 ps     +1.6 ps
router violations          0           0           0
=========================  ==========  ==========  ==========

Run top-52 is top-50 with the swaps. Runs top-53 and top-54 carry the
fourth pass of the grid (record "Top power grid, fourth pass"), top-54
its last form; their routes differ, and the route stage of top-54 put in
1,858 hold buffers on near paths where that of top-51 put in 41. On
top-54 the swaps stop at ``u_axi_slave.s_axi_rdata[14]``, whose path
has no LVT cell left. Top-54 is the landed layout.

5 Hold in the other modes
=========================

Flat timing of top-54 missed hold in ``shift`` by 6.1 ps at the slow
corner and 2.4 ps at the fast one on ``rst_n`` into the top's reset
register, where top-50, before the swaps and the fourth grid pass,
passed (+0.8 ps). The removal step judged each buffer by its hold in
``func`` alone, and a buffer may also hold a path whose budget only
another mode sets: ``shift`` times the ports at its own 10 ns period and
budgets. The stage now runs a guard step before the removal, one
fast-corner session in ``shift`` and one in ``me_off`` on the routed
database, which writes the worst hold through each listed buffer in that
mode (``eco_hold_shift.txt``, ``eco_hold_me_off.txt``; a buffer that the
mode does not time is written as untimed). The removal takes the worst
hold of the three modes and stops, as before, where a removal would
leave less than 15 ps.

Run top-55 is the first with the guard and the grid of top-48. Of 1,942
listed buffers, none was untimed in ``shift`` and 12 were untimed in
``me_off``; 1,936 were removed and 6 kept, and on five of the six the
binding hold was that of ``me_off`` (for example 30.8 ps through
``hold30505`` and ``hold30506`` on ``scan_out[2]``). 77 cells were
swapped to SLVT and 6 kept LVT for hold.

.. code-block:: text

   eco: 3819 ends within 10.0 ps of setup, 1942 hold buffers on them
   eco: hold in shift written for 1942 listed buffers, 0 of them untimed in it
   eco: hold in me_off written for 1942 listed buffers, 12 of them untimed in it
   eco: 1936 hold buffers removed
   eco: 77 cells swapped to SLVT, 6 kept LVT for hold
   setup_slow_ps -17.1   hold_slow_ps -3.1   hold_fast_ps 0.8   router_violations 0

Sign-off's slack on top-55 (run signoff-top-26) passes in every mode and
corner, with setup +0.5 ps at ``u_spill_agent.u_hdr_port_2.addr_n_q[3]``
at SS and hold +0.6 ps at header SRAM 3's ``we_in`` at FF; LVS passes.
Flat timing with the same parasitics passes in every mode, hold +0.6 ps
in ``shift`` at worst (record "Own sign-off checks and first runs").
Both margins are thin: the setup end is one whose LVT cell the check
step kept for hold, and the hold end is an SRAM input that the flow's
own view reads with more margin than sign-off does.

6 What failed or went unchecked
===============================

- The flow's own view still misses: setup -18.6 ps at engine outputs
  behind the tile's clock-to-output and -8.5 ps on the AXI read path,
  hold -6.6 ps at engine outputs, where sign-off meets both. It stays in
  the pending list as ``routed_slack_ring_top``.
- The stage judges a removal by the worst hold path through each buffer
  and the delay that the report gives the buffer at the fast corner, not
  by timing the changed nets before routing; its result is judged by the
  reports after routing and by sign-off.
- The route stage's hold repair itself is unchanged, so it still
  inserts the buffers that this stage takes out.
- The guard step reads the other modes' hold before the removal, not
  after it; the threshold swaps are checked in ``func`` alone. Sign-off
  and flat timing judge the result in every mode.
- On top-55 the flow's own view reads hold -3.1 ps at the slow corner
  and setup -17.1 ps, where sign-off meets both. The slow corner's hold
  ends are engine outputs (``eng8_nn_rd_data_b[7]`` -3.1 ps, then
  ``eng9_*``, ``eng7_*`` and ``eng6_sb_stall[5]`` up to -1.8 ps), read
  against the SDC's reference register for the output budget, the same
  gap as the flow's setup figure there.
