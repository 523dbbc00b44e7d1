.. ==========================================================================
.. top_scan.rst                  Scan shift through the top's chains
.. ==========================================================================

===================================
Scan shift through the top's chains
===================================

1 Chains
========

The top ``ring_top`` has six scan chains. Chains 0 to 3 enter on
``scan_in[3:0]``, pass the same chain of every tile from ``u_tile_0`` to
``u_tile_7`` and leave on ``scan_out[3:0]``. Chains 4 and 5 hold the top's
own 12,376 flops and end in an AND gate with ``scan_en`` in front of
``scan_out[5:4]``. In the placed netlist and in the netlist after the
clock tree each tile's ``e_scan_out`` is wired straight to the next tile's
``w_scan_in``, and the ports of chains 0 to 3 pass buffers only, so a
chain through the tiles is eight tile chains long with eight times their
inversions. The lengths are given below, from the tile's chain list of the
ECO netlist and the top's chain list of the placed netlist.

=====  =================  ========  ===========  ========  ================
Chain  Flops              Length    Inversions   Output    Source
=====  =================  ========  ===========  ========  ================
0      tile, always-on    18,600    18,696       true      8 x 2,325
1      tile, always-on    18,608    18,880       true      8 x 2,326
2      tile, VDD_ME       19,728    19,760       true      8 x 2,466
3      tile, VDD_ME       19,728    19,856       true      8 x 2,466
4      top                6,188     6,188        true      top's list
5      top                6,188     6,188        true      top's list
=====  =================  ========  ===========  ========  ================

Every count of inversions is even, so all six outputs carry the data
uninverted, although tile chain 0 alone inverts. A single inverter added
anywhere in a chain turns every bit of it. Chain 0 is 8 flops shorter than
the 18,608 of the specification's table, because tile chain 0 holds 2,325
flops. A trace of chains 4 and 5 in both netlists, from the AND gates
back to ``scan_in``, counted 6,188 flops and no inverter in each, as their
list says.

2 Run
=====

``make top-scan`` builds the simulation from the top's netlist
(``TOP_SCAN_NETLIST``, by default the routed ``6_final.v``), the tile's
ECO netlist ``7_eco.v`` in all eight instances, the kit's cell models with
copies under the L and SL names, and the behavioural SRAM models. The
kit's own models of ``ICGx2`` and ``AND2x2`` are used, since the copies of
the kit's files already contain them. The testbench holds ``scan_en`` and
``test_mode`` at 1, ``rst_n``, ``me_power_good`` and ``s_axi_aresetn`` at
1 and every other input at 0. With ``test_mode`` set every one of the
top's 71 clock gates passes ``clk`` (their ``SE`` pins trace to
``test_mode``), so ``aclk`` and the queue clocks run on each edge. The
tiles and the power sequencer hold isolation and the VDD_ME reset off. The
clock has a period of 10 ns, as ``scan_clk`` in mode ``shift``.

The run shifts 19,928 random bits into every chain, the longest length
and 200 more, and compares each output bit from the moment its chain is
flushed. A chain fails on a wrong or unknown bit, or on a count of checked
bits other than the shifts less its length plus one. The make rule then
requires the closing line ``scan: all 6 chains pass``, so a run that ends
without its verdict fails as well.

The routed top has not been built, so the run was made on the placed
netlist with the scan chains stitched, and once more on the netlist after
the clock tree (``4_cts.v``), from copies of the files given to the rule's
variables. The inputs are listed below by checksum (``inputs.md5`` in the
run folder).

===================================  ====================================
Input                                md5
===================================  ====================================
``ring_top/3_place.v``               ``a3d86ea505b8dca07c519a279f7a87a0``
``ring_top/4_cts.v``                 ``7ee0173e3c121a091024a5f5f33cb29b``
``ring_top/scan_chains.txt``         ``ca97d169a7b0723bda96b0b4807dad6c``
``ring_tile/7_eco.v``                ``e9150c8cc85b0b0eb3cc8a50d5e01d8a``
``ring_tile/7_eco_scan_chains.txt``  ``2d78fe99f525b768201a0701edceaf37``
===================================  ====================================

The simulated netlist holds 44,947 cells of the top, 37,307 cells in each
tile (without taps and fill) and the eight SRAMs, some 300,000 cells in
all. It passes, with the results below (placed netlist, seed 1). The same
figures came from the placed netlist with seed 2 and from the netlist
after the clock tree with seed 1.

=====  ========  ============  =====  =======
Chain  Flops     Bits checked  Wrong  Unknown
=====  ========  ============  =====  =======
0      18,600    1,329         0      0
1      18,608    1,321         0      0
2      19,728    201           0      0
3      19,728    201           0      0
4      6,188     13,741        0      0
5      6,188     13,741        0      0
=====  ========  ============  =====  =======

The whole run, with the build of the simulation, took 7 to 14 s of wall
time and 1.05 GB of memory on two CPUs, for 199 us of simulated shift.
The full top fits one run, and no split by chain is needed.

3 Bad inputs
============

The check was run on four bad inputs, each a copy of the placed netlist
or of the chain list with one fault. The table gives the fault and the
result.

===========================================  ===========================  ======
Fault                                        Result                       make
                                                                          exit
===========================================  ===========================  ======
inverter added on chain 1 between            chain 1: 1,321 of 1,321      2
``u_tile_3`` and ``u_tile_4``                wrong
``SI`` of a chain 5 flop, 3,000 flops        chain 5: 6,906 of 13,741     2
before the output, tied low                  wrong
the same ``SI`` left open                    chain 5: 13,741 wrong, all   2
                                             unknown
top's chain list with a line cut short       unparsed line, chain 5       2
                                             missing
===========================================  ===========================  ======

The run with the added inverter printed::

    scan: chain 1, shift 18607: out 1, expected 0
    scan: chain 1: 18608 flops, 1321 bits checked, 1321 wrong
    ERROR: tb/scan_top_tb.sv:85: scan: chain 1 fails

The run with the open ``SI`` printed::

    scan: chain 5: 6188 flops, 13741 bits checked, 13741 wrong
    scan: chain 5: 13741 bits unknown
    ERROR: tb/scan_top_tb.sv:85: scan: chain 5 fails

The other chains passed in each of these runs. A run in which the
simulator returned at once without output ended with ``top-scan: the run
ended without its verdict``.

4 Not checked
=============

The routed top was not simulated, since it has not been built, and the run
must be repeated on ``6_final.v`` with the chain list written with it. The
run after the clock tree used the placed chain list, which the tree stage
had not rewritten. The simulation has no timing (``-nospecify``, zero
delays), so hold on the shift paths is left to the timing in mode
``shift``. The L and SL cells run on copies of the RVT models, which share
their function. Capture with ``scan_en`` low, the isolation clamps in mode
``me_off`` and the SRAMs (which are not in any chain) were not exercised.
The guard against too few checked bits was not seen to fail, because no
bad input could shorten a run of the testbench. The simulation rule does
not set the simulator's thread count, and these runs were held to two CPUs
from outside the flow.
