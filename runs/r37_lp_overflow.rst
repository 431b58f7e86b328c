==================================================
R37 Low-power revision, global-route overflow
==================================================

1 Run
=====

The low-power revision's layout of R34 and R35 ended its global route 3 tracks over the adjusted
capacity. Run R37 rebuilt that layout from commit 3c628aa to global route (``make grt
REVISION=lp-strip``), which gave the R34 figures again, and then made seven attempts at an overflow
of 0, each a clean clone of the same commit with one change, laid out from RTL to global route and
judged there. Each took about two and a half minutes on four threads. The seventh was kept
(commit 3936ab8).

2 Cause
=======

The stage's congestion report put the three edges at two macro corners:

* Horizontal, Metal3 and Metal5, at x 1512 to 1519 um, y 194 to 202 um: the top row of the bottom
  band, just west of descriptor queue B's inner corner (the queue spans x 1520.5 to 2223.4 um from
  y 200.3 um). Its nets were band logic, a leaf clock net and ingress data.
* Vertical at x 1519 to 1526 um in the same row: the gcell that the queue's west edge cuts, whose
  only vertical tracks lie in the 1.3 um beside the queue.
* Vertical at x 792 to 799 um, y 1008 to 1015 um: the gcell that bank 1's inner corner cuts, at
  the mouth of the west column's upper channel, with read data of banks 0 and 1, scan enable and a
  clock net.

Each queue is narrower than the bank column above it (703 against 785 um), so a notch of logic,
82 by 137 um, lies between the queue's inner edge and the spine. Placement filled both notches to
73% (419 and 433 cells). Their wires and the queue's pin wires leave through the band's top row
under the notch's mouth, and the leaf clock net from a buffer in the notch to a clock gate under
the queue took the 1.3 um beside the queue's edge.

3 Attempts
==========

Table 1 gives the overflow in tracks of each global route of the stage: the first route, which the
stage's hook makes before it judges the SRAM clocks and inputs; the stage's own route, whose
congestion report the flow keeps; and the last incremental route after the repairs, which detailed
routing starts from. Setup and hold are the flow's gate at the end of the stage, at the slow and
fast corners together.

.. table:: Table 1. Overflow attempts at global route

   ===  ===================================================  =====  =====  =====  ======  ======
   No.  Change                                               First  Stage  Last   Setup   Hold
                                                             (tr.)  (tr.)  (tr.)  (ns)    (ns)
   ===  ===================================================  =====  =====  =====  ======  ======
   --   none (R34's settings)                                3      3      3      +1.243  +0.100
   1    floorplan blockages at 40% within 40 um of each      2      1      0      +1.254  +0.100
        macro's inner corner on its pin side
   2    global-route reserve of Metal2 and Metal3 0.30 in    1      4      1      +1.281  +0.100
        place of 0.35
   3    as 1, and the whole notch beside each queue at 60%   0      0      0      +1.154  +0.100
   4    as 1, and the notch's lowest 20 um at 20%            0      0      0      +1.182  +0.100
   5    the notch's lowest 20 um at 20% alone                1      0      0      +1.250  +0.100
   6    as 5, for global placement alone                     1      0      0      +1.226  +0.100
   7    as 4, for global placement alone                     0      0      0      +1.347  +0.101
   ===  ===================================================  =====  =====  =====  ======  ======

Attempts 1, 3, 4 and 5 made their blockages in the floorplan stage, and the flow reads every
partial blockage there as a bank channel: the power grid leaves out its Metal5 straps in the
blockage's rows, the supply via stacks within 125 um of its edge are removed, the legalizer takes it
as soft, and the SRAM hold step moves its delay cells away from it. Attempt 4's floorplan had 757
fewer Metal5 strap segments and about 3,300 fewer via lines in its DEF than the others, so these
four attempts changed the power grid as well as the placement, and none was kept. Attempt 2 keeps
less capacity in reserve for detailed routing; the stage's own route became worse (2 edges, 4
tracks) and the last route kept 1 track over. Attempts 6 and 7 make their blockages in a hook before
global placement and remove them in the hook after it (``flow/place_keepouts.tcl`` and
``flow/place_keepouts_end.tcl``), so that the power grid, the channels, the legalizer and the later
stages see the released rules unchanged; the floorplan DEF of attempt 7 has the baseline's Metal5
strap segments and via lines. Attempt 6 left 1 track in the first route at queue B's corner.
Attempt 7 left none in any route, and its setup at global route improved by 0.10 ns.

4 Result
========

Attempt 7 is kept for the revision alone (``NOTCH_KEEPOUT`` and ``CORNER_KEEPOUT`` in
``flow/config_lp.mk``). Its mean clk_core arrival at global route on the layout tool's timer was
2.075 ns slow and 0.936 ns fast, against 2.079 and 1.013 ns for R34's placement read the same way
(attempt 2 keeps R34's placement and tree), whose sign-off arrival was 1.969 and 0.906 ns. Run R38
routed it and signed it off.
