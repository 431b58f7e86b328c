=============================================
R36 Release run of six levels, first layout
=============================================

1 Run
=====

Run R36 was made as release 1.3 with the low-power revision's first layout (R34). Runs R37 and R38
then removed that layout's global-route overflow, and release 1.3 is run R39 (``r39_release.rst``).
R36's first start was ``make signoff SIGNOFF_FLAGS=--release`` in a clean
clone of commit 96c7c24, the record commit of run R35, with an empty build folder, beside the locked
limits, on a machine with 48 GB and its swap off. In 34 minutes it laid out all six revisions from
the committed files and ran the project's own checks, which passed, and its sign-off step failed at
once: the sign-off loop held a quoted string that broke the single quotes in which ``make signoff``
hands the loop to the check runner. Commit 8841582 removed the quotes and changed nothing else that
a build reads. The same clone, updated to 8841582, then ran ``make signoff SIGNOFF_FLAGS=--release``
with the make target's defaults, two levels at a time on seven cores. Every layout was up to date,
so the run went straight to the sign-off of all six levels and the own checks, and took 77
minutes, 71 of them in sign-off.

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
``runs/signoff.csv``. The project's own checks in the same run gave 28 passed and 0 failed: both
three-edge pin comparisons, the pin tables of the grade and of the low-power revision against
strip-eco1's, the views read back on all six (91 of 91 each), scan shift through 8 chains on each,
the four-state check of the released, ECO, grade and low-power RTL, the floorplan check of each and
the ECO netlists' equivalence.

.. table:: Table 1. Routed layouts and peak memory of run R36, without the extra DRC rules

   ==============  ============  ==================  =========
   Level           DEF sum       Peak memory (MiB)   Run (s)
   ==============  ============  ==================  =========
   lp-strip        fb4b0020...   12,783              1,579
   135-strip       2ae17f28...   14,402              1,502
   strip-eco1      23d577bb...   13,885              1,443
   base-eco1       5d8febe5...   13,714              1,475
   strip           7e9ee934...   12,998              1,215
   base            f112c51b...   11,935              1,183
   ==============  ============  ==================  =========

The five released levels' DEFs equal R31's, and the low-power revision's equals the layout of R34
and R35. No level took more than 14.1 GiB, so two at a time fit the 48 GB with room, as R33's record
peaks of up to 16.1 GiB had set. Not rebuilt in the second start: the layouts, which its make found
up to date from the first start of the same clone.
