===============
R20 Release 1.0
===============

1 Run
=====

``make signoff SIGNOFF_FLAGS=--release`` ran once from a clean clone of commit aeee5ac with an empty
build folder, beside the locked copy of the limits. It synthesized the RTL, laid out the base and the
strip revision to GDS, built the hand-off views of both, signed off both revisions side by side under
the sign-off command's release bars and ran the project's own checks. It took 44 minutes.

The first try, from commit ea7830d with ``SIGNOFF_FLAGS="--release --record"``, stopped both sign-off
runs at once with ``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run
of your own``. Commit aeee5ac separates the two. The record was then written by run R21,
``make signoff SIGNOFF_FLAGS=--record`` on the same build (62 minutes), which left ``runs/signoff.csv``
unchanged and gave the verdicts below, with the kit's extra DRC rules as well.

::

   SIGNOFF PASS cassowary_agg-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS cassowary_agg-strip: 30 passed; not applicable: rebuilt, levels, faults, record
   9 passed, 0 failed

The routed DEF of each revision and the synthesized netlist are byte for byte those of R19.

2 Verdicts
==========

The sign-off command and the check runner printed these lines.

::

   SIGNOFF PASS cassowary_agg-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS cassowary_agg-strip: 31 passed; not applicable: rebuilt, levels, faults

   pass   signoff                 1669 s  build/checks/signoff.log
   pass   pins                       1 s  build/checks/pins.log
   pass   views-base               108 s  build/checks/views-base.log
            91 passed, 0 failed
   pass   views-strip              105 s  build/checks/views-strip.log
            91 passed, 0 failed
   pass   scan-shift-base            6 s  build/checks/scan-shift-base.log
   pass   scan-shift-strip           4 s  build/checks/scan-shift-strip.log
   pass   xcheck                     0 s  build/checks/xcheck.log
   pass   floorplan-base             2 s  build/checks/floorplan-base.log
   pass   floorplan-strip            1 s  build/checks/floorplan-strip.log
   9 passed, 0 failed

The lock check compared the included limits with the locked copy and passed in both runs. The record
check found every figure equal to ``runs/signoff.csv`` as R19 wrote it.

3 Figures
=========

Table 1 gives the figures of both revisions as the sign-off command and the project's checks measured
them. Each equals the figure that the README gives.

.. table:: Table 1. Release figures

   ===================================  ========================  ===============================
   Figure                               Base                      Strip
   ===================================  ========================  ===============================
   Setup, func slow / typ / fast (ns)   +0.968 / +2.382 / +3.130  +0.805 / +2.354 / +3.123
   Setup, shift slow / typ / fast (ns)  +2.070 / +4.622 / +6.076  +1.494 / +4.253 / +5.823
   Hold, func slow / typ / fast (ns)    +0.322 / +0.166 / +0.084  +0.235 / +0.134 / +0.080
   Hold, shift slow / typ / fast (ns)   +0.322 / +0.166 / +0.084  +0.235 / +0.134 / +0.080
   Port skew / clock skew (ns)          0.075 / 0.169             0.112 / 0.210
   Router violations                    0                         0
   DRC markers (590 main rules)         0                         0
   Antenna violations                   0                         0
   LVS                                  clean                     clean
   Static IR drop                       3.31 mV, 0.28%            3.04 mV, 0.25%
   Power on the workload (mW)           49.1 (clock 11.3)         48.8 (clock 10.8)
   Die area (um2)                       3,157,459                 2,937,956
   Starting utilization                 48.25%                    55.40%
   Standard-cell area (um2)             891,856                   889,455
   Wire length (mm)                     3,447                     3,538
   Lines / branches covered             99.6% / 99.1%             99.6% / 99.1%
   Mutants caught                       29 of 30, 17 of 20        29 of 30, 17 of 20
   Frozen against the base              n/a                       ports, logic and pin order kept
   Three-edge pin comparison            n/a                       355 pins, 0 differences
   Views read back                      91 of 91 items            91 of 91 items
   ===================================  ========================  ===============================

4 Views
=======

Each revision's views were built in ``build/REVISION/views/``: the GDS, the LEF abstract, Liberty
models at the slow, typical and fast corners (each written in a session of its own), SPEF at each
corner, the netlists with and without supply pins, the SDC of modes ``func`` and ``shift`` and the
pin table. The read-back found the LEF and GDS equal to the routed database in size, pins and layers,
and every model's port timing within 15 ps (optimistic) and 50 ps (pessimistic) of the routed netlist
with SPEF. The largest difference was 17.5 ps of extra hold at ``link2_valid`` in the strip's typical
model, on the pessimistic side. The reset pins' setup arrivals differ by about 0.7 ns, because the
models count from the clock pin, and are printed as notes without comparison.

5 Not checked
=============

A release of over 10,000 cells runs only the kit's main DRC rules (590). R21 ran the main and extra
rules (862) on the same build and found no marker in either revision. The kit's density rules were not run, because the layout holds no
fill shapes and fill is left to the chip. The strip's global route still ends 2 tracks over before
detailed routing (``signoff/pending``).
