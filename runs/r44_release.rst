===============
R44 Release 1.4
===============

1 Run
=====

Run R44 made release 1.4. A clean clone of commit b4c56b0, the commit of lp-spare's layout and
trial change, with an empty build folder beside the locked limits, on a machine with 48 GB and no
swap, ran ``make layouts``, which laid out all seven revisions from the committed files in about 12
minutes. The same clone, updated to commit ed737ce, which adds the record of run R42 to
``runs/signoff.csv`` and the documents and changes no file that a layout reads, then ran ``make
signoff SIGNOFF_FLAGS=--release`` with the make target's defaults, two levels at a time on seven
cores. Its make found every layout up to date, so the run went to the sign-off of all seven levels
and the project's own checks, and took 67 minutes.

2 Results
=========

The sign-off command gave, under its release bars::

    SIGNOFF PASS cassowary_agg_lp-spare: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS cassowary_agg_lp-strip: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS cassowary_agg_135-strip: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS cassowary_agg-strip-eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS cassowary_agg-base-eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS cassowary_agg-strip: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS cassowary_agg-base: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every level's record check passed (19 of 19 items), so its figures lie within 2% of
``runs/signoff.csv``. The project's own checks in the same run gave 35 passed and 0 failed: both
three-edge pin comparisons, the pin tables of the grade, the low-power revision and lp-spare
against strip-eco1's, the views read back on all seven (91 of 91 each), scan shift through 8
chains on each (7,854 of 7,854 scan flops in lp-spare), the four-state check of the released, ECO,
grade, low-power and lp-spare RTL, the floorplan check of each (lp-spare 55.04%, its 552 spare
cells of 7,490 um2 reported apart), the ECO netlists' equivalence, and lp-spare's held-data checks
(twelve runs) with its comparison against ECO 1's RTL (proven).

.. table:: Table 1. Routed layouts and peak memory of run R44, without the extra DRC rules

   ==============  ============  ==================  =========
   Level           DEF sum       Peak memory (MiB)   Run (s)
   ==============  ============  ==================  =========
   lp-spare        2c02d24c...   12,809              931
   lp-strip        58a1f2bc...   12,918              967
   135-strip       2ae17f28...   14,460              850
   strip-eco1      23d577bb...   13,566              828
   base-eco1       5d8febe5...   15,182              881
   strip           7e9ee934...   16,999              782
   base            f112c51b...   10,704              841
   ==============  ============  ==================  =========

The six released levels' DEFs equal R39's, and lp-spare's equals the layout of R41 and R42 in the
working build. The strip peaked at 16.6 GiB, the most of any level so far, and two levels at a time
still fit the 48 GB. Not run in R44: the kit's extra DRC rules, which a release leaves out above
10,000 cells and which R42 ran on lp-spare's layout (862 rules, no marker), and the traffic-window
power, which R42 measured on the same layout.
