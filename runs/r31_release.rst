===============
R31 Release 1.2
===============

1 Run
=====

Run R31 was one ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_PARALLEL=5 SIGNOFF_CORES=3`` from a
clean clone of commit 67e4a67, the commit of the record run R30, with an empty build folder and the
locked limits beside the clone. It synthesized the released and the grade's RTL, laid out all five
revisions to GDS (18 minutes), signed off the five levels side by side under the release bars on
three cores each, with the machine's 24 GB swap file of R30 in place, and ran the project's own
checks. It took 92 minutes, 63 of them in the sign-off runs, and exited with status 0.

2 Verdicts
==========

::

   SIGNOFF PASS cassowary_agg-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS cassowary_agg-strip: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS cassowary_agg-base-eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS cassowary_agg-strip-eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS cassowary_agg_135-strip: 31 passed; not applicable: rebuilt, levels, faults

The lock check compared the project with the locked limits and passed on every level. The project's
own checks of the same run gave 23 passed and 0 failed: the three-edge pin comparisons of both pairs,
the grade's pin tables of layout and LEF against ``strip-eco1``'s, the views of all five revisions
read back (91 of 91 items each), the scan shift of all five, the four-state check of the released,
ECO and grade RTL, the floorplan check of each revision and the ECO netlists' equivalence.

3 Figures
=========

The routed DEFs of the clean build have the SHA-256 sums of the working build of R30, and those of
the four released levels equal R24's:

.. table:: Table 1. Routed DEFs of release 1.2

   ============  ====================
   Revision      SHA-256 (first 16)
   ============  ====================
   base          f112c51b5aa1e880
   strip         7e9ee9345707ae28
   base-eco1     5d8febe503a8ab4f
   strip-eco1    23d577bbdfe1d8e2
   135-strip     2ae17f2812303341
   ============  ====================

Every level's record check compared its figures with ``runs/signoff.csv`` as R30 left it and passed
19 of 19 items, so the grade's figures of Table 1 of the R30 record and the released levels' figures
of R23 stand for this build.

Under the release bars the kit's extra DRC rules are left out above 10,000 cells, so R31 ran the
kit's 590 main rules on each level. R30 ran the extra rules too (862 rules in all) and found no
marker on any level.
