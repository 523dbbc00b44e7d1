.. ==========================================================================
.. queue_depth.rst               Choice of the message queue depth
.. ==========================================================================

==================================
Choice of the message queue depth
==================================

``MSG_DEPTH`` sets most of the tile's size and is accepted from 2 to 6.
The requirements estimate 33,500 placed instances a tile and 29,000 of
the top's own. The table gives the counts of the first syntheses and of
the placed tile.

=====================================  =============  =======
Count                                  ``MSG_DEPTH``  Value
=====================================  =============  =======
tile cells after synthesis             3              22,612
tile cells after synthesis             5              27,226
tile cells after synthesis, final RTL  5              27,626
tile registers, final RTL              5              9,583
tile cells placed, final RTL           5              31,975
tile taps and end caps                 5              1,438
tile instances placed                  5              33,413
tile instances placed with scan        5              34,314
top's own cells after synthesis        --             24,893
=====================================  =============  =======

A step of depth changes the tile by about 2,300 synthesized cells, so a
depth of 6 would place about 36,600 instances and a depth of 4 about
31,700, with scan. A depth of 5 comes nearest the estimate of 33,500 and
is kept.
The top's own logic does not depend on the depth; its 64-flit mailbox
dominates it.
