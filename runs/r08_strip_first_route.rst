==========================================
R08 Strip revision on the base floorplan
==========================================

1 Run
=====

The strip revision was taken through the clock tree to global routing with
the flow of commit 09764fa, the base revision's netlist and its scan chain
order. The macros stand where the base has them, 5.22 um below the strip's
north core edge, and the north reserve of the base is gone.

2 Result
========

Global routing ended 22 tracks over its adjusted capacity, as the base did in
R07 (21), and timing held. Table 1 compares the two revisions.

.. table:: Table 1. Strip against base at global route

   ==============================  ==============  ==============
   Figure                          R07 base        R08 strip
   ==============================  ==============  ==============
   Core (um)                       2,213.28 x      2,213.28 x
                                   1,391.04        1,292.76
   Setup WNS slow (ns)             +0.955          +0.969
   Hold WNS (ns)                   +0.097          +0.101
   GRT overflow (tracks)           21              22
   Tightest area                   (849.6, 619.2)  (878.4, 576.0)
   ==============================  ==============  ==============

The global router's own summary of the strip::

   [INFO GRT-9011] Tightest area (878.4, 576.0) (907.2, 604.8) um: 115% of what detailed routing can fill; 0.5% of the die is above 100%.
   [INFO FLW-0991] global route: setup slack 0.969 ns, hold slack 0.101 ns, TNS 0.000 ns

3 Cause and decision
====================

The overflow of both revisions sits at the same kinds of places: beside the
via stacks of the TopMetal1 straps nearest the spine's edges, where the bank
ports turn out of the channel mouths, and at the corners of the columns and
queues. Losing the north reserve did not raise the overflow. The macros
therefore keep their places in the strip, and the overflow is treated as one
cause in both revisions (R14 to R17). The congestion map of
this run is ``images/r08_strip_congestion.png``.
