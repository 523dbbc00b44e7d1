.. ==========================================================================
.. own_checks.rst                Own sign-off checks and their first runs
.. ==========================================================================

=====================================
Own sign-off checks and first runs
=====================================

``make signoff`` rebuilds both levels to GDS (the tile through its ECO
stage and views, the top through ``top`` and ``top-final``), runs the
sign-off command on each level with 8 jobs, and then the project's own
checks. Every item writes its log to ``build/own_checks/`` and ends as
pass (exit 0), miss (exit 3, a measured miss) or fail (any other exit,
which includes a missing input, a crash and a time-out). A failed item
stops nothing after it, and the target exits non-zero if any item missed
or failed. It is not part of CI.

The runs below read the routed tile after its ECO stage (run tile-11,
commit ``a5cf0bd``) and the top's placed database as it stood during this
work, with scan flops and two of its six chains. The top's routed files
(``6_final.v``, ``.spef``, ``.def``) did not exist yet, and no flow stage
was run.

1 Items
=======

The items of the target, in the order of its report, are given below.
The new scripts are the flat timing, the clock arrivals, the SLVT share
and the clock-pin slew; the others were already in use.

=============================  ===================================  =========================================
Item                           Script or target                     Judged against
=============================  ===================================  =========================================
flow_ring_tile                 ``tile tile-final tile-eco           the flow's own stops
                               tile-abstract``
flow_ring_top                  ``top top-final``                    the flow's own stops
signoff_ring_tile, _top        the sign-off command                 SIGNOFF PASS; OPEN counts as a miss
four_state                     ``four-state``                       no control output unknown after reset
power_down                     ``power-down``                       no mismatch, no unknown past a clamp
scan_shift_ring_tile, _top     ``tile-scan``, ``top-scan``          every bit of every chain
scan_ring_tile, _top           ``check_scan.py``                    every flop a scan flop, every chain
routed_slack_ring_tile, _top   ``check_slack.py``                   the flow's routed slack at zero
flat_timing                    ``flat_timing.py``,                  setup and hold slack at zero, every
                               ``flat_timing.tcl``                  mode at both corners
clock_skew                     ``tile_clock.tcl``,                  tiles 0 and 7 within 30 ps of the
                               ``check_clock.py``                   top's registers, neighbours 25 ps
clock_slew                     ``check_clock_slew.py``              a clock-path slew limit of the SDC
isolation_ring_tile, _top      ``check_isolation.py``               no unclamped VDD_ME-to-VDD load
slvt_share                     ``check_slvt.py``                    25% of the standard cells
floorplan_ring_tile, _top      ``check_floorplan.py``               62% placed utilization, 10 um
                                                                    channels
ir_split_ring_top              ``check_ir_split.py``,               1.9% of the supply on VDD, VDD_ME
                               ``ir_split.tcl``                     and VSS, each tile at its own run's
                                                                    power of the net
=============================  ===================================  =========================================

2 Flat timing
=============

Flat timing reads the top's netlist with every ``u_tile_N`` bound to the
tile's routed netlist, the SRAMs on their Liberty views, the top's SPEF at
the top and then the tile's SPEF under each tile instance (``read_spef
-path``). Read in this order, OpenSTA adds each port net of the tile to
the top's net at the instance pin, so a net that crosses a tile pin
carries the parasitics of both levels. Each mode is read from the top's
SDC in a session of its own at one corner, so that a generated clock's
latency does not mix the corners. The SDC's output loads delete the
parasitics of the top's port nets, and both SPEFs are read again after
it in the same order. The tile's SDC is not read. The wrapper judges the
summaries and fails a session in which a tile instance has more
unannotated drivers than the tile alone (10, the clamps that drive only a
port), or in which any driver is partially unannotated. It counts the
latter by the sides of the driver and of its missed loads.

The router was tried first. It takes ``-path`` only with the hierarchy
kept, and on these files it dropped the 74 clamped port nets of every
tile (which it finds by their pins when the tile is read alone), summed
about 16 nets a tile into nets of the same short name, and left 413 nets a
tile with loads that the SPEF did not join to their drivers. OpenSTA read the
same files without a warning and left exactly 10 drivers a tile
unannotated, so the sessions run in OpenSTA (``sta``, 2 sessions of 4
threads in the target). A session takes about 12 minutes and 8 GB at
2 threads.

Two limits of the flat sessions are worth knowing. In ``me_off`` the
top holds its sequencer's isolation and reset registers by case
analysis, which does not cross the tile's control-chain registers, so the
tiles' VDD_ME paths are timed there as in ``func``. In ``shift`` the
timer passes no edge through a clock gate whose test enable is held at
1, and 75,488 tile registers get no ``scan_clk`` edge (8,032 of 9,583 in
the tile alone, where the router clocks them all). The wrapper fails a
session of ``func`` or ``shift`` with such registers, since their paths
go untimed, so shift stays a failure until the sessions time them.

The development run read the top's placed netlist without parasitics
(``--development``). The top has no clock tree there, so its clock net
drives every register and tile pin unbuffered (2,352 ps of slew at the
slowest register pin), and the figures below judge nothing but the
script. Every session missed, and both shift sessions failed on their
unclocked registers.

=======  ======  ==========  ============  =======  ==========  =============  =======
Mode     Corner  Setup WNS   Setup TNS     Setup    Hold WNS    Hold TNS       Hold
                 (ps)        (ps)          ends     (ps)        (ps)           ends
=======  ======  ==========  ============  =======  ==========  =============  =======
func     slow    -611.0      -5,675,420    38,454   -584.8      -16,131,187    66,016
func     fast    -89.5       -89.5         1        -266.6      -6,946,778     65,371
me_off   slow    -611.0      -5,429,708    37,781   -584.8      -15,587,024    64,110
me_off   fast    -88.0       -88.0         1        -266.6      -6,681,507     63,537
shift    slow    +698.7      0             0        -1,151.8    -2,295,061     13,430
shift    fast    +673.0      0             0        -554.3      -818,824       12,900
=======  ======  ==========  ============  =======  ==========  =============  =======

.. code-block:: text

   flat: MISS func slow setup -611.0 ps, 38454 ends, worst: u_ring_master.g_entry[17].u_gate.u_icg/ENA -611.0; ...
   flat: MISS func fast hold -266.6 ps, 65371 ends, worst: u_ring_regs.tx_word_q[3][26]$_DFFE_PP_/SI -266.6; ...

Flat timing was run again on run top-35, with the top's routed netlist,
the sign-off extraction of its layout (``SS.spef``, whose RC rules serve
both corners) and the tile of run tile-32, in every mode at both corners
(``flat_timing.py`` with 2 sessions of 4 threads). Until then a session
read the top's SPEF a second time after the SDC without the tiles',
which replaced every boundary net by the top's part alone. The
annotation report listed 19,261 partially unannotated drivers, such as
the top's ``clk_leaf_0/Y``, whose load ``u_tile_0/clkbuf_0_clk/A`` lies
beyond the tile's wire from its clk pin, so every path through a tile
pin lacked the tile's wire. No OpenSTA manual is installed here, and
the help of ``read_spef`` names no option that joins the two levels. The
reading order was found on a netlist of two small instances, where a
second reading of the top's SPEF split the nets at both pins again, and
no merged SPEF was needed. The same inputs read the old way now fail,
and read with the tiles after the top they pass:

.. code-block:: text

   flat: FAIL func slow: 19261 partially unannotated drivers (9249 tile to tile, 4861 tile to top, 5151 top to tile)
   flat: func slow: 0 partially unannotated drivers (none), 10 unannotated in the top

The 10 unannotated drivers of the top are the two low bits of both AXI
address inputs, which drive nothing, two tie cells and an unused output
of each of the four header SRAMs.
The slack of the old reading (the top's SPEF last) and of the new one
(the tiles after it) is given below. Setup TNS is 0 in every session,
and the old reading missed hold at the fast corner on 7, 7 and 49 ends.

=======  ======  =========  =========  =========  =========  ==========  ==========
Mode     Corner  Setup WNS  Setup WNS  Hold WNS   Hold WNS   Hold TNS    Hold TNS
                 old (ps)   new (ps)   old (ps)   new (ps)   old (ps)    new (ps)
=======  ======  =========  =========  =========  =========  ==========  ==========
func     slow    +3.4       +3.4       +16.8      +23.8      0           0
func     fast    +159.0     +151.7     -3.6       +6.5       -10.7       0
me_off   slow    +3.4       +3.4       +16.8      +23.8      0           0
me_off   fast    +159.3     +152.0     -3.7       +6.5       -11.1       0
shift    slow    +635.6     +635.6     +14.8      +23.8      0           0
shift    fast    +670.3     +670.3     -13.0      +6.5       -182.4      0
=======  ======  =========  =========  =========  =========  ==========  ==========

The tile's wire delays the clock of each tile's registers by 11.0 ps at
the slow corner and 9.1 ps at the fast one, and paths from the top or a
neighbour into a tile by the wire behind the tile's pin. The NN write
data inputs of the tiles' south engine port, which missed hold by up to
3.6 ps at the fast corner, now have more than 10.3 ps, and the worst
hold end is a scan input in the top. The mean arrival at each tile's
registers is given below for ``func``; the other modes give the same
figures.

=========  ==========  ==========  ==========  ==========
Group      Slow old    Slow new    Fast old    Fast new
           (ps)        (ps)        (ps)        (ps)
=========  ==========  ==========  ==========  ==========
top        609.5       609.5       387.9       387.9
u_tile_0   584.5       595.5       372.8       381.9
u_tile_1   580.9       591.9       370.6       379.7
u_tile_2   581.1       592.1       370.9       380.0
u_tile_3   580.2       591.2       370.1       379.2
u_tile_4   584.0       595.0       373.5       382.6
u_tile_5   584.6       595.6       373.9       383.0
u_tile_6   580.5       591.6       370.7       379.8
u_tile_7   580.6       591.6       370.6       379.7
=========  ==========  ==========  ==========  ==========

Tile 0's registers now lie 310.7 ps (slow) and 194.1 ps (fast) after the
output of ``clk_leaf_0``, which drives its clk pin, against 301.3 ps at
the slow corner before. The tile read alone in OpenSTA with its SPEF, a
10 ps slew at its clk pin and no SDC gave 308.2 ps and 192.7 ps, and the
rest is the top's wire to the pin. The clock check, run on these
sessions with the tile's summaries of the earlier run, passes: every
tile lies 13.9 to 18.3 ps before the top's registers at the slow corner
(24.9 to 29.3 ps with the old reading), against 30 ps.

The six sessions took 22 minutes, 2 at a time, against 21 minutes for
the old reading, since the tiles' second reading adds about 50 seconds
to a session. The tile's SPEF was not changed, and the flow's own
extraction of the top (``6_final.spef``) was not read.


The check was run on the routed tops of runs top-38 and top-39, each with
the top's parasitics of its sign-off run (signoff-top-9 and
signoff-top-10), six sessions two at a time on 4 threads, 26 minutes for
each layout. Every session read 0 partially unannotated drivers.

=======  =======  ==========  ==========  =========================================
Layout   Mode     Setup WNS   Hold WNS    Worst end
=======  =======  ==========  ==========  =========================================
top-38   func     -0.2        +9.3        ``u_event_counters.spills[25]``, slow
top-38   me_off   -0.2        +9.3        the same
top-38   shift    +640.2      +9.3        --
top-39   func     -2.2        +7.7        ``u_axi_slave.s_axi_rdata[11]``, slow
top-39   me_off   -2.2        +7.7        the same
top-39   shift    +635.6      +0.8        --
top-50   func     +1.1        +7.7        ``u_spill_agent.u_pay_port_0.addr_n_q[2]``
top-50   me_off   +3.0        +7.7        --
top-50   shift    +635.6      +0.8        --
top-54   func     +7.9        +5.4        --
top-54   me_off   +7.9        +6.6        --
top-54   shift    +634.4      -6.1        ``rst$_DFF_P_`` from ``rst_n``, slow
top-55   func     +0.5        +0.6        --
top-55   me_off   +0.5        +0.6        --
top-55   shift    +639.9      +0.6        --
=======  =======  ==========  ==========  =========================================

Top-50 was checked inside ``make signoff`` from a clean checkout, with
the parasitics of run signoff-top-22, and top-54 with those of run
signoff-top-24, one session at a time (48 minutes). On top-54 the shift
mode's hold misses at both corners (-6.1 ps slow, -2.4 ps fast) on one
end, ``rst_n`` into the top's reset register. The flat session takes
the input's launch from a register near the mean arrival of all
registers, tiles included (a tile register at 351 ps at the fast
corner), where sign-off times the tiles by their views and meets the
same end (+9.4 ps).

Top-55 carries the ECO stage's hold-buffer removal judged in ``shift``
and ``me_off`` as well as ``func`` (record "Top ECO stage: hold buffers
off setup paths", section 5). It was checked with the parasitics of run
signoff-top-26, two sessions at a time (29 minutes): every mode passes
at both corners, setup +0.5 ps and hold +0.6 ps at worst, the same
figures as sign-off on that layout; the reset register is no longer
among the worst ends. The clock check on the same sessions passes: the
tiles' registers lie 22.2 to 29.3 ps before the top's at the slow
corner and 6.4 to 12.5 ps at the fast one, against 30 ps.

Both misses are the ones that sign-off reads on the same layouts (1.3 ps
and 2.2 ps). The clock arrivals of top-39 pass (section 3): every tile's
registers lie 23.1 to 27.4 ps before the top's at the slow corner.
3 Clock arrivals
================

Insertion delay is the mean arrival of the rising edge at the registers,
each midway between early and late, and skew the spread of those
arrivals. The tile's figures come from its routed database in the
router, one mode and corner a session, and equal those of the tile's
final stage. The specification bounds no skew inside the tile, so they
are reported only. In ``me_off`` the 4,610 VDD_ME registers of the tile
have no arrival, since the mode holds their clock gate shut.

=======  ==========  ==========  ==========  =========  ==================
Corner   Insertion   Earliest    Latest      Skew       Clock-pin slew
         (ps)        (ps)        (ps)        (ps)       (ps)
=======  ==========  ==========  ==========  =========  ==================
slow     286.0       272.4       305.2       32.8       48.4
fast     174.5       159.2       186.6       27.4       38.4
=======  ==========  ==========  ==========  =========  ==================

At the top the same arrivals come from flat timing in mode ``func``,
through the top's tree and each tile's own tree. In the development run
every tile lay 68.8 ps (slow) and 64.7 ps (fast) after the mean of the
top's 12,376 registers, which the check reports as a miss at tiles 0 and
7. These figures mean nothing before the top has its tree and parasitics.

4 Other checks
==============

The other checks read the databases named in the first paragraph and gave
the results below.

=====================  ==========================================  =======
Check                  Result                                      Verdict
=====================  ==========================================  =======
SLVT share, tile       6,087 of 37,307 cells, 16.3%                pass
SLVT share, top        13,646 of 46,203 own cells, 29.5%           miss
SLVT share, flat       62,342 of 344,659 cells, 18.1%              pass
clock-pin slew         neither SDC sets a clock-path slew limit,   pass
                       so nothing is checked
isolation, tile        routed, 411 clamped inputs, 0 faults        pass
isolation, top         placed, 0 faults                            pass
floorplan, tile        placed utilization 62.9%, aspect 2.15       pass
floorplan, top         placed, 8 tiles, channels within 10 um      pass
scan, tile             9,583 scan flops on 4 chains; shift         pass
                       simulation of every chain without error
scan, top              12,376 scan flops on 2 chains, against 6    miss
                       planned by the check at the time
four-state             11 testbench runs, each BENCH PASS          pass
power-down             8,529 cycles without mismatch or unknown    pass
routed slack, tile     flow report of the ECO stage                pass
=====================  ==========================================  =======

The SLVT share counts standard cells without fill, taps and decap. It
counts the tile once, the top's own cells, and the top with its eight
tiles as one. Most of the top's SLVT cells are repair buffers (BUFx3 and
BUFx6f alone are 5,877), and its share is a miss for the top's flow.

5 Bad inputs
============

Each new script was run once on an input made to fail, as listed below.

=====================  =============================================  =================================
Script                 Bad input                                      Result
=====================  =============================================  =================================
``flat_timing.py``     the target before the top's routed files       fail (exit 2): missing input
                       exist                                          ``build/ring_top/6_final.v``,
                                                                      ``6_final.spef``
``flat_timing.py``     the tile's SPEF with every second net cut      fail (exit 2): ``u_tile_0 has
                       off (``func``, slow)                           18239 unannotated drivers``, and
                                                                      the same for every tile
``flat_timing.py``     the placed top without its tree                miss in every mode, fail (exit
                                                                      2) on the unclocked registers
                                                                      of shift
``flat_timing.py``     the sessions of run top-35 with the top's      fail (exit 2): 19261 partially
                       SPEF read last, every mode at both corners     unannotated drivers in each
``flat_timing.py``     an annotation report without its second        fail (exit 2): the report lacks
                       section, or with a line added                  its two sections, or the
                                                                      unparsed line
``tile_clock.tcl``     a database that does not exist                 fail: the session stops
``check_clock.py``     the placed top without its tree                miss (exit 3): tiles 0 and 7
                                                                      +68.8 ps from the top's mean
``check_clock.py``     no flat summaries (flat timing failed)         fail (exit 2)
``check_slvt.py``      the tile's DEF with every second LVT cell      miss (exit 3): tile 58.2%
                       renamed to its SLVT twin
``check_clock_slew``   the tile's SDC with ``set_max_transition       miss (exit 3): 48.4 ps at the
                       -clock_path 40 [all_clocks]`` added            slow corner in every mode
``check_clock_slew``   the top's SDC with the same limit added,       miss (exit 3): 63.6 ps at
                       on the flat sessions of top-55                 payload SRAM 2's clock pin,
                                                                      slow corner, every mode
``check_clock_slew``   both SDCs as committed, with no clock-path     not applicable (exit 4), which
                       slew limit                                     ``make signoff`` prints as such
                                                                      and counts as no pass
``signoff.mk``         items whose inputs are missing                 fail lines for those items, the
                                                                      rest reported, exit non-zero
=====================  =============================================  =================================

6 Not run
=========

``make signoff`` as a whole was not run: the flow stages were left alone
while the top's flow was in use, so neither level was rebuilt and the
sign-off command was not run at either level. The top's routed files and
its stage ``top-final`` do not exist yet, so flat timing with parasitics,
the top's clock balance, its routed isolation audit, SLVT share and
routed slack all fail today on a missing input. The other items ran
through the target with the flow and sign-off items left out, and gave
the verdicts of section 4.

7 Run on the routed top
=======================

The own checks were run again on the routed top of run top-22 (commit
``2cef55d``) and the tile of run tile-12, item by item rather than
through ``make signoff``. Flat timing read the parasitics of the top
from sign-off run signoff-top-2, since the flow's own extraction of
top-22 kept none (two router shorts), and in ``shift`` it now leaves
``test_mode`` free, so that the timer passes the clock through the clock
gates. No session had a register without an edge, except the 672 behind
the gates that ``me_off`` holds shut.

=======  ======  ==========  ============  =======  ==========  =============  =======
Mode     Corner  Setup WNS   Setup TNS     Setup    Hold WNS    Hold TNS       Hold
                 (ps)        (ps)          ends     (ps)        (ps)           ends
=======  ======  ==========  ============  =======  ==========  =============  =======
func     slow    -150.7      -79,814       2,972    -31.4       -2,512         292
func     fast    +33.8       0             0        -39.4       -124,476       14,237
me_off   slow    -150.7      -79,055       2,892    -32.4       -2,783         312
me_off   fast    +34.1       0             0        -39.6       -127,496       14,410
shift    slow    +661.7      0             0        -36.6       -4,210         433
shift    fast    +683.0      0             0        -48.1       -268,075       17,344
=======  ======  ==========  ============  =======  ==========  =============  =======

.. code-block:: text

   flat: MISS func slow setup -150.7 ps, 2972 ends, worst: u_tile_0/u_stop0.out_flit[109]$_DFF_P_/D -150.7; u_tile_0/u_eject_n.g_entry[0].data[109]$_DFF_P_/D -130.4; u_spill_agent.u_sram_pay_0.u_macro/addr_in[0] -124.2
   flat: MISS func fast hold -39.4 ps, 14237 ends, worst: u_tile_0/u_me.u_north.u_egress.head_info[7]$_DFFE_PP_/D -39.4; ...

The clock check read the same sessions. Every tile's registers now lie
before the top's, from 27.8 ps (tile 0) to 44.0 ps (tile 7) at the slow
corner and 23.1 to 35.2 ps at the fast one, while the tree stage, which
balances on placement estimates, expected 6 ps. The tiles' means spread
by 16.2 ps and neighbours by at most 7.5 ps.

.. code-block:: text

   clock: slow: top's registers 12,376, mean 854.7 ps (838.7 to 888.9)
   clock: MISS slow: u_tile_7 -44.0 ps from the top's registers
   clock: MISS fast: u_tile_7 -35.2 ps from the top's registers

=====================  ==========================================  =======
Check                  Result                                      Verdict
=====================  ==========================================  =======
flat timing            every session timed; setup and hold miss    miss
clock skew             tile 7 44.0 ps before the top's registers   miss
SLVT share             tile 15.8%, top's own 12.7%, flat 15.4%     pass
isolation, routed      tile 411 clamped inputs, top 0 faults       pass
floorplan              tile utilization 63.0%; top 8 tiles, 8      pass
                       SRAMs, channels within 10 um
scan                   tile 9,583 flops on 4 chains, top 12,376    pass
                       on 2
scan inputs            tile 4 and top 6 scan inputs end only on    pass
                       SI pins or tile scan inputs; 9,584 and
                       12,384 enable pins traced
clock-pin slew         neither SDC sets a clock-path slew limit    pass
routed slack, top      -203.9 ps setup, -24.0 ps hold, 6 router    miss
                       violations (flow report, estimates)
=====================  ==========================================  =======

The scan shift simulations, the four-state runs and the power-down run
were not run here. The landing checks ran them from clean clones of
commits ``c5ae48b`` (the layout of top-22) and ``131361c`` (top-23), and
all passed.

8 Power intent
==============

The floorplans of both levels, the isolation audit and the tile's
floorplan check now read their domain membership from the UPF of each
level. The changed scripts were
run on the current build's files, outside the flow, as listed below.

=====================  ==========================================  =======
Check                  Result                                      Verdict
=====================  ==========================================  =======
UPF reader             both files read, two domains each           pass
tile floorplan         ``plan.tcl``, ``pins.tcl``,                 pass
                       ``me_groups.txt`` and ``plan.json``
                       byte-identical to the previous script's
                       on the synthesized netlist
top floorplan          outputs unchanged but for the added lists   pass
                       of VDD_ME ports (``eng*``) and tile pins
                       (``n_*``, ``s_*``)
top port buffers       on the database after the power grid, the   pass
                       same 7,808 buffers fenced as before, 3,904
                       a strip, and the same 7,808 nets held from
                       repair
isolation, tile        routed, 411 clamped inputs, 0 faults, 0     pass
                       cells outside their domain
isolation, top         routed, 0 faults, 0 cells outside their     pass
                       domain
floorplan, tile        placed, the same report as before, 0        pass
                       faults
=====================  ==========================================  =======

Each script was also run once on a bad power intent, made as a copy of
the UPF with one change and passed by an option, as listed below.

=========================  =========================================  ================================
Script                     Bad input                                  Result
=========================  =========================================  ================================
``check_isolation.py``     tile UPF with ``u_ctl`` moved from         miss (exit 3): 19 cells outside
                           ``PD_AO`` to ``PD_ME``                     their domain, such as
                                                                      ``u_ctl.ctl_q[0]``
``check_isolation.py``     top UPF with ``u_power_seq`` moved to      miss (exit 3): 17 cells outside
                           ``PD_ME``                                  their domain
``check_isolation.py``     tile UPF naming an instance                miss (exit 3): ``element
                           ``u_clamp_old`` that does not exist        u_clamp_old of PD_AO has no
                                                                      cell``
``check_isolation.py``     a UPF path that does not exist, at either  fail (exit 2): missing
                           level and as the tile UPF of the top
``check_isolation.py``     tile UPF with ``-diff_supply_only TRUE``   fail (exit 2): option not
                           added to ``set_isolation``                 understood, with its line
``plan.py``                the tile UPF with ``u_ctl`` in ``PD_ME``   fail (exit 1): two VDD_ME
                                                                      instances
``plan.py``, top           the unparsed and the missing UPF           fail (exit 1)
``floorplan.py``
``check_floorplan.py``     tile UPF with ``u_me`` renamed ``u_ring``  miss (exit 3): 13,621 faults,
                                                                      VDD_ME cells taken as
                                                                      always-on
``check_floorplan.py``     a UPF path that does not exist             fail (exit 2): missing
=========================  =========================================  ================================

OpenROAD's ``read_upf`` was tried on both files with the synthesized
netlist of each level linked. It stops at the first
``create_supply_port``, because it has none of the supply, port
attribute and power state commands (``create_supply_port``,
``create_supply_net``, ``connect_supply_net``, ``set_domain_supply_net``,
``set_port_attributes``, ``find_objects``, ``add_port_state``,
``create_pst`` and ``add_pst_state``). With those commands defined as
empty procedures, it reads the rest, and its ``write_upf`` gives back both
domains with their elements and the tile's isolation strategy.

The floorplan and placement stages themselves were not run with the
changed scripts, nor CI or the sign-off command.

9 Hand-off read-back
====================

``make handoff`` was run on the final databases of runs tile-12 and
top-23. Their stage stamps were made from scripts other than this
commit's, so make was told to take ``7_eco.gds``, the tile's abstract and
the top's ``6_final.gds`` as they stand (``-o``), and with ``-k``, so that
every check ran. The whole target took 1 min 59 s to 2 min 32 s in three
runs from an empty ``build/handoff/``, on 4 threads, one tool run at a
time. The top's extraction took 55 to 59 s of it, since the top's flow
had kept none (two router shorts); the other runs take 1 to 11 s
each.

The read-back checks gave the results below.

.. list-table::
   :header-rows: 1

   * - Check
     - ``ring_tile``
     - ``ring_top``
   * - GDS: top cell, outline against the LEF's SIZE
     - pass, 140.724 x 65.340 um
     - fail: the layout reaches 23 nm below and above the die, 92.386 um
       against 92.340 um: M4-M5 vias and M5 of the grid at the south and
       north edges, and the gate cut and M1 rails of the edge rows' cells
       by 9 to 22 nm
   * - LEF pins against the netlist's ports
     - pass, 3,619 pins, supplies VDD, VDD_ME, VSS
     - pass, 9,086 pins, supplies VDD, VDD_ME, VSS
   * - SDC of each mode on the netlist
     - pass in ``func``, ``me_off`` and ``shift``
     - pass in ``func``, ``me_off`` and ``shift``
   * - SPEF on the routed database, 1% of the nets at most with an
       unannotated driver
     - pass, 10 of 39,337 nets (the clamps that drive a port alone)
     - pass, 260 of 69,844 nets (tile outputs and AXI inputs without a
       load, 144 of them tile 7's ``e_ce_field_out``)
   * - Liberty model against the routed level, tolerance 10 ps
     - pass at SS, TT and FF; 200 slacks each, worst differences -6.8,
       -5.0 and -4.0 ps (``n_rx_credit`` hold, model pessimistic)
     - fail at SS, TT and FF: 8 of 916 slacks miss, listed below; the
       other 908 agree within 1.2 ps
   * - UPF read on the routed database
     - fail: no ``upf/ring_tile.upf`` in this commit
     - fail: no ``upf/ring_top.upf`` in this commit

The top's model misses on the ports of the divided AXI clock and on
``me_power_good``, as listed below in ps (model less routed level). The
AXI outputs' hold is optimistic in the model, ``s_axi_aresetn`` and
``s_axi_araddr`` are pessimistic, and ``me_power_good``, whose bound is a
maximum delay that ignores the clock's latency, cannot be carried by arcs
that count the clock tree in. The router writes a model without the path
exceptions that end inside the level, and says so in its log. That
accounts for ``s_axi_aresetn``, whose two-cycle path to its sample in the
``clk`` domain the model times in one cycle (1,924.0 ps at the sample in
the routed level, less the 709 ps period, against 1,215.9 ps in the
model). No exception covers the AXI outputs' earliest paths. At
``s_axi_arready`` at SS, for example, the routed level's earliest change
is a rise 892.4 ps after the clock edge, through the divider's clock
gate, and the model's earliest a fall at 964.2 ps.

=========================================  ========  ========  ========
Slack                                      SS        TT        FF
=========================================  ========  ========  ========
``me_power_good`` setup                    +763.1    +601.4    +512.4
``s_axi_aresetn`` setup                    -187.9    -134.6    -107.0
``s_axi_araddr`` setup                     -14.8     -12.0     -11.1
``s_axi_awready`` hold                     +78.3     +48.4     +32.6
``s_axi_bvalid`` hold                      +77.3     +48.2     +32.4
``s_axi_wready`` hold                      +77.2     +48.3     +32.5
``s_axi_arready`` hold                     +71.7     +44.5     +30.0
``s_axi_rvalid`` hold                      +36.4     +19.4     +11.7
=========================================  ========  ========  ========

The target's passing end was run on the tile alone (``HANDOFF_LEVELS=ring_tile``),
with a UPF of two domains put at ``upf/ring_tile.upf`` for the run and
taken away after it. It exited 0 and printed the last line of each
report, ending with the one below.

.. code-block:: text

   upf check ring_tile: power domains PD_AO, PD_ME
   handoff: every view of ring_tile written to build/handoff and read back

Each check was seen to fail once on a bad input, made from a copy of the
good views in another folder, as listed below.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - LEF pins
     - the tile's LEF with ``e_l0_valid_out`` renamed
     - fail: ``pin e_l0_valid_outx is no port of the netlist``, ``port
       e_l0_valid_out is no pin of the abstract``
   * - SDC read-back
     - the tile's ``func`` SDC with ``w_scan_en`` renamed
     - first a pass: the timer's warning goes on after "not found" with
       the nearest name, which the pattern, anchored at the line's end,
       did not allow. With the pattern mended, fail: ``objects of the SDC
       not found``
   * - Liberty model
     - the tile's FF model in place of its SS model
     - fail: 190 of 200 slacks miss, worst +264.4 ps
       (``n_nn_rd_data_b`` setup)
   * - SPEF
     - the tile's SPEF with every second net taken out
     - fail: 19,672 of 39,337 nets with an unannotated driver, limit 393
   * - GDS
     - the tile's LEF with its width 0.054 um larger
     - fail: outline 140.724 um wide, LEF 140.778 um
   * - UPF
     - a UPF of two domains whose second supply names a domain that it
       never created
     - fail: the router stops on the unknown domain; the same file with
       the name mended read back with ``power domains PD_AO, PD_ME``
   * - UPF copy
     - no ``upf/`` folder
     - fail: ``upf/ring_tile.upf is missing; the hand-off needs the UPF of
       ring_tile``


``make handoff`` was run again with ``-k`` on the final databases of runs
tile-32 and top-39, after the UPF read-back had moved to the project's
UPF reader (the router's ``read_upf`` had stopped on ``find_objects``).
Both levels' UPF now read back: two domains, three supply nets, 27
elements and 2 port patterns in the tile, 9 elements and 1 port pattern
in the top. The new check was seen to fail on an element that does not
exist in either level. The tile's views all pass. The top's GDS check
fails as above (92.386 um against 92.340 um), and the top's Liberty model
differs from the routed level by more than 10 ps on the same seven ports
(``me_power_good``, ``s_axi_aresetn``, ``s_axi_arready``,
``s_axi_awready``, ``s_axi_bvalid``, ``s_axi_rvalid``, ``s_axi_wready``)
at SS, TT and FF.
10 Region utilization of the tile
=================================

The floorplan check now gives the utilization of each region of the
placed tile (west and east columns, band, north and south VDD_ME
regions) and misses a region over 83%, the figure between the 11 um west
column that overflowed global routing at 84.7% (run tile-13) and the
13 um one that routed clean at 82.0% (run tile-16). It was run on the
placed DEFs below.

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - tile-28, 13 um west column
     - pass: west column 82.5%, east column 71.6%, band 69.4%, VDD_ME
       63.7% and 62.8%
   * - tile-12 of revision 2, through-bus registers in the east column,
       at a first limit of 75%
     - miss: east column 81.6%
   * - tile-28 with a copy of each of the 576 through-bus registers
       added in place
     - miss: west column 107.7%

11 Top IR drop with the tile's supplies split
=============================================

Sign-off's ir check counts each tile instance of the top with the whole
power of the tile's own sign-off run, 30.3 mW, and gives that figure to
every supply net of the instance. On the routed top of run top-35 its VDD
and VDD_ME analyses therefore each carry 242.4 mW of tile power (totals
0.292 W and 0.247 W, VSS 0.297 W), where the tile draws 16.8 mW from VDD
and 13.5 mW from VDD_ME. The item ``ir_split_ring_top`` stands in for
that check. ``scripts/ir_split.tcl`` solves one supply net of the routed
top in the router. Each tile instance draws on that net the total power
of the tile's sign-off run of the same net, and every other instance
draws the total of the top's sign-off power run on the one supply that it
has, and on VSS. ``scripts/check_ir_split.py`` runs the three nets, two at
a time on 4 threads each, and judges them.

The inputs and settings are listed below, with their values on run
top-35.

.. list-table::
   :header-rows: 1

   * - Input
     - Read from
     - Value on run top-35
   * - routed top
     - ``build/ring_top/6_final.odb``
     - 1,247,546 instances, 8 of them tiles
   * - top's power
     - ``build/signoff/ring_top/power/instances.tsv``
     - a row for every instance, the tiles' at 0.0 mW, each SRAM's at
       3.92 mW and the other cells' at 54.1 mW in all
   * - tile's power by net
     - ``build/signoff/ring_tile/ir/NET.log``, line "Total power"
     - VDD 16.8 mW, VDD_ME 13.5 mW, VSS 30.3 mW
   * - feed points
     - ``signoff/ring_top.power.toml``
     - 28 on VDD, 18 on VDD_ME, 93 on VSS, all on M9
   * - supply
     - port states of ``upf/ring_top.upf``
     - 0.70 V
   * - limit
     - ``ir_drop_pct`` of the top's limits
     - 1.9%

A feed point stands for a bump and is read as a 1.6 um square on the
net's M9 wire, which is the width of the M9 stripes and the size of the
squares that sign-off drew. A point that does not lie within a wire of its
net stops the run. The nets' pins at the die's edges are no sources, and
the cells at the west edge of the VDD rails read 0.689 V. The check fails
(exit 2) on a power file without a tile row, an SRAM row under 3.0 mW
(256x128) or 1.2 mW (256x32), as the design specification requires in
section 7.3, an instance without a row, a cell other than a tile on two
supplies, a net without feed points, a tile log without its line, tile
figures whose VDD and VDD_ME do not add up to VSS within 1%, a shape that
the solver finds unjoined, and a solver that takes a power other than the
one set.

The kit gives no resistance in its technology LEF. Sheet resistance is
the kit's RC rules (kilohms per um at the layer's minimum width) times the
LEF's width, rounded up to the milliohm, and a via's is the rules' figure
for one cut. The rules give none for M8, M9 and V9, which take the values
of M7 and V8, as sign-off's did. The values used are given below in ohms.
They equal sign-off's, but for M2, M4 and M5, which are 1 milliohm higher.

=======  ==========  =======  ==========
Layer    Per square  Via      Per cut
=======  ==========  =======  ==========
M1       1.268       V1       17.2
M2       0.833       V2       17.2
M3       0.654       V3       17.2
M4       0.488       V4       11.8
M5       0.464       V5       11.8
M6       0.380       V6       8.2
M7       0.401       V7       8.2
M8       0.401       V8       6.3
M9       0.401       V9       6.3
=======  ==========  =======  ==========

The check was run on copies of run top-35's routed database, the top's
power run and the tile's IR logs in one folder (``COPY``), passed by
options, as below. Each net
took 2 to 6 s in the router, its solve 0.5 to 2.6 s and at most 1.1 GB,
and the whole check 10 s.

.. code-block:: text

   make own-ir-split IR_SPLIT_OPTIONS="--db COPY/6_final.odb \
     --power COPY/power_instances.tsv --tile-ir COPY/tile_ir_signoff"

Every net misses the limit by far. The results are given below beside
sign-off's run on the same layout, in which every tile drew 30.3 mW on
each net.

========  =======  =======  ======  ======  ==========================  ===============================
Net       Tile     Total    Drop    Drop    Worst pin                   Sign-off
          (mW)     (mW)     (mV)    (%)
========  =======  =======  ======  ======  ==========================  ===============================
VDD       16.80    184.3    100.5   14.36   header SRAM 2               292 mW, 110 mV, 15.68%,
                                            (135.58, 24.96)             ``u_tile_5``
VDD_ME    13.50    112.3    104.2   14.89   ``u_tile_2``                247 mW, 509 mV, 72.76%,
                                            (635.90, 41.45)             ``u_tile_5``
VSS       30.30    296.5    93.0    13.29   header SRAM 2               297 mW, 49.7 mV, 7.10%,
                                            (135.58, 24.58)             header SRAM 2
========  =======  =======  ======  ======  ==========================  ===============================

.. code-block:: text

   ir_split: VDD: worst tile pin u_tile_7 (1389.51, 40.32) 51.8 mV, 7.40%; the tile's own run adds up to 0.35% inside it, not counted here
   ir_split: VDD: 8 pin(s) of blocks have metal that no wire or via joins to a source, most of all u_tile_0/VDD (5.8 % of its area)
   ir_split: VSS: worst tile pin u_tile_0 (331.73, 39.77) 8.8 mV, 1.25%; the tile's own run adds up to 0.36% inside it, not counted here
   ir_split: MISS VDD_ME 14.89% against 1.9%

Most of the distance from sign-off's figures lies between the two
solvers and not in the split. The script was run once more on VDD and
VDD_ME with every tile at 30.3 mW, the power that sign-off gives it, and
read the drops below. The split lowers VDD_ME from 33.00% to 14.89% and
the worst tile pin on VDD from 91.3 mV to 51.8 mV, and leaves the worst
VDD pin, at header SRAM 2, where it was. On the same power sign-off's
solver reads more at the tiles and less at header SRAM 2 (65.4 mV on
VDD and 49.7 mV on VSS, against 100.6 mV and 93.0 mV here). The router's
solver joins the metal of a tile pin that no top wire reaches to the
pin's nearest metal inside the tile (5.8% of ``u_tile_0``'s VDD pin and
2.0% of its VSS pin), and it counts 414,321 resistors on VDD where
sign-off counted 1,352,762. The two solvers were not compared further.

========  ===============  ==================================  ==================
Net       Tile power       This check                          Sign-off
========  ===============  ==================================  ==================
VDD       30.3 mW          14.37% at header SRAM 2, tiles      15.68%,
                           91.3 mV at ``u_tile_7``             ``u_tile_5``
VDD       16.8 mW          14.36% at header SRAM 2, tiles      not run
                           51.8 mV at ``u_tile_7``
VDD_ME    30.3 mW          33.00% at ``u_tile_2``              72.76%,
                                                               ``u_tile_5``
VDD_ME    13.5 mW          14.89% at ``u_tile_2``              not run
========  ===============  ==================================  ==================

The current files show what sets the worst drops. On VDD and VSS the
current of header SRAM 2 leaves its M4 pins along one M5 strap (x =
135.30 um on VDD, 135.49 um on VSS) and climbs to M8 through one stack
whose V6 has a single cut. That stack carries 1.9 mA on VDD and 2.2 mA on
VSS, against 0.1 mA on any M4-M5 via of the SRAM. At 8.2 ohms, V6 alone
accounts for about 16 mV on VDD and 18 mV on VSS, and the stack from M5 to
M8 (two cuts on V5 and V7) for about 35 and 40 mV. On VDD_ME the largest
currents over tile 2 are on the M9 stripe at x = 651.2 um (5.9 mA), on the
M8 straps (2.6 mA) and on M7 (1.5 mA), which feed the tile's M6 pins. The
tile draws 19 mA from VDD_ME, and only two VDD_ME feed points lie over it
(574.4 and 651.2 um).

Each bad input below was a copy of one input with one change, passed by
its option.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - the top's power file without the 8 tile rows
     - fail (exit 2): ``no row of a ring_tile instance``
   * - the top's power file without the row of payload SRAM 0
     - fail (exit 2): the VDD and VSS runs stop on ``has no row``, and
       VDD_ME, which that SRAM is not on, misses
   * - header SRAM 1 at 0.9 mW
     - fail (exit 2): ``draws 0.90 mW, under the 1.2 mW of a
       fakeram7_256x32``
   * - the feed points without VDD_ME
     - fail (exit 2): ``no feed point of VDD_ME``
   * - the first VDD feed point 3 um east of its stripe
     - fail (exit 2): ``feed point M9 20.6, 66.17 is not within a wire of
       VDD`` in the VDD run and in the VSS run, which solves VDD first
   * - the tile's VDD_ME log without its "Total power" line
     - fail (exit 2): ``no line 'Total power'``
   * - a time-out of 1.2 s
     - fail (exit 2): ``timed out`` on every net
   * - the item's default inputs under ``build/``, which had not been
       made
     - fail (exit 2): ``missing input build/ring_top/6_final.odb``
   * - a configuration with a limit of 20%
     - pass (exit 0), with the figures above

The check is static and reads the power run's average power alone. It
takes the SRAMs at the power run's 3.92 mW, which it checks against the
specification's minima and does not raise. The tile's own drop is not
added. The tile's sign-off run reads 0.35% on VDD, 0.31% on VDD_ME and
0.36% on VSS inside the tile and judges it against the tile's own limit,
and the check prints these figures beside the worst tile pins. The
tile's power is spread over its pin metal by the solver, not by the
tile's own grid and cells. The tile's figures have three digits (about
0.4 mW over eight tiles). The solver converts a ground net's power into
current at the voltage of the power net solved last in the session, so
the VSS run solves VDD first and drops that result. Current density is
not judged, although the current files are written. The item was not run
through ``make signoff``, which would rebuild both levels, and no flow
stage was run.

The check was run again on the routed top of run top-39 (run ir-split-2),
with the power file of sign-off run signoff-top-10 and the tile's own
run of signoff-tile-7. Each net took under 10 seconds.

========  ===============  ==================================
Net       Top total (mW)   Worst drop
========  ===============  ==================================
VDD       185.3            90.9 mV, 12.98%, header SRAM 2;
                           37.1 mV at ``u_tile_4``
VDD_ME    112.2            82.5 mV, 11.78%, ``u_tile_4``
VSS       297.5            88.2 mV, 12.61%, header SRAM 2
========  ===============  ==================================

On the same grid (run top-38, sign-off run signoff-top-9) sign-off's own
check read 41.0 mV on VDD at header SRAM 2, where this check's solver
reads 90.9 mV; the two solvers model the SRAM's M4 pins and the stacks
above them differently, and neither was checked against a third.
