.. ==========================================================================
.. tile_grid.rst                 Tile power grid and port buffers
.. ==========================================================================

===================================
Tile power grid and port buffers
===================================

1 Cause of the drop
===================

The first full sign-off run of the tile (signoff-tile-1) read a static
drop of 0.95% on VDD, 1.28% on VSS and 0.44% on VDD_ME, fed over the
tile's own M6 pins, against the tile's share of 0.5% (3.5 mV). The worst
cells stood at the west edge of the east column, near its top and bottom
rows::

   fail drop/VDD: 0.94686 % (at most 0.5), 6.63 mV at clkbuf_4_5_0_clk (131.949, 61.29)
   fail drop/VSS: 1.2829 % (at most 0.5), 8.98 mV at u_gate_me.u_icg (132.273, 61.56)

The routed tile of run tile-11 was analysed again with OpenROAD's
``analyze_power_grid``, with the kit's layer resistances, the M6 pins as
sources and the instance powers of that sign-off run. It gave sign-off's
three figures to the hundredth of a millivolt. Each group of resistances
was then cut to 1% in turn, which gives its share of the worst drop, as
listed below.

==================================  ==============  ==============
Resistances cut to 1%               VDD worst (mV)  VSS worst (mV)
==================================  ==============  ==============
none                                6.63            8.98
M1 and M2 rails, V1                 2.74            2.95
V2 to V4 stacks, M3, M4             4.93            7.02
M5 straps                           6.62            8.41
V5 cuts                             6.28            8.62
M6 straps                           6.63            8.98
==================================  ==============  ==============

The 0.018 um rails set most of the drop: M1 and M2 together have about
28 ohm/um, and a stack from M2 to M5 about 20 ohm. The east column
(131.65 to 139.64 um) had a single M5 pair at 136.4 um, because the
always-on pair at 131.0 um falls inside the VDD_ME regions' x range and
is cut there, so cells at its west edge were 4.9 um of rail from a strap.
Elsewhere the worst cells were clock leaf buffers of up to 53 uW midway
between two pairs 5.4 um apart, and the band's top and bottom VSS rails,
which the always-on straps did not reach.

2 Grid
======

The grid options below were judged with the same analysis on the
placement of run tile-11, with M6 left as it was. Worst drops are given
in mV.

====================================================  =====  =====  ======
Always-on M5 grid                                     VDD    VSS    VDD_ME
====================================================  =====  =====  ======
one pair every 5.4 um (as built)                      6.63   8.98   3.11
one more pair in each column                          4.26   3.94   3.11
second pair in every pitch, 3.08 um east, beside the  3.45   3.30   3.11
VDD_ME bridges
second pair in every pitch, 2.02 um east              2.99   3.19   3.11
====================================================  =====  =====  ======

The second pair 2.02 um east of each always-on pair was taken. It lies in
the band and in both columns, puts a pair near each edge of the east
column (133.0 and 138.4 um), and leaves no cell more than about 1.5 um of
rail from a strap. It cannot sit farther east, because its pair in the
west column would then reach the VDD_ME regions' edge. The VDD_ME grids
and the M6 straps are unchanged, so the engine pins and the top's M7 and
M8 grid stay where they were. Global route loses 5.1% of its M5
resources, 2.1% of M3 and 1.7% of M4 (``reports/5_global_route.rpt``).

Two VSS fixes followed from sign-off's IR check on the new layouts, listed
in the table below. The band's VSS straps stopped one rail short of its
top and bottom edges, whose VSS rails only the VDD_ME grids fed; each is
now carried onto both edge rails with a copy of its nearest via stack.
The VSS rails beside the regions were cut by the gaps between the rows,
so a region's edge cells reached only their own straps; those rails are
now joined across the gaps on M1, which carries no signal. Made at the
grid stage, the joins changed the global routes, and that layout missed
setup by 0.04 ps and the slew limit on 12 through-bus register inputs
(0.333 ns against 0.32 ns), so they are made in the final stage, after
routing.

==========================================  =====  =================  ======  ===========
Layout                                      VDD    VSS                VDD_ME  Sign-off run
==========================================  =====  =================  ======  ===========
tile-11                                     0.95%  1.28%              0.44%   signoff-tile-1
second pair, port buffers kept              0.39%  0.502%, band's     0.46%   ir-1
                                                   top edge
VSS straps onto the band's edge rails       0.34%  0.56%, region's    0.49%   ir-2
                                                   east edge
VSS rails joined at the grid stage          0.38%  0.44%              0.49%   ir-3
VSS rails joined after routing (tile-12)    0.34%  0.44%              0.49%   signoff-tile-2
==========================================  =====  =================  ======  ===========

3 Port buffers
==============

Sign-off's electrical check found ``w_l0_flit_in[0]`` and ``[1]`` driving
logic with no buffer. The flow put a buffer on every input, but
timing-driven placement and setup repair removed these two, which start
the worst paths of the tile, and added an inverter on each pin
(``rebuffer3504`` and ``rebuffer3510`` in the placed netlist). Holding the
pin nets from repair kept the buffers but left hold repair without its
usual place for padding, and setup at global route fell from -10.9 ps to
-46.7 and -83.4 ps. The flow now lets the repairs work and, after those
of placement, the clock tree and global route, gives every input pin
that drives anything other than buffers a new buffer at the pin, which
takes all of its loads. Run tile-12 gave 8 pins their buffer back after
placement and 8 after global route (among them ``w_test_mode`` and
``w_scan_en``). Sign-off's ``port_buffers`` item passes.

4 Results
=========

The table compares the tile before and after, each built from the
floorplan to the ECO stage by the flow at 8 threads. Slack is the flow's
own, on its extraction.

==================================  ==============  ==============
Figure                              tile-11         tile-12
==================================  ==============  ==============
static drop, VDD                    0.95% (6.63     0.34% (2.39
                                    mV)             mV)
static drop, VSS                    1.28% (8.98     0.44% (3.06
                                    mV)             mV)
static drop, VDD_ME                 0.44% (3.11     0.49% (3.44
                                    mV)             mV)
inputs without a buffer             2               0
placed setup (ps)                   +28.7           +11.0
routed setup, slow corner (ps)      +4.2            +0.2
routed hold, fast corner (ps)       +5.3            +4.7
routed hold, slow corner (ps)       +5.5            +1.3
cells swapped to SLVT in the ECO    12              4
SLVT share                          15.7%           15.2%
utilization of the die (placed)     62.9%           63.0%
utilization of the core (routed)    71.2%           71.1%
cells, with taps                    38,842          39,045
router violations                   0               0
signal wire length (um)             400,101         398,926
M5 global route resources           296,590         281,508
==================================  ==============  ==============

The floorplan, isolation and scan checks pass on the routed tile, the
scan shift simulation passes on its netlist, and the netlist is proved
equal to the RTL.

5 Full sign-off run
===================

The sign-off command ran once in full on tile-12 (signoff-tile-2), at 8
jobs, in 3,407 s. The seconds below are those of its report; the checks
run side by side. The clock check, which had not ended after 40 minutes
in signoff-tile-1, passed; it and the constraint checks waited on the
timing audit of mode ``func`` at the slow corner, most of the run.

============  ==========  =======  =============================================
Check         Result      Seconds  Note
============  ==========  =======  =============================================
lock          2 of 2      0
design        14 of 14    52
size          2 of 2      26       27,732 of the 67,000 cells planned
structure     7 of 7      29       the listed constant outputs and unread inputs
placement     4 of 4      18
lvs           7 of 7      116      metal and vias traced to the cells' pins
equiv         5 of 5      220      with ``w_scan_en`` and ``w_test_mode`` at 0
parasitics    3 of 3      283
electrical    19 of 19    283      ``port_buffers`` passes
corners       14 of 14    284
slack         45 of 45    284      setup +5.5 ps (``func``, SS), hold +2.9 ps
                                   (FF)
crossings     4 of 4      318
grid          9 of 9      404
routing       6 of 6      482      0 router violations
coverage      3 of 3      542      100% of lines and branches
rtl           5 of 5      844
bench         13 of 13    887
drc           3 of 3      911      36 of 105 windows, 0 violations
power         3 of 3      1,018    26.5 mW
ir            3 of 3      1,113    VDD 0.34%, VSS 0.44%, VDD_ME 0.49%
gatesim       22 of 22    1,121
mutants       2 of 2      1,214    86.7% and 85.0% caught
exceptions    3 of 3      3,397
clocks        15 of 15    3,398    skew 39.2 ps, port skew 19.5 ps
constrained   26 of 26    3,398
sdc           29 of 29    3,402
record        error       0        ``runs/signoff.csv`` has no row for the tile
============  ==========  =======  =============================================

``frozen``, ``macros``, ``antenna``, ``rebuilt``, ``levels``, ``goals``
and ``faults`` had nothing to judge. The verdict was SIGNOFF FAIL on
``record`` alone, since no whole run has been made with ``--record``
yet; that row stands in the pending list.

::

   PASS  ir           3 of 3 items passed, 1113 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for ring_tile: run once with --record, and commit it
   SIGNOFF FAIL ring_tile (not signed off): 26 passed; failed: record

6 Open and unchecked
====================

VDD_ME now sets the tile's worst drop, 3.44 mV at a clock leaf buffer
(``clkbuf_leaf_35__04662_``, 105.0, 6.2 um) in the south region, 0.06 mV
under the limit. Its grid is the one pair every 5.4 um of before, and a
second pair there would move the engine pins, which are placed clear of
the VDD_ME straps, so it was left for a change agreed with the top.

The grid options of section 2 were judged on run tile-11's placement with
that run's instance powers. The first IR-only sign-off run on the new
grid stopped before analysis, because a restored input buffer and its
net had the same name; the buffer's net now has its own.

7 VDD_ME grid of revision 3
============================

The layout of revision 3 (run tile-28) widened the west column to 13 um,
grew the die to 143.2 x 66.4 um and put the engine input registers and
their clock leaf buffers at the VDD_ME regions' outer edges. Sign-off's IR
check on it (run ir-4) failed on both VDD_ME and VSS at one leaf buffer
near the north region's top edge::

   fail drop/VDD_ME: 0.775 % (at most 0.5), 5.42 mV at clkbuf_leaf_19__04662_ (45.468, 62.91)
   fail drop/VSS: 0.77043 % (at most 0.5), 5.39 mV at clkbuf_leaf_19__04662_ (45.468, 62.64)

Two causes stood out in the grid under it. The VDD_ME M6 pairs took the
die's offset, which fits four pairs in the south region (0.4 and 1.7 um
from its edges) but only three in the north one, at 50.2, 55.6 and
61.0 um: the region's outer edge at 65.34 um was 3.8 um from a pair (2.7
um before the die grew by four rows) and its inner edge 4.7 um, and
VDD_ME had 7 pin shapes, 3 of them in the north. The VDD_ME grids had one
M5 pair every 5.4 um, so leaf buffers of up to 46 uW midway between pairs
drew their current over up to 3.4 um of M1/M2 rail; the south region's
worst, 3.62 mV at ``clkbuf_leaf_5__04662_`` (33.6, 3.5 um), also failed.

The options were ranked with OpenROAD's ``analyze_power_grid`` on
tile-28's routed grid with the instance powers of run ir-4. It read 1.5
to 1.8 times sign-off's figures, more so where the drop is in the rails,
so it was used only to rank them (mV, worst node).

================================================  ======  =====
Grid on tile-28's placement                       VDD_ME  VSS
================================================  ======  =====
as built                                          8.33    8.24
north M6 pairs centred in the region              6.30    6.04
second M5 pair in the VDD_ME grids                3.76    --
both                                              3.76    4.57
================================================  ======  =====

Both were taken. ``plan.py`` centres the north region's M6 pairs in it,
four where three were (offset 1.698 um from its low edge, pairs at 47.1,
52.5, 57.9 and 63.3 um); the south region and the columns keep the die's
offset, which the through-bus pins keep clear of. Each VDD_ME grid has a
second M5 pair half a pitch from its first, in line with the always-on
pairs that the regions cut; those pairs are not bridged across the band,
where always-on pairs lie on the same tracks. The engine pins keep their
places, so those over a second pair leave M5 above the core. Global route
loses 5.1% of its M5 resources (292,767 to 277,943) and 1.3% of M6.

At the region edges, pdngen dropped 46 VSS via stacks where a second
pair meets a band VSS strap on the same track (PDN-0195); the band's
edge-rail stacks stand there, and sign-off's grid check passes.

The top follows through the tile's LEF alone: the M6 pitch and nets are
unchanged, and only the north region's VDD_ME and VSS rows move. Run
against the new abstract, ``flow/top/floorplan.py`` lays 16 M8 straps
over the tile row instead of 12: VDD_ME at 47.44, 52.84, 58.24 and 63.64
um of the tile, VDD at 50.58 and 55.98 over the columns' rows, and VSS at
60.99 as before. The top's floorplan and grid need rebuilding from the
new abstract; no file of the top changes.

==================================  ===================  ===================
Figure                              tile-28 (ir-4)       tile-30 (ir-5)
==================================  ===================  ===================
static drop, VDD                    0.42% (2.96 mV)      0.36% (2.49 mV)
static drop, VDD_ME                 0.78% (5.42 mV)      0.30% (2.07 mV)
static drop, VSS                    0.77% (5.39 mV)      0.37% (2.57 mV)
VDD_ME pin shapes on M6             7                    8
routed setup, slow corner (ps)      +4.9                 +1.2
routed hold, fast corner (ps)       +5.5                 +6.3
routed hold, slow corner (ps)       +21.5                +11.9
sign-off setup / hold (ps)          --                   +9.4 / +5.9
cells swapped in the ECO            0                    2
SLVT share                          18.2%                20.3%
cells, with taps                    41,301               41,525
clock skew, slow / fast (ps)        26.7 / 18.7          48.0 / 34.2
router violations                   0                    0
==================================  ===================  ===================

::

   PASS  ir           3 of 3 items passed, 747 s
           note: static, with ideal supplies: VDD over its 20 pin shapes on M6; VDD_ME over its 8 pin shapes on M6; VSS over its 27 pin shapes on M6
   figures: wire_length_um=4.0692e+05 period_ns=0.709 setup_slack_ns=0.009444 hold_slack_ns=0.005903

The worst VDD_ME node is now ``clkbuf_leaf_5__04662_`` (43.7, 62.9 um),
the worst VDD and VSS nodes lie at the west column's top edge (``_14018_``
at 6.5, 64.0 um; ``input3431`` at 5.7, 64.3 um), 3.7 um above the
column's last M6 pair, which the through-bus pins hold in place. Slack,
routing and grid pass (run ir-5); the clock, electrical and full checks
were not run. The tree's skew grew to 48.0 ps at the slow corner,
over the 30 ps the tree stage aims for, and is not judged here.
