.. ==========================================================================
.. tile_die_for_scan.rst         Tile die sized for the scan flops
.. ==========================================================================

==================================
Tile die sized for the scan flops
==================================

The tile's die was sized from the synthesized cell area before the
floorplan swaps every flop for its scan twin. The scan flop is 0.073 um2
larger, so the 9,583 swaps added about 700 um2, and the floorplan check
read 72.0% of the die against the target of 62%. The die is now sized
with every flop counted at its twin's size. The table compares the two
routed tiles, both built from the floorplan to GDS by the same scripts at
8 threads.

==================================  ===========  ===========
Figure                              Before       After
==================================  ===========  ===========
die (um)                            131.27 x     140.72 x
                                    61.02        65.34
placed utilization of the die       72.0%        62.7%
placed worst setup (ps)             +24.0        +13.8
routed setup, slow corner (ps)      +2.2         -8.9
routed TNS, slow corner (ps)        0            -78.8
routed hold, fast corner (ps)       +5.1         +2.7
clock skew, slow corner (ps)        32.7         35.7
router violations                   0            0
signal wire length (um)             377,327      392,745
==================================  ===========  ===========

The larger die meets the utilization target, and its placed slack is
lower because the same logic is spread over 14% more area with longer
wires between the band and the columns. After routing it misses setup by
8.9 ps; the earlier run shows how much the result swings with small
placement changes (setup at global route between -9 and -44 ps). The
miss is listed in the pending list and is left to an ECO stage on the
routed database. The tile's abstract and timing views now come from the
routed tile with its extracted parasitics.
