=======================================
R19 Sign-off of both revisions
=======================================

1 Run
=====

``make signoff`` ran once from a clean clone of commit 7920fc8 with an empty
build folder. It synthesized the RTL, laid out the base and then the strip
revision to GDS, signed off both side by side and ran the project's own
checks. It took about 90 minutes, 70 of them in the two sign-off runs, whose
design rule checks dominate.

2 Verdicts
==========

::

   SIGNOFF PASS cassowary_agg-base: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS cassowary_agg-strip: 30 passed; not applicable: lock, rebuilt, levels, faults

   pass   signoff                 4200 s  build/checks/signoff.log
   pass   pins                       1 s  build/checks/pins.log
   pass   scan-shift-base            7 s  build/checks/scan-shift-base.log
   pass   scan-shift-strip           4 s  build/checks/scan-shift-strip.log
   pass   xcheck                     0 s  build/checks/xcheck.log
   pass   floorplan-base             2 s  build/checks/floorplan-base.log
   pass   floorplan-strip            2 s  build/checks/floorplan-strip.log
   7 passed, 0 failed

The lock check had nothing to compare, because the clone stood where no
locked copy of the limits is found. The CI run of commit 210f241, whose
sign-off files equal these, compared it and passed.

3 Figures
=========

Table 1 gives the worst slack of each mode and corner and the main layout
figures of both revisions, as the sign-off command measured them.

.. table:: Table 1. Sign-off figures

   ===================================  ========================  ===============================
   Figure                               Base                      Strip
   ===================================  ========================  ===============================
   Setup, func slow / typ / fast (ns)   +0.968 / +2.382 / +3.130  +0.805 / +2.354 / +3.123
   Setup, shift slow / typ / fast (ns)  +2.070 / +4.622 / +6.076  +1.494 / +4.253 / +5.823
   Hold, func slow / typ / fast (ns)    +0.322 / +0.166 / +0.084  +0.235 / +0.134 / +0.080
   Hold, shift slow / typ / fast (ns)   +0.322 / +0.166 / +0.084  +0.235 / +0.134 / +0.080
   Global route overflow (tracks)       0                         2
   Router violations                    0                         0
   DRC markers (862 rules)              0                         0
   Antenna violations                   0                         0
   LVS                                  clean                     clean
   Static IR drop                       3.31 mV, 0.28%            3.04 mV, 0.25%
   Power on the workload (mW)           49.1                      48.8
   Clock power (mW)                     11.3                      10.8
   Port skew / clock skew (ns)          0.075 / 0.169             0.112 / 0.210
   Die (um)                             2,233.44 x 1,413.72       2,233.44 x 1,315.44
   Die area (um2)                       3,157,459                 2,937,956
   Starting utilization                 48.25%                    55.40%
   Standard-cell area (um2)             891,856                   889,455
   Wire length (mm)                     3,447                     3,538
   Frozen against the base              n/a                       ports, logic and pin order kept
   Three-edge pin comparison            n/a                       355 pins, 0 differences
   ===================================  ========================  ===============================

Starting utilization comes from the floorplan check (813,220 um2 of cells
entering global placement). Against the base, the strip added 4,067 cells,
removed 4,578 and resized 2,525, which the frozen check accepted as changes
of the kinds that it allows.

4 Notes
=======

Global routing of the strip ends 2 tracks over, one horizontal and one
vertical, before detailed routing, which ends with no violation. Both revisions give the same function
figures (800 words per 1,000 cycles on each link and port, coverage 99.6% of
lines and 99.1% of branches, mutants 29 of 30 and 17 of 20), because they
share the RTL and the bench.
