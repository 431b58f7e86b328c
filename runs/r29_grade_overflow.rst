===============================================
R29 Speed grade, global-route overflow attempts
===============================================

1 Run
=====

The grade's global route (R27, and R28 from the same settings) ends 1 track over the adjusted
capacity in the stage's own route, and the repairs of the stage then route their changes
incrementally and end 3 tracks over. Every such edge has free raw tracks, and detailed routing of
R28 ended with no violation. Run R29 made three attempts at an overflow of 0, each from R28's
database with the settings of commits 8025728 and c285030, and judged each at global route. None
was kept.

The stage's congestion reports put the three edges on Metal3 at the top of the bottom band, under the inner
corner of descriptor queue A (x 670 to 713 um, y 187 to 202 um). There the queue's pin row and the
via stacks of the TopMetal1 strap pair at x 668 and 676 um take most of the horizontal tracks, and
the wires of the queue's pins turn into the spine. The zoomed congestion map showed the via stack
columns of the band's straps as the densest gcells.

2 Attempts
==========

Table 1 gives the three attempts. Overflow is given for the stage's own route and after the repairs'
incremental routes, in tracks.

.. table:: Table 1. Overflow attempts at global route

   ===  ===============================================  ========  ========  ========  ========
   No.  Change                                           Route     After     Setup     Hold
                                                                   repairs   (ns)      (ns)
   ===  ===============================================  ========  ========  ========  ========
   R28  none (the grade's settings)                      1         3         +0.160    +0.100
   1    up to 100 rounds of congestion removal in the    1         3         +0.160    +0.100
        global router, in place of 30
   2    every net routed again after the repairs, so     1         2         +0.141    +0.027
        that detailed routing starts from one global
        route
   3    supply via stacks removed in the band's top      2         4         +0.054    +0.101
        rows within 60 um of each queue's inner corner
   ===  ===============================================  ========  ========  ========  ========

The first attempt ended where R28 did: the router's rounds had stopped on an edge that they did not
improve. The second cleared the queue corner, but the full route of the repaired netlist left two
other edges over and took 73 ps of hold margin. The third freed the corner's tracks, and placement
then changed enough to move the overflow to the other queue's corner and to the spine's east edge
beside bank 6 (``images/r29_queue_corner_congestion.png``), and it cost 0.1 ns of setup.

3 Result
========

The grade keeps R28's layout, whose stage route ends 1 track over and whose repairs leave 3. The
target of no overflow is listed as missed in ``signoff/pending`` with that figure. What limits it is
the horizontal capacity at the top of the bottom band under the queues' inner corners, which the
release's strip shares (its own pending row). The global route's timing gate of the flow is
unchanged, since the grade meets it, and detailed routing proceeds as for the release.
