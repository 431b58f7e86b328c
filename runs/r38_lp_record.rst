=====================================================
R38 Low-power revision with keep-outs, record run
=====================================================

1 Run
=====

Run R38 laid out ``lp-strip`` from RTL to GDS with the placement keep-outs of R37 (``make gds
pictures REVISION=lp-strip`` on commit 3936ab8, about four minutes on four threads) and signed it
off with ``make signoff-levels SIGNOFF_LEVELS=lp-strip SIGNOFF_FLAGS=--record SIGNOFF_CORES=7``,
with the kit's extra DRC rules and no swap. The sign-off run took 2,958 s and peaked at 13,165 MiB.
It gave::

    SIGNOFF FAIL cassowary_agg_lp-strip (not signed off): 29 passed; failed: frozen; not applicable: rebuilt, levels, faults, record

The frozen check could not start: its start is strip-eco1's routed DEF, and the working build held
no strip-eco1 layout. Every other check passed and the record wrote the revision's 17 figures to
``runs/signoff.csv``. With strip-eco1's layout copied from the release clone of R39 (DEF sum
``23d577bb...``, release 1.1's), the frozen check alone (``--only frozen``) passed 4 of 4 items:
ports, pins, pin order and outline equal strip-eco1's. Run R39 then ran every check on both layouts
in one build.

The routed DEF has the SHA-256 sum ``58a1f2bc...`` in the working build and in the clean clone of
R39, which laid it out again from the same commit. Detailed routing ended with no violation and no
antenna violation. The power over the traffic window came from ``make power-window`` in R39's clone
for both revisions, from the same configuration: 35.91 mW for lp-strip and 54.78 mW for strip-eco1,
which equals R32's figure.

2 Results
=========

.. table:: Table 1. Low-power revision before and after the keep-outs

   ==============================================  ========================  ========================
   Figure                                          R35 (layout of R34)       R38
   ==============================================  ========================  ========================
   Global-route overflow, last route (tracks)      3                         0
   Power on the workload, whole run (mW)           30.59                     30.03
   Clock network, registers (mW)                   6.52, 13.45               6.05, 13.37
   Logic, macros (mW)                              5.80, 4.82                5.78, 4.82
   Power in the traffic window (mW)                36.50                     35.91
   Setup, func, slow / typ / fast (ns)             +1.048 / +2.467 / +3.190  +1.320 / +2.540 / +3.232
   Setup, shift, slow / typ / fast (ns)            +2.065 / +4.612 / +6.052  +2.163 / +4.678 / +6.082
   Hold, both modes, slow / typ / fast (ns)        +0.222 / +0.150 / +0.078  +0.308 / +0.181 / +0.089
   Mean clk_core arrival, slow / typ / fast (ns)   1.969 / 1.294 / 0.906     2.027 / 1.287 / 0.870
   Mean clk_ring arrival, slow / typ / fast (ns)   0.918 / 0.628 / 0.459     1.000 / 0.680 / 0.494
   Port skew (ns)                                  0.065                     0.060
   Static IR drop                                  0.23% (2.78 mV)           0.28% (3.41 mV)
   Standard-cell area after repair (um2)           891,182                   892,632
   Wire length (um)                                3,467,300                 3,437,816
   Coverage, lines and branches                    99.6%, 96.5%              99.6%, 96.5%
   Mutants, all and control                        29 of 30, 18 of 20        29 of 30, 18 of 20
   DRC, LVS, router, antenna                       clean, 862 rules          clean, 862 rules
   ==============================================  ========================  ========================

The keep-outs removed the overflow and shortened the wiring by 0.9%, and setup at the slow corner
rose by 0.27 ns. The mean clk_core arrival at the slow corner moved 0.058 ns later and lies 0.021 ns
inside its upper bound of 2.048 ns (strip-eco1's 1.948 ns plus 0.10); the typical and fast corners
lie 0.046 and 0.055 ns inside theirs. The tree was not changed, so the shift comes from where
placement put the registers and the gates. The static IR drop rose by 0.63 mV, still a tenth of the
3% limit. The netlist, the starting utilization (55.87%) and the surviving mutants 4, 90 and 109 are
those of R35.
