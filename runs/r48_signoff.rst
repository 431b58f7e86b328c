===========================================
R48 Sign-off from a clean checkout
===========================================

1 Run
=====

Run R48 signed off the layouts of run R47's settings. A clean clone of commit d5e2dff with an empty
build folder beside the locked limits ran ``make signoff SIGNOFF_FLAGS=--record`` with the make
target's defaults (two levels at a time on seven cores). It laid out all seven revisions from the
committed files, ECO 1 included, ran the sign-off command on each level with the kit's extra DRC
rules (862 rules in all) and wrote each level's row of ``runs/signoff.csv``, then ran the project's
own checks. The whole run took 113 minutes (6,782 s) and ended with exit 0.

A first attempt on commit 5d81205 failed the clock arrival goals of ``lp-strip`` and ``lp-spare``
(R47, section 5) after signing off the speed grade and ``strip-eco1``, and was stopped. Commit
d5e2dff changed only the two low-power revisions' settings.

2 Results
=========

The sign-off command gave::

    SIGNOFF PASS cassowary_agg_lp-spare: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS cassowary_agg_lp-strip: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS cassowary_agg_135-strip: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS cassowary_agg-strip-eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS cassowary_agg-base-eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS cassowary_agg-strip: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS cassowary_agg-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own checks gave 36 passed and 0 failed: both three-edge pin comparisons, the pin
tables of the grade, ``lp-strip`` and ``lp-spare`` against strip-eco1's (411 pin shapes each), the
views read back on all seven, scan shift on each (7,849 of 7,849 scan flops in ``lp-spare``), the
four-state check of the five RTL versions, the floorplan check of each, the ECO netlists'
equivalence, ``lp-spare``'s held-data checks with its comparison against ECO 1's RTL, and its slack
floor::

    pass  cassowary_agg_lp-spare: setup slack 1.162 ns (func, slow corner), floor 0.430 + 0.660 = 1.090 ns, above by 0.072 ns

Table 1 gives the layouts and main figures. Overflow is the layout tool's final global route, for
the ECO revisions their incremental route on the global route stage's capacity.

.. table:: Table 1. Levels of run R48

   ==========  ==========  ============  ===========  ===========  ========  ==========  ===========
   Level       DEF sum     Setup func    Hold func    Mean clk     Overflow  Power (mW)  Peak memory
                           slow (ns)     fast (ns)    core slow                          (MiB)
                                                      (ns)
   ==========  ==========  ============  ===========  ===========  ========  ==========  ===========
   base        16f19253    +0.617        +0.046       1.789        0         49.2        12,631
   strip       965f9462    +0.585        +0.057       1.890        2         49.4        14,175
   base-eco1   457ebb9a    +0.640        +0.046       1.792        0         49.3        14,612
   strip-eco1  f37b9a89    +0.585        +0.056       1.893        2         49.5        15,279
   135-strip   8f42d190    +0.136        +0.054       1.806        0         57.9        15,897
   lp-strip    cf7b5afa    +1.175        +0.068       2.015        0         33.4        14,269
   lp-spare    e7bd0210    +1.162        +0.074       1.869        2         30.9        14,272
   ==========  ==========  ============  ===========  ===========  ========  ==========  ===========

``make power-window`` on the same layouts gave 55.48 mW for ``strip-eco1``, 39.49 mW for
``lp-strip`` and 36.89 mW for ``lp-spare`` over the workload's traffic window. Static IR drop rose to
0.84 to 1.93% with the band's rails under the queues fed from the spine (R47), within 3%. The
mutant survivors are those of R46 (4, 97 and 105 on the release's draws, 4, 90 and 108 on
``lp-strip``, 4, 90 and 107 on ``lp-spare``). In the same checkout ``make area-breakdown``,
``make spare-distance`` and ``make spare-detour`` gave the figures of specification section 14,
``make gds REVISION=lp-spare-trial`` applied the trial metal-only change to the new ``lp-spare``
layout, and ``make equivalence-trial`` proved its netlist equal to the trial RTL.

CI (``.ci/run``) on a clean clone of d5e2dff with an empty home folder passed its 13 checks in
1,127 s beside the run.

Later, on the same layouts and sign-off folders, ``make band-current`` (``scripts/band_current.py``,
added after the run) summed the sign-off command's instance power of the cells in the bottom band's
top 100 um under each descriptor queue (specification, Table 10):

   ==========  ===============================  ===============================  ========================
   Level       Under queue A (mW, mA/mm2)       Under queue B (mW, mA/mm2)       Worst IR drop (mV)
   ==========  ===============================  ===============================  ========================
   base        2.86, 34.0                       2.31, 27.4                       18.16 (VDD, east end)
   strip       3.00, 35.6                       2.81, 33.3                       21.58 (VDD, west end)
   base-eco1   2.86, 34.0                       2.31, 27.4                       18.16
   strip-eco1  3.00, 35.6                       2.81, 33.3                       21.58
   135-strip   3.47, 41.1                       3.06, 36.3                       23.17 (VDD, east end)
   lp-strip    2.15, 25.5                       2.17, 25.7                       14.80 (VSS, west end)
   lp-spare    1.38, 16.3                       0.97, 11.5                       10.04 (VSS, east end)
   ==========  ===============================  ===============================  ========================

The worst drop's place was read from the sign-off command's ``ir/VDD.voltage.csv`` and
``ir/VSS.voltage.csv`` of the base, the strip, the grade and the two low-power levels: each lies
within 40 um of the core's west or east edge, in the band's top 100 um. The ECO levels' places were
not read.

3 Not run
=========

No ``--release`` run was made on these layouts, and the trial change's sign-off level was not run.
