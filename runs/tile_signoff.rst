.. ==========================================================================
.. tile_signoff.rst              First full sign-off run of the tile
.. ==========================================================================

======================================
First full sign-off run of the tile
======================================

The sign-off command ran on the tile after its ECO stage (routed
database, GDS and netlists of commit ``9c3ef3c``), at 8 threads. Most
checks passed at the first attempt, among them every mode and corner of
``slack`` (45 items), ``routing``, ``drc``, ``lvs``, ``equiv``, ``rtl``,
``crossings``, ``grid``, ``power``, ``coverage`` and ``mutants``. The
failures are listed below.

============  ==========================================================  =====================================
Check         Report                                                      Disposition
============  ==========================================================  =====================================
structure     10 constant outputs (``n_rx_flit[23:19]``,                  by specification: listed under
              ``s_rx_flit[23:19]``) and 24 unread inputs (bits of          ``[[allow]]`` with the reason
              ``tx_flit`` that egress rewrites)
electrical    2 ports meet logic with no buffer: ``w_l0_flit_in[0]``,     pending, a flow fix
              ``w_l0_flit_in[1]``
ir            VDD 0.95%, VSS 1.28% against the tile's 0.5%                 pending
gatesim       every run failed from random starts: the testbench judged   testbench fixed, see below
              engine ports before the first power-up had defined them,
              and the regulator's enable before the resets had acted
============  ==========================================================  =====================================

.. code-block:: text

   fail synth/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL (40 errors, stopped),
        after: BENCH ERROR cycle 1: engine 0 rx_valid while link_ready is low
   fail drop/VDD: 0.94686 % (at most 0.5), 6.63 mV at clkbuf_4_5_0_clk (131.949, 61.29)
   fail drop/VSS: 1.2829 % (at most 0.5), 8.98 mV at u_gate_me.u_icg (132.273, 61.56)

The interface specification, section 5.1, leaves engine port outputs
undefined while VDD_ME is off, so the testbench now counts a port as up
only after the first power-up has defined VDD_ME, and judges the
regulator's enable only after the resets. With that testbench the
gate-level check passes: 22 of 22 items, every run on the synthesized and
the routed netlist from three random starts and from all ones. The clock
check had not finished after 40 minutes and the run was stopped, so
``clocks``, ``goals``, ``levels`` and ``record`` were not reported.
