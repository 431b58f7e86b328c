============================================
R09 to R13 Units held at the foot of the die
============================================

1 Runs
======

The plan put the ingress units of links 0 and 1 in the bottom band under the
west column, those of links 2 and 3 under the east column, and the port side
of both schedulers in the middle of the band. Placement had not kept to it:
in R07 the registers of ``u_ingress_0`` spread from the south edge to the
north one, and its input registers stood up to 1.3 mm from the ``link0_``
pins. Five runs on the base revision held the units there, each judged at
global routing. Cells were found by query: a unit's registers by name, and
every other cell whose outputs reach only that unit's registers and pins, or
whose inputs come only from them. All ran on the flow of commit 09764fa
with the changes named below, which were not kept. Table 1 lists them.

.. table:: Table 1. Attempts to hold the units at the foot

   ===  ======================================  =========  ======  ==========================================
   Run  Guide                                   Overflow   WNS     Where and why
   ===  ======================================  =========  ======  ==========================================
   R09  fences: each ingress pair in the band   stopped    n/a     3,492 nets must cross the foot's top edge
        under its column, the notch beside                         (y = 381.6 um) over 2,075 tracks
        its queue and 105 um of the spine's
        band; the port side in the spine up
        to 470 um
   R10  fences: each input stage under its      2,434      +1.010  die margins beside the columns, up to
        pins (50 %), the port side in the                          133 % at (0.0, 1252.8)
        spine up to 470 um
   R11  fences: input stages and lane stages    3,702      +0.598  margins; the rest of ``u_ingress_3``
        under their pins (50 %)                                    went to the north-east corner
   R12  fences: input stages alone (50 %)       60         +0.864  east margin; schedulers placed at the
                                                                   north edge, register file at the south
   R13  no fences; the stages' nets weigh six   2,398      +0.571  margins; 5 to 31 of 148 input registers
        times a plain net                                          still away from their pins
   ===  ======================================  =========  ======  ==========================================

2 Causes
========

An ingress pair exchanges about 1,090 nets with the rest of the block: with
R09's regions, and cells also joined by their inputs, 1,089 and 1,094 nets
leave the two pairs' regions and 431 the port side's. A trace of those of
the west pair found 256 carrying both remap tables into the lookups, 201 the
page links of the buffer manager, 134 the write data to the bank arbiter and
52 the descriptors. Under a column the band can pass them out
only sideways, about 700 tracks on Metal3 and Metal5 in its 188 um, and
across the top of the foot only the spine's 644 um carry vertical wires. So
the units as a whole do not fit there at this interface.

Fences for the pin stages alone are small, but the placer places each region
by itself and the rest around them. In R10 to R12 that moved whole units to
the far end of the die, and the wires between them climbed the 10 um die
margins beside the columns. Net weights kept the arrangement of R07 but did
not bring the stages to their pins, and crowded the margins too.

3 Decision
==========

The units are placed without regions, as in R07. The floorplan check notes
how far each pin stage stands from its pins, and the specification (section
8.3) states the arrangement that placement gives and why. The overflow that
R07 left was then traced to the supply via stacks and the north reserve
(R14 to R17). A congestion map of R13 is ``images/r13_weights_congestion.png``.
