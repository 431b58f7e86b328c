=====================================
R30 Record run of all five levels
=====================================

1 Run
=====

Run R30 was ``make signoff SIGNOFF_FLAGS=--record`` on commit 617498f, in the working build folder,
where every revision had been laid out from that commit's sources (``make layouts``, 14 minutes).
The routed DEFs of the four released levels have the SHA-256 sums of run R24 (``f112c51b...`` base,
``7e9ee934...`` strip, ``5d8febe5...`` base ECO 1, ``23d577bb...`` strip ECO 1), and the grade's
layout is that of run R28.

The make target started the five sign-off runs side by side, three cores each, as it did for four
levels in R24. With the kit's extra DRC rules of a record run, the five took more than the machine's
48 GB, and the kernel stopped the sign-off runs of ``strip-eco1`` and of the grade 64 and 69 minutes
in, during their DRC. The other three finished, and the make target went on to the project's own
checks and failed on the sign-off step alone. The two stopped levels were then run again alone with
``--record``, three cores each, beside the end of the first three, with a 24 GB swap file added to
the machine. Since then the make target runs at most three levels at a time (commit 3e786ef).

2 Verdicts
==========

::

   SIGNOFF PASS cassowary_agg-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS cassowary_agg-strip: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS cassowary_agg-base-eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS cassowary_agg-strip-eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS cassowary_agg_135-strip: 30 passed; not applicable: rebuilt, levels, faults, record

The last two come from the runs made again. The record check is not applicable in a record run. The
figures that the four released levels wrote equal those of ``runs/signoff.csv`` as R23 wrote them,
and the file did not change for them. The grade's 17 figures are new rows.

The project's own checks of the same make call gave 23 passed: the three-edge pin comparisons of both
pairs, the grade's pin tables of layout and LEF against ``strip-eco1``'s, the views of all five
revisions read back (91 of 91 items each), the scan shift of all five (eight chains each), the
four-state check of the released, ECO and grade RTL, the floorplan check of each revision and the
ECO netlists' equivalence. The pin table check was seen failing on a copy of the grade's pin table
with ``link0_data[0]`` moved by 0.38 um.

3 Figures of the grade
======================

Table 1 gives the grade's figures as the sign-off command measured them. The kit's extra DRC rules
ran too (862 rules in all), with no marker.

.. table:: Table 1. Sign-off figures of the grade, R30

   =========================================  ==============================================
   Figure                                     135-strip
   =========================================  ==============================================
   Setup, func, slow / typical / fast (ns)    +0.056 / +1.263 / +1.967
   Setup, shift, slow / typical / fast (ns)   +0.680 / +3.241 / +4.736
   Hold, both modes, slow / typical / fast    +0.265 / +0.153 / +0.087
   (ns)
   Port skew / clock skew (ns)                0.095 / 0.182
   Clock insertion at the slow corner (ns)    1.758 (``clk_core``), 1.036 (``clk_ring``)
   Router violations, antenna violations      0, 0
   DRC markers, LVS                           0, clean
   Static IR drop                             4.17 mV, 0.35%
   Power on the workload (mW)                 56.1, clock 12.4
   Cells: logic, synthesized, placed          39,144, 42,122, 51,612
   Standard-cell area after repair (um2)      884,061
   Wire length (mm)                           3,574
   Throughput, links and ports                800 words per 1,000 cycles each, with lanes
                                              paced at 1.76 Gb/s
   Coverage                                   99.6% of lines, 99.1% of branches
   Mutants caught                             29 of 30, 18 of 20 (survivors 4, 97, 106)
   Die area (um2)                             2,937,956
   Frozen against strip-eco1                  ports, pins, pin order and outline kept
   =========================================  ==============================================

Power is 56.1 mW against 48.9 mW for ``strip-eco1``, because the same workload runs 17% more cycles
a second and the clock tree is larger. The figures of slack equal those of R28, whose layout this is.

Not run in R30: the release bars, which the release run of this record's commit applies.
