=============================================
R34 Low-power revision, layouts and the tree
=============================================

1 Runs
======

Run R34 laid out ``lp-strip`` from the revision's RTL (``lp/lp_power.patch`` after ECO 1's patches)
on the working tree after commit 425e45e, and built its clock tree in three layouts and seven
variants on one placed database. The netlist synthesized to 41,794 cells (7,818 registers, 81 clock
gates) and 690,466 um2 without its macros. The floorplan check passed with a starting utilization
of 55.87% (820,103 um2), and the placed netlist was proven equal to the revision's RTL.

2 Clock arrival
===============

The gates put a cell and about two buffer levels into the clock path of 7,000 of the 7,696
``clk_core`` registers. With the release's tree options (``-max_skew 0.15``) the mean arrival came
0.31 ns later than the strip's at global route. Table 1 gives the mean arrival of the tree variants,
each built by the flow's tree stage from the same placed database and read after the stage's
repairs with placement parasitics on the layout tool's timer, against the strip's released tree read
the same way.

.. table:: Table 1. Mean clk_core arrival after the tree stage, slow and fast corners (ns)

   ========================================================  =====  =====  ========
   Tree options                                              Slow   Fast   Buffers
   ========================================================  =====  =====  ========
   Strip as released, ``-max_skew 0.15``                     2.043  0.972  1,214
   ``-max_skew 0.15``                                        2.183  1.031  1,495
   ``-root_buf sg13g2_buf_16`` (A)                           1.902  0.945  1,569
   A with ``-tree_buf sg13g2_buf_16``                        1.851  0.898  1,452
   A with ``-max_slew 0.10``                                 1.783  0.895  1,388
   A with ``-max_slew 0.12``                                 2.064  0.927  1,512
   A with ``-max_slew 0.15``                                 2.115  0.996  1,452
   A with ``-max_slew 0.25``                                 2.299  1.068  1,359
   ``-root_buf sg13g2_buf_8``                                2.309  1.090  1,381
   ========================================================  =====  =====  ========

The slew aim moves the arrival by -0.12 to +0.40 ns with no order in the aim, so it was left. Three
layouts were routed and read at the final stage:

.. table:: Table 2. Layouts of lp-strip

   ==============================  ========================  ===========================  ============
   Layout                          Mean arrival, layout      Mean arrival, sign-off       Setup slack
                                   tool, slow / fast (ns)    slow / typ / fast (ns)       at global
                                                                                          route (ns)
   ==============================  ========================  ===========================  ============
   A with ``-max_slew 0.12``       2.011 / 0.859             2.050 / 1.275 / 0.832        +1.281
   A                               1.804 / 0.819             not run                      +1.272
   A and a port buffer             1.891 / 0.856             section 3                    +1.243
   ==============================  ========================  ===========================  ============

The first layout missed the slow corner's upper bound of 2.048 ns by 0.002 ns at sign-off, where the
sign-off command read 0.039 ns more than the layout tool. The second came about 0.1 ns early. A
buffer at the clock port ahead of the tree delays every register alike, by 0.087 ns at the slow
corner and 0.037 ns at the fast one, and brings the third into the middle of the bounds. It is kept
(``CLOCK_ROOT_DELAY`` in ``flow/config_lp.mk``, ``-root_buf`` in ``tools/tools.mk``).

3 Third layout
==============

The tree has 1,569 buffers and the port buffer. Global route met setup with 1.243 ns and hold
with 0.100 ns, and detailed routing ended with no violation. The stage's global route ended 3 tracks
over the adjusted capacity on three gcell edges, each with free raw tracks: in the bottom band at
the foot of the east bank column (1512 to 1526 um, 194 to 202 um, one horizontal and one vertical
edge) and at the mouth of the west column's lower channel (792 to 799 um, 1008 to 1015 um). The
sign-off power check on the first layout gave 29.71 mW on the workload (clock network 5.73 mW,
registers 13.42 mW, logic 5.74 mW, macros 4.82 mW), against 48.88 mW for strip-eco1. Run R35
signed off the third layout.

Not tried for the revision's global-route overflow: any change of placement or routing settings. The
strip outline's overflow was attempted in R14 to R18 and the grade's in R29.
