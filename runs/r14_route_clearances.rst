================================================
R14 to R17 Supply vias, north reserve and Metal3
================================================

1 Runs
======

R07 and R08 ended global routing 21 and 22 tracks over the adjusted capacity.
The congestion report placed that overflow at three kinds of spot: beside the
supply via stacks of the TopMetal1 straps nearest the spine's edges (a gcell
there keeps 8 of its 23 vertical tracks), at the corners where the bank ports
turn out of the channel mouths, and in the 10 um die margins beside the top
banks, where wires ran to cells placed in the north reserve above the columns.
Each run below changed one of these, on both revisions where marked, and was
judged at global routing. Overflow is the total of the router's final
congestion report, in tracks. Table 1 lists the runs.

.. table:: Table 1. Routing clearance runs

   ===  ==============================================  ========  ========  ========  ========
   Run  Change                                          Base      Base WNS  Strip     Strip WNS
   ===  ==============================================  ========  ========  ========  ========
   R14  via stacks removed within 45 um of each mouth   1         +0.983    4         +1.011
        in its channel's rows and 45 um above and
        below; no cells above the columns
   R15  R14 with fences for the input stages (R12)      8         +0.923    n/a       n/a
   R16  mouth clearance 125 um                          4         +1.014    3         +0.999
        with fences (35 %)                              1         +1.062    89        +0.850
        and Metal3 reserve 0.35 in place of 0.4         3         +0.923    0         +0.999
        with fences (35 %) and Metal3 0.35              n/a       n/a       10        +1.008
   R17  R16 with Metal3 0.35, and via stacks removed    5         +0.918    1         +1.023
        within 45 um of the spine's edges above the
        band; kept
   ===  ==============================================  ========  ========  ========  ========

The first try of R14 removed only the vias of each stack, and the landing
pads left between them failed the supply check (``PSM-0069``); the pads go
with the vias since. A first try of R17 took the spine's edges from the
queues and removed every via of the straps at 754.3 and 1,479.2 um, which
then floated; the edges are the banks' since, and the band's rows keep their
stacks. Two further tries were dropped: a global-route adjustment of 1.0 on
Metal2 and Metal4 over the die margins changed no capacity there, and a last
full global route after the repairs left 6 and 1 tracks and took the hold
slack from 0.095 to 0.070 ns.

2 Result
========

The kept flow (R17, commit fa314e0) ends global routing 5 tracks over in the
base and 1 in the strip, from 21 and 22. The base's five are single tracks in
the west margin beside the west queue's lower corner and at the east queue's
lower corner, and the strip's one lies in the band below the west queue.
Fences for the input stages help the base a little and the strip badly (R16:
89 tracks), so the units stay free (R09). The congestion map of the base is
``images/r17_base_congestion.png``. Table 2 gives global routing before and after.

.. table:: Table 2. Global routing before and after

   ==========================  =========  =========  =========  =========
   Figure                      R07 base   R17 base   R08 strip  R17 strip
   ==========================  =========  =========  =========  =========
   Overflow (tracks)           21         5          22         1
   Setup WNS slow (ns)         +0.955     +0.918     +0.969     +1.023
   Hold WNS (ns)               +0.097     +0.095     +0.101     +0.100
   Supply via shapes removed   0          7,375      0          7,132
   ==========================  =========  =========  =========  =========

3 Open
======

Zero overflow was not reached here: the few tracks left lie where the die
margin and a queue's corner meet, and moved with each change. With the logic
kept in both revisions (R18) the base ends with none and the strip with 2.
