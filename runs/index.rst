==================
Cassowary-AGG runs
==================

1 Run table
===========

Every layout run that decided something is listed below, with the commit of
the sources it ran on. WNS and TNS are setup at the slow corner and hold is
the worst hold slack at the fast corner, all in ns. Before the clock tree the
clocks are ideal, so hold is not yet repaired and is shown only for reference.
Overflow is global-route overflow in tracks and DRC the router's violation
count. Area is the standard-cell area entering global placement, or after
repair where stated. R05's figures come from the layout tool's extraction, R06, R07 and R19 to R24's
from the sign-off command's (R07's DRC count is in its record). The ECO runs give the base ECO's
figure above the strip ECO's, and their overflow is that of the incremental global route.
Table 1 lists the runs in order.

.. table:: Table 1. Runs

   ===  ==========  ===========  ==========  ======  ======  ========  ======  =========  ====================================
   Run  Commit      Stage        PAGES       WNS     TNS     Hold      Ovfl    DRC        Area (um2), utilization
   ===  ==========  ===========  ==========  ======  ======  ========  ======  =========  ====================================
   R01  8522410     detailed     128         -0.062  -0.36   -0.13     n/a     n/a        932,660, 48.2%
                    placement
   R02  9234e7e     synthesis    64/128/256  n/a     n/a     n/a       n/a     n/a        see record
   R03  5e2cb17     detailed     64          -0.36   -2.55   -0.64     n/a     n/a        809,638, 48.0%
        (before)    placement
   R04  8dc477a     detailed     64          0.00    0.00    -0.16     n/a     n/a        812,806, 48.2%
                    placement
   R05  e59ee3a     GDS          64          +0.974  0.00    +0.091    16      0          892,380 after repair
   R06  5fb1e34     sign-off     64          +0.962  0.00    +0.097    16      0          see record
   R07  d83c240     sign-off     64          +0.962  0.00    +0.097    21      0          see record
   R08  09764fa     global       64, strip   +0.969  0.00    +0.101    22      n/a        as R04, 55.4%
                    route
   R09  09764fa+    global       64          n/a     n/a     n/a       stop    n/a        unit fences, see record
                    route
   R10  09764fa+    global       64          +1.010  0.00    +0.101    2,434   n/a        unit fences, see record
                    route
   R11  09764fa+    global       64          +0.598  0.00    +0.100    3,702   n/a        unit fences, see record
                    route
   R12  09764fa+    global       64          +0.864  0.00    +0.101    60      n/a        unit fences, see record
                    route
   R13  09764fa+    global       64          +0.571  0.00    +0.101    2,398   n/a        net weights, see record
                    route
   R14  09764fa+    global       64, both    +0.983  0.00    +0.100    1, 4    n/a        base, strip; see record
                    route
   R15  09764fa+    global       64          +0.923  0.00    +0.100    8       n/a        see record
                    route
   R16  09764fa+    global       64, both    see     0.00    see       see     n/a        see record
                    route                    record          record    record
   R17  fa314e0     global       64, both    +0.918  0.00    +0.095    5, 1    n/a        base, strip; see record
                    route
   R18  f7cd890     global       64, both    +0.953  0.00    +0.101    0, 2    n/a        base, strip; see record
                    route
   R19  7920fc8     sign-off     64, base    +0.968  0.00    +0.084    0       0          891,856 after repair
   R19  7920fc8     sign-off     64, strip   +0.805  0.00    +0.080    2       0          889,455 after repair
   R20  aeee5ac     release      64, base    +0.968  0.00    +0.084    0       0          891,856 after repair
   R20  aeee5ac     release      64, strip   +0.805  0.00    +0.080    2       0          889,455 after repair
   R21  aeee5ac     record       64, both    as R20  0.00    as R20    0, 2    0          as R20
   R22  e84cc05     ECO 1,       64, both    +0.909  0.00    +0.086    1, 2    0          895,160; 892,630 after the ECO
        a946654     partial      ECO         +0.577          +0.080
                    sign-off
   R23  d9d5af6     record       64, all     as R20  0.00    as R20    0, 2    0          as R20 and R22
                                 four        +0.917          +0.086    1, 2
                                             +0.695          +0.080
   R24  069b928     release      64, all     as R23  0.00    as R23    0, 2    0          as R23
                                 four                                  1, 2
   R25  c285030+    ECO 1        64, both    n/a     n/a     n/a       n/a     n/a        no layout: the ECO equivalence
                    equivalence  ECO                                                      step on a planted fault
                    fault
   R26  e0734df+    global       64, 135     -0.266  -80.36  +0.100    7       n/a        820,800, 55.92%
                    route        MHz grade
   R27  e0734df+    global       64, 135     +0.160  0.00    +0.100    1       n/a        as R26
                    route        MHz grade
   R28  c285030     sign-off,    64, 135     +0.056  0.00    +0.087    1       0          884,061 after repair
                    stopped in   MHz grade
                    DRC
   R29  c285030     global       64, 135     +0.054  0.00    +0.027    1 to 2  n/a        as R26; three attempts, see
                    route        MHz grade   to                                           record
                                             +0.160
   R30  617498f     record       64, all     as R24  0.00    as R24    0, 2    0          as R24; the grade as R28
                                 five        +0.056          +0.087    1, 2
                                                                       1
   R31  67e4a67     release      64, all     as R30  0.00    as R30    as R30  0          as R30
                                 five
   R32  425e45e     power        64, strip   n/a     n/a     n/a       n/a     n/a        strip-eco1 as R31; power by group,
                    analysis     ECO 1                                                    clocking, tree level and bus
   R33  425e45e     record       64, the     as R30  0.00    as R30    as R30  0          as R30; peak memory of each level
                                 released
   R34  425e45e+    GDS          64, low     +1.243  0.00    +0.100    3       0          820,103, 55.87%; tree variants,
                                 power                                                    see record
   R35  7442576     record       64, low     +1.048  0.00    +0.078    3       0          as R34; 30.59 mW
                                 power
   R36  8841582     release      64, all     as      0.00    as        as      0          as R33 and R35
                                 six         R35                R35       R34
   R37  3c628aa+    global       64, low     +1.347  0.00    +0.101    0       n/a        820,103, 55.87%; seven attempts,
                    route        power                                                    see record
   R38  3936ab8     record       64, low     +1.320  0.00    +0.089    0       0          as R37; 30.03 mW
                                 power
   R39  a68c627     release      64, all     as      0.00    as        as      0          as R33 and R38
                                 six         R38                R38       R38
   R40  f9dae9b     placement    64, low     +0.830  0.00    n/a       n/a     n/a        820,102, 55.87%; area by unit
                                 power                                                    and class, see record
   R41  5f6e37c+    GDS          64, spare   +1.180  0.00    +0.101    5       0          807,938, 55.04%; eleven
                                                                                          overflow and five clock attempts
   R42  b4c56b0     record       64, spare   +1.161  0.00    +0.071    5       0          as R41; 31.43 mW
   R44  ed737ce     release      64, all     as      0.00    as        as      0          as R39 and R42
                                 seven       R42                R42       R41
   R45  2b6b6e9     GDS          64, all     +0.03   0.00    n/a       1 to 7  0          mended RTL; see record
                                 seven
   R46  2b6b6e9     record       64, all     +0.046  0.00    +0.030    as      0          as R45; see record
                                 seven                                  R45
   R47  5d81205     GDS trials   64, all     see     see     see       0 to    0          see record
                                 seven       record  record  record    18
   R48  d5e2dff     record       64, all     +0.136  0.00    +0.046    0 to 2  0          see record
                                 seven
   ===  ==========  ===========  ==========  ======  ======  ========  ======  =========  ====================================

Runs marked 09764fa+ ran that commit's flow with the changes that their
records name, which were kept only where a later commit says so. Hold at
global route is the layout tool's figure at the slow and fast corners
together.

Commits 7442576 and 8841582, on which runs R35 and R36 ran, are not in this
history. Their files were committed again without change as commits b6f0f12
to 3c628aa (the locked limits, the tool layer and the revision), with the
records of R32 to R36 after them. R37 started from 3c628aa, and release 1.3
is run R39 on a later commit, which rebuilt the five released layouts with
the DEF sums of R31 and R36.

2 Records
=========

* ``r01_first_placement.rst``: the first placement on the designed floorplan.
* ``r02_pages_sizing.rst``: cell counts at each PAGES value and the choice of 64.
* ``r03_reset_recovery.rst``: the reset recovery miss at PAGES = 64 and its RTL fix.
* ``r05_first_route.rst``: clock tree, routing and GDS of the base revision.
* ``r06_first_signoff.rst``: the first sign-off runs, their failures by class and the fixes.
* ``r07_base_signoff.rst``: the sign-off run on the corrected base layout.
* ``r08_strip_first_route.rst``: the strip revision on the base floorplan, at global route.
* ``r09_unit_regions.rst``: R09 to R13, units held at the foot of the die and why that was left.
* ``r14_route_clearances.rst``: R14 to R17, supply vias, north reserve and Metal3 reserve.
* ``r18_keep_logic.rst``: both revisions keep the synthesized logic, for the strip's frozen table.
* ``r19_both_revisions.rst``: make signoff from a clean clone, SIGNOFF PASS for both revisions.
* ``r20_release.rst``: release 1.0, make signoff under the release bars, SIGNOFF PASS for both
  revisions, and R21, the record run on the same build.
* ``r22_eco1_layout.rst``: ECO 1's netlist edit and the first ECO layouts, the unrepaired new logic,
  a moved cell in the strip, and the partial sign-off of both ECO levels.
* ``r23_eco1_record.rst``: the record run of all four levels, SIGNOFF PASS for each, and the ECO
  figures against release 1.0.
* ``r24_release.rst``: release 1.1, make signoff under the release bars from a clean clone of the
  record's commit, SIGNOFF PASS for all four levels and own checks 19 of 19.
* ``r25_eco_equivalence_fault.rst``: the ECO equivalence step on routed ECO netlists with a planted
  fault, a proven difference where R22 had seen only an undecided proof.
* ``r26_grade_first_layout.rst``: the 135 MHz grade at the release's settings, to global route, and
  the path classes that the shorter period leaves failing.
* ``r27_grade_sram_clock_lead.rst``: the grade's tree clocks the SRAMs ahead of their registers.
* ``r28_grade_route.rst``: the grade routed with the tree of R27 and signed off, to its DRC.
* ``r29_grade_overflow.rst``: three attempts at the grade's global-route overflow, none kept.
* ``r30_grade_record.rst``: the record run of all five levels, SIGNOFF PASS for each, and the
  grade's figures.
* ``r31_release.rst``: release 1.2, make signoff under the release bars from a clean clone of the
  record's commit, SIGNOFF PASS for all five levels and own checks 23 of 23.

* ``r32_power_breakdown.rst``: the power of strip-eco1 by group, unit, clocking, clock tree level
  and bus, over the whole workload and its traffic window, before any change of the low-power
  revision (tables in ``r32_strip_eco1_tables.rst``).
* ``r33_record_memory.rst``: the record run of the released levels with each level's peak memory,
  which sets the sign-off loop's parallelism.
* ``r34_lp_layout.rst``: the low-power revision's layouts and clock tree variants, and the mean
  clock arrival that the tree must keep.
* ``r35_lp_record.rst``: the record run of the low-power revision and its figures before and after.
* ``r36_release.rst``: make signoff of all six levels under the release bars with the low-power
  layout of R34, which R37 and R38 replaced before release 1.3.
* ``r37_lp_overflow.rst``: seven attempts at the low-power revision's global-route overflow, the
  last of which, placement keep-outs at the queues' notches and the macros' corners, was kept.
* ``r38_lp_record.rst``: the record run of the low-power layout with the keep-outs.
* ``r39_release.rst``: release 1.3, make signoff under the release bars from a clean clone, SIGNOFF
  PASS for all six levels.

* ``r40_lp_area_breakdown.rst``: the area of lp-strip entering placement by unit and cell class,
  and its slack by unit and path class, before any change of the revision with spare cells.
* ``r41_spare_layout.rst``: the layouts of lp-spare, with the attempts at its global-route
  overflow and its clock arrival.
* ``r42_spare_record.rst``: the record run of lp-spare and its figures.
* ``r43_spare_trial.rst``: the trial metal-only change on lp-spare's spares and its verdicts.
* ``r44_release.rst``: release 1.4, make signoff under the release bars from a clean clone, SIGNOFF
  PASS for all seven levels and own checks 35 of 35.

* ``r45_mended_layouts.rst``: all seven revisions laid out again with the two RTL mends, and the
  placement keep-outs and the grade's setup margin that their first layouts called for.
* ``r46_record.rst``: the record run of all seven levels on the layouts of R45, which replaced
  every row of ``signoff.csv``.
* ``r47_layout_repair.rst``: trial layouts for lp-spare's slack floor and the global-route overflow
  of the layouts of R45, their causes and the kept settings.
* ``r48_signoff.rst``: make signoff from a clean checkout on the layouts of R47's settings, SIGNOFF
  PASS for all seven levels and the project's own checks, which replaced every row of
  ``signoff.csv``.

``signoff.csv`` holds the main figures of all seven levels, written by the sign-off command's
``--record`` in R48. Earlier records (R21, R23, R30, R33, R35, R38, R42 and R46) stand in the file's
history.
