===========================================
R41 Revision with spare cells, layout
===========================================

1 Run
=====

Run R41 laid out ``lp-spare``, the low-power revision with the area patch and the spare islands
(specification, section 14), from RTL to GDS with ``make gds REVISION=lp-spare``, and made its
attempts at the global-route overflow and the clock arrival. Each attempt was a copy of the working
tree with one change, laid out from RTL to global route on four threads (about three minutes), and
judged there on the stage's overflow, setup slack and, for the clock, the mean ``clk_core`` arrival
that ``make clock-arrival ARRIVAL_STAGE=5_1_grt`` reads. The layout tool gives the same result for
the same inputs: a copy without a change gave the first layout's 3 tracks again.

The first layout, with every setting of ``lp-strip``, reached GDS with 0 router violations and 0
antenna violations and a starting utilization of 55.04% (807,938 um2 with 7,490 um2 of spares), but
its global route ended 3 tracks over the adjusted capacity, and its mean ``clk_core`` arrival came
about 0.2 ns later than ``lp-strip``'s.

2 Overflow
==========

The three edges of the first layout were the band's top row beside descriptor queue B's inner
corner (x 1555 um, y 180 um), with ingress data and scheduler B's queue write data, and two
vertical edges in the west die margin (x 7 to 14 um, y 194 to 209 um). Those carried the scan
enable and reset ties of the west lower channel's read data registers, whose drivers placement puts
in the band's top row 350 um below them (``lp-strip`` does the same), and the route climbs the
margin beside queue A. The same netlist without spares ended 1 track over at queue B's corner
alone. Table 1 gives the attempts.

.. table:: Table 1. Overflow attempts at global route

   ===  =============================================================  ========  =========
   No.  Change against the first layout                                Overflow  Setup
                                                                       (tracks)  (ns)
   ===  =============================================================  ========  =========
   --   none                                                           3         +1.144
   1    no band island within 100 um of the core's west and east        5         +1.238
        edges (the margin edges)
   2    corner keep-outs at 30% in place of 40% (queue B's corner)     1         +1.227
   3    1 and 2                                                        10        +1.229
   4    global placement density 0.58 in place of 0.62                 4         +1.309
   5    global placement density 0.66                                  6         +1.275
   6    no island in the queue notches, whose wires leave through      8         +1.142
        the band's top row (R37)
   7    6 and 2                                                        7         +1.204
   8    notch keep-out 40 um deep in place of 20 um                    3         +1.244
   9    notch keep-out at 10% in place of 20%                          4         +1.038
   10   8 and 2                                                        4         +1.220
   11   60 and 100 rounds of the global route's congestion repair      5, 5      +1.180
        in place of 30, on the final layout's tree
   ===  =============================================================  ========  =========

Every attempt moved the edges rather than removing them. They lie on a few rows of the band's top
under the notches' mouths, in the spine's centre and once at the die margin, each one track over
the adjusted capacity with free raw tracks, so the layout sits at the edge of what the adjusted
capacity holds, and a small change of placement or tree moves a track from one edge to another.
Attempt 2 was kept, as the best figure. The tree of section 3 then changed the placement's
repairs, and the final layout's global route ends 5 tracks over (edges at x 706 and 749 um in the
band and x 994 to 1238 um in the spine's centre), with every edge within its raw tracks. Detailed
routing ends with 0 violations. The overflow target is missed and listed in ``signoff/pending``.

3 Clock arrival
===============

With ``lp-strip``'s tree options the tree builder drove the long wires of its first two levels
with a ``sg13g2_buf_4`` and a ``sg13g2_buf_16`` (0.247 ns each at the slow corner) where
``lp-strip``'s tree has an inverter pair (0.108 and 0.158 ns), and every sink came about 0.2 ns
later. Table 2 gives the attempts, judged at global route, where ``lp-strip`` reads 2.075 and
0.936 ns and its sign-off figures are 2.027 and 0.870 ns.

.. table:: Table 2. Clock attempts, mean clk_core arrival at global route

   ===  ====================================================  ========  ========  ========
   No.  Change against attempt 2 of Table 1                   Slow      Fast      Overflow
                                                              (ns)      (ns)      (tracks)
   ===  ====================================================  ========  ========  ========
   --   none                                                  2.252     1.025     1
   1    no buffer at the clock port                           2.224     1.016     3
   2    1, and the top 3 levels' cells at the strongest size  2.063     0.963     1
   3    the top 3 levels at the strongest size                2.095     0.973     4
   4    1, and the top 5 levels at the strongest size         2.037     0.951     2
   5    1, and every numbered level at the strongest size     2.036     0.956     7
   ===  ====================================================  ========  ========  ========

Attempt 4 was taken into the layout. With the schedulers' header entries changed back to
``lp-strip``'s registers (the sign-off RTL check read the renamed array as a memory), the tree came
out differently again, and the routed layout read 1.759 and 0.792 ns with ``make clock-arrival``,
below the aim. The port buffer of ``lp-strip`` was put back, which delays every sink alike and
leaves the tree as built, and the final layout reads 1.864 and 0.840 ns after routing, against
``lp-strip``'s 1.979 and 0.858 ns on the same report. The sign-off figures are in run R42.

4 Checks seen failing
=====================

The new checks were each run once on a bad input, in scratch build folders:

::

    SPARE_MIX_SCALE=5 SPARE_ISLAND_ROWS=8, floorplan only (2,512 spare cells):
    FAIL  starting utilization 56.89 %, target 55 % within 1 point (cells 835099 um2; ...)
    note  spare cells 2512 of 34651 um2, 2.36 % of the free core, in the starting utilization

    the floorplan DEF with one spare left PLACED:
    FAIL  spare cells fixed with every input but the scan data tied (1 not: spare_0_nand_0)

    make spare-distance on lp-strip's placed database:
    FAIL  no spare cell (spare_*) in .../lp-strip/3_place.odb

5 Final layout
==============

The final layout is commit 5f6e37c's, with the corner keep-outs at 30%, the top five levels of the
tree at the strongest size and the port buffer. Its pictures are
``runs/images/r41_spare_layout.png``, ``r41_spare_congestion.png`` and ``r41_spare_islands.png``
(the islands over the placement). Its area by unit and class, worst paths by class and spare
distances are in run R42, with the sign-off figures.
