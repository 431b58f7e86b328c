==========================================
R46 Record run of the mended layouts
==========================================

1 Run
=====

Run R46 signed off all seven levels on the layouts of run R45 with ``--record``, which runs the
kit's extra DRC rules (862 rules in all) and writes each level's row of ``runs/signoff.csv``. It ran
in the working tree, in two parts, each a ``make signoff SIGNOFF_FLAGS=--record`` with the make
target's defaults (two levels at a time on seven cores):

* The first part, on the layouts of commit 3a725dc, signed off ``lp-spare`` and ``135-strip`` and
  failed ``lp-strip`` on its clock arrival goals (R45, section 4). It was stopped after
  ``strip-eco1`` had passed and while the base, the strip and base-eco1 ran, because the tree
  changes of the next commit changed those layouts.
* The second part, on commit 2b6b6e9 with ``SIGNOFF_LEVELS="lp-strip strip-eco1 base-eco1 strip
  base"``, laid out the changed revisions again and signed off those five, then ran the project's
  own checks on all seven. The layouts of ``lp-spare`` and ``135-strip`` of commit 2b6b6e9 have the
  DEFs that the first part signed off, byte for byte.

The sign-off command gave::

    SIGNOFF PASS cassowary_agg_lp-spare: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS cassowary_agg_135-strip: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS cassowary_agg_lp-strip: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS cassowary_agg-strip-eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS cassowary_agg-base-eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS cassowary_agg-strip: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS cassowary_agg-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own checks gave 35 passed and 0 failed: both three-edge pin comparisons (355 pins,
0 differences), the pin tables of the grade, ``lp-strip`` and ``lp-spare`` against strip-eco1's
(411 pin shapes each), the views read back on all seven (91 of 91 each), scan shift through 8
chains on each (7,849 of 7,849 scan flops in ``lp-spare``), the four-state check of the released,
ECO, grade, low-power and spare RTL, the floorplan check of each, the ECO netlists' equivalence with
the patched RTL, and ``lp-spare``'s held-data checks with its comparison against ECO 1's RTL.
``make power-window`` gave the traffic-window power of ``strip-eco1``, ``lp-strip`` and
``lp-spare`` from the same layouts.

2 Figures
=========

The README's table gives every level's figures. Table 1 gives the layouts, the main figures and
each run's peak memory.

.. table:: Table 1. Levels of run R46

   ==========  ==========  =============  ============  ===========  ===========  ============
   Level       DEF sum     Setup func     Hold func     Mean clk     Power (mW)   Peak memory
                           slow (ns)      fast (ns)     core slow                 (MiB)
                                                        (ns)
   ==========  ==========  =============  ============  ===========  ===========  ============
   base        3a137cf7    +0.868         +0.057        2.053        48.4         13,785
   strip       827e1337    +0.482         +0.089        1.936        49.2         14,045
   base-eco1   4337c41b    +0.645         +0.058        2.057        48.5         15,321
   strip-eco1  612d5f4c    +0.451         +0.090        1.938        49.3         14,578
   135-strip   c1018cfc    +0.046         +0.086        1.777        57.5         not kept
   lp-strip    29a6a64c    +0.922         +0.030        1.931        31.3         14,401
   lp-spare    f6cb37fa    +0.828         +0.086        1.991        31.9         not kept
   ==========  ==========  =============  ============  ===========  ===========  ============

The second part's start removed the first part's memory files, so the peak memory of
``lp-spare`` and ``135-strip`` is not kept. In the traffic window ``strip-eco1`` draws 55.27 mW,
``lp-strip`` 37.31 mW (-32%) and ``lp-spare`` 37.95 mW (-31%), all within the limit of 49.30 mW.
``lp-strip``'s and ``lp-spare``'s mean ``clk_core`` arrivals lie within their locked goals and
within 0.06 ns of ``strip-eco1``'s at every corner. Each level's bench, gate-level and mutant checks
took longer than in R42 (gate-level runs 986 to 1,343 s), because ``+test=reset_write`` makes 760
ring writes.

3 Misses and what was not run
=============================

* The global-route overflow target of zero is missed on every level (R45, ``signoff/pending``).
* ``lp-spare``'s routed setup slack, +0.828 ns at the slow corner, misses its floor of 1.115 ns for
  metal-only changes (specification, section 14). The worst path runs from
  ``u_scheduler_b.enqueue_last[0]`` through two hold delay cells and an ``sg13g2_inv_1`` that drives
  245 fF to ``u_ingress_2.desc_valid_b``. No ECO was made for it.
* The base's mean ``clk_core`` arrival is 0.20 ns later than in release 1.4 (integration notes,
  Table 5).
* Not run: a release run (``--release``) on a clean clone; ``make area-breakdown``,
  ``spare-distance`` and ``spare-detour`` on the new ``lp-spare``; ``make equivalence-lp-eco1``;
  the trial metal-only change's sign-off (its layout was built, R45).
