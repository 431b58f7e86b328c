===============
R24 Release 1.1
===============

1 Run
=====

``make signoff SIGNOFF_FLAGS=--release`` ran once from a clean clone of commit 069b928 with an empty
build folder, beside the locked copy of the limits. Commit 069b928 holds the record of run R23 in
``runs/signoff.csv``. The run synthesized the frozen RTL and the patched copy of ECO 1, laid out the
base and strip revisions to GDS, made the netlist edit and both ECO layouts on the released routed
databases, built the hand-off views of all four revisions, signed off the four levels side by side
on three cores each under the sign-off command's release bars, and ran the project's own checks. It
took 82 minutes: 15 for the layouts, 58 for the sign-off command and 9 for the own checks.

The routed DEFs have these SHA-256 sums. Those of the released revisions equal the sums of R22
and R23:

::

   f112c51b5aa1e8803f6c71ab833364f4b5f2e230423e202528d87e3d8166be8e  base/6_final.def
   7e9ee9345707ae28f1ff06aa5f4ccf0cb4edf992644b40617a66cce8911e5c16  strip/6_final.def
   5d8febe503a8ab4f8b17fb67c9ab7dc06223ba5209aabfa722f75deaaba78e62  base-eco1/6_final.def
   23d577bbdfe1d8e2201e8c931ff890415c78503b2a7be5ce7c68b065cebf4ae4  strip-eco1/6_final.def

R20's DEF files were not kept on this machine. The released levels' figures that R21 recorded on
R20's build and the figures of this run are equal to the last digit (the record check below), so
the released layouts were compared with R20 through those figures, not byte for byte. The ECO
DEFs of R23's build were not kept either; this run's ECO figures equal R23's record.

2 Verdicts
==========

The sign-off command and the check runner printed these lines.

::

   SIGNOFF PASS cassowary_agg-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS cassowary_agg-strip: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS cassowary_agg-base-eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS cassowary_agg-strip-eco1: 31 passed; not applicable: rebuilt, levels, faults

   pass   signoff                 3453 s  build/checks/signoff.log
   pass   pins                       1 s  build/checks/pins.log
   pass   pins-eco1                  1 s  build/checks/pins-eco1.log
   pass   views-base               103 s  build/checks/views-base.log
   pass   views-strip              111 s  build/checks/views-strip.log
   pass   views-base-eco1          116 s  build/checks/views-base-eco1.log
   pass   views-strip-eco1         140 s  build/checks/views-strip-eco1.log
   pass   scan-shift-base            8 s  build/checks/scan-shift-base.log
   pass   scan-shift-strip           5 s  build/checks/scan-shift-strip.log
   pass   scan-shift-base-eco1       7 s  build/checks/scan-shift-base-eco1.log
   pass   scan-shift-strip-eco1      9 s  build/checks/scan-shift-strip-eco1.log
   pass   xcheck                     0 s  build/checks/xcheck.log
   pass   xcheck-eco1                1 s  build/checks/xcheck-eco1.log
   pass   floorplan-base             1 s  build/checks/floorplan-base.log
   pass   floorplan-strip            2 s  build/checks/floorplan-strip.log
   pass   floorplan-base-eco1        4 s  build/checks/floorplan-base-eco1.log
   pass   floorplan-strip-eco1       4 s  build/checks/floorplan-strip-eco1.log
   pass   equivalence-base-eco1     19 s  build/checks/equivalence-base-eco1.log
   pass   equivalence-strip-eco1    18 s  build/checks/equivalence-strip-eco1.log
   19 passed, 0 failed

The lock check found the locked limits unchanged in all four runs. The record check compared 19
figures of each level with ``runs/signoff.csv`` as R23 wrote it and found every one within its
tolerance; the verdict line of each level prints them, and they equal R23's to the last digit.
Each views read-back passed 91 of 91 items. Both ECO equivalence runs ended ``EQUIVALENT (exit 0)``.

3 Figures
=========

Table 1 gives the figures of all four levels from this run's reports. The release DRC ran the
kit's 590 main rules, because the sign-off command leaves the extra rules out of a release over
10,000 cells.

.. table:: Table 1. Release 1.1 figures

   ====================================  ==================  ==================  ==================  ==================
   Figure                                Base                Strip               Base ECO 1          Strip ECO 1
   ====================================  ==================  ==================  ==================  ==================
   Setup func slow / typ / fast (ns)     +0.968 / +2.382     +0.805 / +2.354     +0.917 / +2.380     +0.695 / +2.352
                                         / +3.130            / +3.123            / +3.129            / +3.121
   Setup shift slow / typ / fast (ns)    +2.070 / +4.622     +1.494 / +4.253     +0.917 / +3.988     +0.695 / +3.885
                                         / +6.076            / +5.823            / +5.718            / +5.635
   Hold func slow / typ / fast (ns)      +0.322 / +0.166     +0.235 / +0.134     +0.325 / +0.168     +0.235 / +0.134
                                         / +0.084            / +0.080            / +0.086            / +0.080
   Router violations, opens, shorts      0, 0, 0             0, 0, 0             0, 0, 0             0, 0, 0
   DRC markers (590 main rules)          0                   0                   0                   0
   Antenna violations                    0                   0                   0                   0
   LVS                                   clean               clean               clean               clean
   Static IR drop, worst rail            3.31 mV, 0.28%      3.04 mV, 0.25%      3.31 mV, 0.28%      3.46 mV, 0.29%
   Power on the workload (mW)            49.11               48.84               49.16               48.88
   Die area (um2)                        3,157,459           2,937,956           3,157,459           2,937,956
   Cells added, removed (ECO goals)      n/a                 n/a                 1,386, 1,050        1,386, 1,055
   Cells resized, moved (ECO goals)      n/a                 n/a                 0, 0                0, 0
   Nets rerouted (ECO goal)              n/a                 n/a                 3,166               3,162
   Incremental global route over         n/a                 n/a                 1 track on 1 edge   2 tracks on 2
   capacity (ECO script's log)                                                                       edges
   Starting utilization (floorplan       48.25%              55.40%              48.97%              56.23%
   check)
   Frozen                                n/a                 ports, logic, pin   ports, pins, pin    ports, pins, pin
                                                             order: 0 changes    order, outline,     order, outline,
                                                                                 clock tree: 0       clock tree: 0
                                                                                 changes             changes
   ====================================  ==================  ==================  ==================  ==================

Hold in shift mode equals hold in func mode at every corner within 0.1 ps. Every edge of the
incremental global route that is over its adjusted capacity has free raw tracks, and detailed
routing ends with no violation. An ECO revision's starting utilization is its released floorplan's
and the area of the cells that the ECO added (1,386 cells of 12,195 um2 in the base, 12,204 um2 in
the strip). The ECO figures against release 1.0, setup and hold before and after per mode and
corner and the pictures of the changed region, are in ``r23_eco1_record.rst``; this run's figures
of both sides equal them.

4 Not checked
=============

The kit's extra DRC rules did not run in this release; R23 ran them (862 rules) on the same four
layouts and found no marker. The kit's density rules were not run, because the layout holds no
fill shapes and fill is left to the chip. The strip's global route still ends 2 tracks over before
detailed routing, and the ECO's incremental global route 1 (base) and 2 (strip) tracks over
(``signoff/pending``); detailed routing ends with no violation in all four.
