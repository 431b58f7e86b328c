===================================
R35 Low-power revision, record run
===================================

1 Run
=====

Run R35 was ``make signoff-levels SIGNOFF_LEVELS=lp-strip SIGNOFF_FLAGS=--record SIGNOFF_CORES=6``
on the third layout of R34, on the working tree after commit 7442576, with the kit's extra DRC rules
and the machine's swap off. It gave::

    SIGNOFF PASS cassowary_agg_lp-strip: 30 passed; not applicable: rebuilt, levels, faults, record

and wrote the revision's 17 figures to ``runs/signoff.csv``. The run took 3,886 s and peaked at
14,389 MiB. The power over the workload's traffic window came from ``make power-window
REVISION=lp-strip`` on the same layout, with the configuration that gave strip-eco1's in R32. The
project's own checks on the same layout all passed: floorplan check, scan shift through 8 chains
(7,818 of 7,818 scan flops), four-state check of the revision's RTL, views read back (91 of 91),
pin tables of layout and LEF equal to strip-eco1's (411 pin shapes), and the placed netlist proven
equal to the revision's RTL.

2 Results
=========

.. table:: Table 1. Low-power revision against strip-eco1

   ==============================================  ========================  ========================
   Figure                                          strip-eco1 (R31, R33)     lp-strip (R35)
   ==============================================  ========================  ========================
   Power on the workload, whole run (mW)           48.88                     30.59
   Clock network, registers (mW)                   10.87, 27.23              6.52, 13.45
   Logic, macros (mW)                              5.95, 4.82                5.80, 4.82
   Power in the traffic window (mW)                54.78                     36.50
   Setup, func, slow / typ / fast (ns)             +0.695 / +2.352 / +3.121  +1.048 / +2.467 / +3.190
   Setup, shift, slow / typ / fast (ns)            +0.695 / +3.885 / +5.635  +2.065 / +4.612 / +6.052
   Hold, both modes, slow / typ / fast (ns)        +0.235 / +0.134 / +0.080  +0.222 / +0.150 / +0.078
   Mean clk_core arrival, slow / typ / fast (ns)   1.951 / 1.235 / 0.826     1.969 / 1.294 / 0.906
   Mean clk_ring arrival, slow / typ / fast (ns)   1.084 / 0.720 / 0.512     0.918 / 0.628 / 0.459
   Port skew (ns)                                  0.115                     0.065
   Static IR drop                                  0.29% (3.46 mV)           0.23% (2.78 mV)
   Logic cells, synthesized cells                  38,224 and 41,250         38,711 and 41,784
   Coverage, lines and branches                    99.6%, 99.1%              99.6%, 96.5%
   Mutants, all and control                        29 of 30, 18 of 20        29 of 30, 18 of 20
   DRC, LVS, router, antenna                       clean                     clean, 862 rules
   ==============================================  ========================  ========================

The revision draws 37% less than strip-eco1 over the whole run and 33% less in the traffic window,
against the 10% that both limits ask. The registers and the clock network take the saving: the
registers behind the 81 gates draw only in the cycles in which their gates open, and the leaf
buffers behind them switch as rarely. The logic and the macros stay as they were. The mean clk_core
arrival lies within the bounds at every corner, 0.018, 0.059 and 0.080 ns from strip-eco1's, with
the fast corner 0.019 ns inside its upper bound. The clk_ring tree, which no limit holds, arrives
0.05 to 0.17 ns earlier, since the root buffer serves both clocks. Setup improved at the slow corner
by 0.35 ns, because the revision is laid out anew rather than edited, and hold is repaired with the
release's margin.

Mutants 4, 90 and 109 survive. Mutant 4 is the release's. Mutant 109 makes the change of the
release's survivor 106, which no port sees. Mutant 90 holds ``s2_end`` at 1 in an ingress unit's
descriptor slot logic, which the power patch did not change, and a port sequence shows it: a packet
dropped for its length, on a virtual channel that both ports take with different data identifiers,
stalls the link. The locked bench never sends that sequence, and the release's draw did not pick
this mutant. The branches not covered are the hold branches of registers whose gate opens exactly
on their load condition, which only scan shift reaches.

The global-route overflow of R34 (3 tracks) stands, and the comparison with ECO 1's RTL proves no
more than specification section 13.6 says. Not run in R35: a release run, which R36 made.
