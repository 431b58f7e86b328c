===============
R39 Release 1.3
===============

1 Run
=====

Run R39 made release 1.3. A clean clone of commit 3936ab8, the commit of the low-power revision's
placement keep-outs, with an empty build folder beside the locked limits, on a machine with 48 GB
and no swap, ran ``make layouts``, which laid out all six revisions from the committed files in 20
minutes. The same clone, updated to commit a68c627, which adds the record of run R38 to
``runs/signoff.csv`` and changes no file that a layout reads, then ran ``make signoff
SIGNOFF_FLAGS=--release`` with the make target's defaults, two levels at a time on seven cores.
Its make found every layout up to date (no stage's inputs changed), so the run went to the sign-off
of all six levels and the project's own checks, and took 104 minutes, 88 of them in sign-off. The
power over the workload's traffic window came from ``make power-window`` for lp-strip and for
strip-eco1 in the same clone, on the layouts of 3936ab8.

2 Results
=========

The sign-off command gave, under its release bars::

    SIGNOFF PASS cassowary_agg_lp-strip: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS cassowary_agg_135-strip: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS cassowary_agg-strip-eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS cassowary_agg-base-eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS cassowary_agg-strip: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS cassowary_agg-base: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every level's record check passed (19 of 19 items), so its figures lie within the bounds of
``runs/signoff.csv``. The project's own checks in the same run gave 29 passed and 0 failed: both
three-edge pin comparisons, the pin tables of the grade and of the low-power revision against
strip-eco1's (411 pin shapes each), the views read back on all six (91 of 91 each), scan shift
through 8 chains on each (7,818 of 7,818 scan flops in lp-strip), the four-state check of the
released, ECO, grade and low-power RTL, the floorplan check of each and the ECO netlists'
equivalence.

.. table:: Table 1. Routed layouts and peak memory of run R39, without the extra DRC rules

   ==============  ============  ==================  =========
   Level           DEF sum       Peak memory (MiB)   Run (s)
   ==============  ============  ==================  =========
   lp-strip        58a1f2bc...   13,662              1,850
   135-strip       2ae17f28...   12,395              1,671
   strip-eco1      23d577bb...   13,466              1,803
   base-eco1       5d8febe5...   12,876              1,869
   strip           7e9ee934...   13,510              1,641
   base            f112c51b...   15,658              1,581
   ==============  ============  ==================  =========

The five released levels' DEFs equal R31's and R36's, and the low-power revision's equals the
layout of R38 in the working build. The power-window runs gave 35.91 mW for lp-strip and 54.78 mW
for strip-eco1 (-34%), and R38's record gives 30.03 mW against 48.88 mW over the whole run (-39%).
The base peaked at 15.3 GiB, 1.2 GiB above R36's highest, and two levels at a time still fit the
48 GB. Not run in R39: the kit's extra DRC rules, which a release leaves out above 10,000 cells and
which R38 ran on the low-power layout (862 rules, no marker).
