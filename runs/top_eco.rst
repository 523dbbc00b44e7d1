.. ==========================================================================
.. top_eco.rst                   Top ECO stage, hold buffers off setup paths
.. ==========================================================================

==========================================
Top ECO stage: hold buffers off setup paths
==========================================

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

4 What failed or went unchecked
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
